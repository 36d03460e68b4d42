// Output queue and credit counter in front of the pool link.
module rsw_out_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       issue,
  output logic       credit_available,
  input  logic       write_valid,
  input  logic [3:0] write_context,
  input  logic       write_epoch,
  input  logic [7:0] write_i,
  input  logic [7:0] write_q,
  output logic       pool_valid,
  output logic [3:0] pool_ctx,
  output logic       pool_epoch,
  output logic [7:0] pool_i,
  output logic [7:0] pool_q,
  input  logic       pool_ready
);

  // Nine entries suffice because the output register holds the tenth sample that may wait between pick and transfer
  localparam int ENTRIES = 9;
  localparam logic [3:0] CREDITS = 4'd10;

  typedef struct packed {
    logic [3:0] context_id;
    logic       epoch;
    logic [7:0] i;
    logic [7:0] q;
  } entry_t;

  entry_t [ENTRIES-1:0] storage;
  logic [ENTRIES-1:0]   occupied;
  logic [ENTRIES-1:0]   write_pointer;  // one-hot
  logic [ENTRIES-1:0]   read_pointer;   // one-hot
  logic [ENTRIES-1:0]   entry_clk;
  entry_t               head;
  logic                 head_occupied;
  logic                 move;
  logic                 load;
  logic [3:0]           credit;
  logic [3:0]           credit_kept;

  // STORAGE WRITE
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    entry_t value;

    rsw_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_valid && write_pointer[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= {write_context, write_epoch, write_i, write_q};
    end

    assign storage[e] = value;
  end

  // HEAD OF QUEUE
  always_comb begin
    head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head |= read_pointer[e] ? storage[e] : '0;
    end
  end

  assign head_occupied = (occupied & read_pointer) != '0;

  // Only the load enable, pointers and credit see the late ready
  assign move = pool_valid && pool_ready;
  assign load = head_occupied && (!pool_valid || pool_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      occupied <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (load) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      occupied <= (occupied | (write_valid ? write_pointer : '0)) & ~(load ? read_pointer : '0);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_valid <= 1'b0;
      pool_ctx <= '0;
      pool_epoch <= 1'b0;
      pool_i <= '0;
      pool_q <= '0;
    end else begin
      if (load) begin
        pool_valid <= 1'b1;
        pool_ctx <= head.context_id;
        pool_epoch <= head.epoch;
        pool_i <= head.i;
        pool_q <= head.q;
      end else if (move) begin
        pool_valid <= 1'b0;
      end
    end
  end

  // CREDIT COUNTER
  assign credit_kept = credit - 4'(issue);
  assign credit_available = credit != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDITS;
    end else begin
      credit <= move ? credit_kept + 4'd1 : credit_kept;
    end
  end

  // CHECK ENABLE
  // The checks start once a reset has been seen low for four cycles, because a
  // random start can hold any state, the reset synchronizer's own flops included.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 2'd0 : reset_cycles + {1'b0, reset_cycles != 2'd3};
    if (!rst_n && reset_cycles == 2'd3) checks_armed <= 1'b1;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) write_valid |-> (occupied & write_pointer) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) issue |-> credit != 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) credit <= CREDITS);

endmodule
