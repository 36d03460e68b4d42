// Register access of the slice, with the context shadows, commit strobes and read back.
module rsw_slice_cfg #(
  parameter int CONTEXTS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [11:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,
  output logic [CONTEXTS-1:0]       shadow_enable,
  output logic [CONTEXTS-1:0][1:0]  shadow_band,
  output logic [CONTEXTS-1:0][36:0] shadow_position,
  output logic [CONTEXTS-1:0][31:0] shadow_increment,
  output logic [CONTEXTS-1:0]       shadow_increment_large,
  output logic [CONTEXTS-1:0][15:0] shadow_epoch,
  output logic [CONTEXTS-1:0]       commit_full,
  output logic [CONTEXTS-1:0]       commit_rate,
  input  logic [CONTEXTS-1:0][3:0]  status,
  output logic [31:0]               config_data,
  output logic                      stage_low_write,
  output logic                      stage_high_write,
  output logic                      branch_write,
  output logic                      swap_request,
  input  logic [31:0]               stage_low,
  input  logic [31:0]               stage_high,
  input  logic                      serving_bank,
  input  logic                      swap_pending
);

  localparam logic [7:0]  CTX_CTRL = 8'h00;
  localparam logic [7:0]  CTX_POS_FRAC = 8'h01;
  localparam logic [7:0]  CTX_POS_INT = 8'h02;
  localparam logic [7:0]  CTX_INCR = 8'h03;
  localparam logic [7:0]  CTX_EPOCH = 8'h04;
  localparam logic [7:0]  CTX_COMMIT = 8'h05;
  localparam logic [7:0]  CTX_STATUS = 8'h06;
  localparam logic [11:0] COEF_LO = 12'hA00;
  localparam logic [11:0] COEF_HI = 12'hA01;
  localparam logic [11:0] COEF_WRITE = 12'hA02;
  localparam logic [11:0] COEF_CTRL = 12'hA03;
  localparam logic [11:0] SLICE_INFO = 12'hB00;
  localparam logic [31:0] INCREMENT_LIMIT = 32'h1400_0000;  // 20.0 samples

  logic                access_valid;
  logic                access_write;
  logic [11:0]         access_address;
  logic [31:0]         access_data;
  logic                write_access;
  logic                read_access;
  logic [3:0]          access_context;
  logic [7:0]          access_offset;
  logic                context_unit;
  logic                increment_large;
  logic [CONTEXTS-1:0] context_write;
  logic [31:0]         read_value;
  logic                read_clk;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // DECODE
  assign write_access = access_valid && access_write;
  assign read_access = access_valid && !access_write;
  assign access_context = access_address[11:8];
  assign access_offset = access_address[7:0];
  assign context_unit = 32'(access_context) < CONTEXTS;
  assign increment_large = access_data > INCREMENT_LIMIT;
  assign config_data = access_data;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic        frac_clk;
    logic        int_clk;
    logic        increment_clk;
    logic        epoch_clk;
    logic [23:0] frac;
    logic [12:0] integer_part;
    logic [31:0] increment;
    logic        over_limit;
    logic [15:0] epoch;

    assign context_write[c] = write_access && access_context == 4'(c);

    // COMMIT STROBES
    assign commit_full[c] = context_write[c] && access_offset == CTX_COMMIT && access_data[0];
    assign commit_rate[c] = context_write[c] && access_offset == CTX_COMMIT && access_data[1] && !access_data[0];

    // SHADOW REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_enable[c] <= 1'b0;
        shadow_band[c] <= '0;
      end else if (context_write[c] && access_offset == CTX_CTRL) begin
        shadow_enable[c] <= access_data[0];
        shadow_band[c] <= access_data[2:1];
      end
    end

    rsw_clock_gate u_frac_gate (
      .clk        (clk),
      .enable     (context_write[c] && access_offset == CTX_POS_FRAC),
      .test_enable(scan_en),
      .gated_clk  (frac_clk)
    );

    always_ff @(posedge frac_clk or negedge rst_n) begin
      if (!rst_n) begin
        frac <= '0;
      end else begin
        frac <= access_data[23:0];
      end
    end

    rsw_clock_gate u_int_gate (
      .clk        (clk),
      .enable     (context_write[c] && access_offset == CTX_POS_INT),
      .test_enable(scan_en),
      .gated_clk  (int_clk)
    );

    always_ff @(posedge int_clk or negedge rst_n) begin
      if (!rst_n) begin
        integer_part <= '0;
      end else begin
        integer_part <= access_data[12:0];
      end
    end

    rsw_clock_gate u_increment_gate (
      .clk        (clk),
      .enable     (context_write[c] && access_offset == CTX_INCR),
      .test_enable(scan_en),
      .gated_clk  (increment_clk)
    );

    always_ff @(posedge increment_clk or negedge rst_n) begin
      if (!rst_n) begin
        increment <= '0;
        over_limit <= 1'b0;
      end else begin
        increment <= access_data;
        over_limit <= increment_large;
      end
    end

    rsw_clock_gate u_epoch_gate (
      .clk        (clk),
      .enable     (context_write[c] && access_offset == CTX_EPOCH),
      .test_enable(scan_en),
      .gated_clk  (epoch_clk)
    );

    always_ff @(posedge epoch_clk or negedge rst_n) begin
      if (!rst_n) begin
        epoch <= '0;
      end else begin
        epoch <= access_data[15:0];
      end
    end

    assign shadow_position[c] = {integer_part, frac};
    assign shadow_increment[c] = increment;
    assign shadow_increment_large[c] = over_limit;
    assign shadow_epoch[c] = epoch;
  end

  // COEFFICIENT STROBES
  assign stage_low_write = write_access && access_address == COEF_LO;
  assign stage_high_write = write_access && access_address == COEF_HI;
  assign branch_write = write_access && access_address == COEF_WRITE;
  assign swap_request = write_access && access_address == COEF_CTRL && access_data[1];

  // READ BACK
  always_comb begin
    read_value = '0;
    if (context_unit) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (access_context == 4'(c)) begin
          case (access_offset)
            CTX_CTRL:     read_value = {29'd0, shadow_band[c], shadow_enable[c]};
            CTX_POS_FRAC: read_value = {8'd0, shadow_position[c][23:0]};
            CTX_POS_INT:  read_value = {19'd0, shadow_position[c][36:24]};
            CTX_INCR:     read_value = shadow_increment[c];
            CTX_EPOCH:    read_value = {16'd0, shadow_epoch[c]};
            CTX_STATUS:   read_value = {28'd0, status[c]};
            default:      read_value = '0;
          endcase
        end
      end
    end else begin
      case (access_address)
        COEF_LO:    read_value = stage_low;
        COEF_HI:    read_value = stage_high;
        COEF_CTRL:  read_value = {30'd0, swap_pending, serving_bank};
        SLICE_INFO: read_value = 32'(CONTEXTS);
        default:    read_value = '0;
      endcase
    end
  end

  rsw_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_access),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
