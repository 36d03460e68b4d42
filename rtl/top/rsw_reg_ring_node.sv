// Register ring node that forwards the ring and answers frames addressed to this block.
module rsw_reg_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  input  logic        access_idle,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_read_data  // held by the core side after access_done
);

  localparam logic [7:0] NODE_ADDRESS = 8'h52;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_LOST = 8'h02;
  localparam logic [7:0] STATUS_UNKNOWN = 8'h03;
  localparam logic [4:0] LAST_POSITION = 5'd19;

  logic [4:0]  position;      // byte number held in the output register
  logic [4:0]  in_position;   // byte number arriving now
  logic        addressed;
  logic        command_write;
  logic        command_read;
  logic [47:0] collected;     // address and write data
  logic        collect_enable;
  logic        collect_clock;
  logic        started;
  logic        finished;
  logic        finished_now;
  logic        read_answered;
  logic        status_byte;
  logic        data_byte;
  logic [7:0]  status;
  logic [7:0]  read_byte;

  // BYTE POSITION
  // Byte 0 follows a cycle without frame, and the output register holds no frame
  // after reset, so a frame already running at release starts at byte 0.
  always_comb begin
    if (!out_frame) begin
      in_position = 5'd0;
    end else if (position == LAST_POSITION) begin
      in_position = LAST_POSITION;
    end else begin
      in_position = position + 5'd1;
    end
  end

  // FRAME HEADER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      addressed <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
    end else begin
      position <= in_position;
      if (in_frame && in_position == 5'd0) begin
        addressed <= in_data == NODE_ADDRESS;
      end
      if (in_frame && in_position == 5'd1) begin
        command_write <= in_data == COMMAND_WRITE;
        command_read <= in_data == COMMAND_READ;
      end
    end
  end

  // ADDRESS AND DATA BYTES
  assign collect_enable = (in_position >= 5'd2) && (in_position <= 5'd7);

  rsw_clock_gate u_collect_gate (
    .clk        (clk),
    .enable     (collect_enable),
    .test_enable(scan_en),
    .gated_clk  (collect_clock)
  );

  always_ff @(posedge collect_clock) begin
    collected <= {collected[39:0], in_data};
  end

  assign access_address = collected[47:32];
  assign access_wdata = collected[31:0];
  assign access_write = command_write;

  // ACCESS START
  // The access starts when byte 8 arrives, so a frame that ends after byte 7
  // starts nothing.
  assign access_start = in_frame && in_position == 5'd8 && addressed
                        && (command_write || command_read) && access_idle;

  // ANSWER
  assign finished_now = finished || (started && access_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      finished <= 1'b0;
      read_answered <= 1'b0;
    end else begin
      if (in_position == 5'd0) begin
        started <= 1'b0;
        finished <= 1'b0;
        read_answered <= 1'b0;
      end else begin
        if (access_start) begin
          started <= 1'b1;
        end
        if (started && access_done) begin
          finished <= 1'b1;
        end
        if (status_byte) begin
          read_answered <= command_read && finished_now;
        end
      end
    end
  end

  always_comb begin
    if (!(command_write || command_read)) begin
      status = STATUS_UNKNOWN;
    end else if (finished_now) begin
      status = STATUS_DONE;
    end else begin
      status = STATUS_LOST;
    end
  end

  always_comb begin
    case (in_position)
      5'd15:   read_byte = access_read_data[31:24];
      5'd16:   read_byte = access_read_data[23:16];
      5'd17:   read_byte = access_read_data[15:8];
      default: read_byte = access_read_data[7:0];
    endcase
  end

  assign status_byte = in_frame && addressed && in_position == 5'd14;
  assign data_byte = in_frame && read_answered && (in_position >= 5'd15) && (in_position <= 5'd18);

  // RING OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_frame <= 1'b0;
    end else begin
      out_frame <= in_frame;
      if (status_byte) begin
        out_data <= status;
      end else if (data_byte) begin
        out_data <= read_byte;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
