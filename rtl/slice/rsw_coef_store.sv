// Two coefficient banks, one serving the filter while the other is loaded.
module rsw_coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] config_data,
  input  logic        stage_low_write,
  input  logic        stage_high_write,
  input  logic        branch_write,
  input  logic        swap_request,
  output logic [31:0] stage_low,
  output logic [31:0] stage_high,
  output logic        serving_bank,
  output logic        swap_pending,
  input  logic        s0_valid,
  input  logic [5:0]  s0_branch,
  input  logic        s0_bank,
  input  logic        s1_valid,
  output logic [63:0] s2_coefficients
);

  logic            write_pending;
  logic            write_bank;
  logic [5:0]      write_branch;
  logic [1:0]      bank_read;
  logic [1:0]      bank_write;
  logic [1:0]      bank_enable;
  logic [1:0][5:0] bank_address;
  logic [1:0][63:0] bank_data;
  logic            s1_bank;
  logic            stage_low_clk;
  logic            stage_high_clk;
  logic            s2_clk;

  // STAGING REGISTERS
  rsw_clock_gate u_stage_low_gate (
    .clk        (clk),
    .enable     (stage_low_write),
    .test_enable(scan_en),
    .gated_clk  (stage_low_clk)
  );

  rsw_clock_gate u_stage_high_gate (
    .clk        (clk),
    .enable     (stage_high_write),
    .test_enable(scan_en),
    .gated_clk  (stage_high_clk)
  );

  always_ff @(posedge stage_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_low <= '0;
    end else begin
      stage_low <= config_data;
    end
  end

  always_ff @(posedge stage_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_high <= '0;
    end else begin
      stage_high <= config_data;
    end
  end

  // WRITE AND SWAP CONTROL
  // A write waits while the filter reads the same bank, which only happens for outputs picked before a swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_bank <= 1'b0;
      write_branch <= '0;
      swap_pending <= 1'b0;
      serving_bank <= 1'b0;
    end else begin
      if (branch_write) begin
        write_pending <= 1'b1;
        write_bank <= ~serving_bank;
        write_branch <= config_data[5:0];
      end else if (bank_write != 2'b00) begin
        write_pending <= 1'b0;
      end

      if (swap_pending && !write_pending && !branch_write) begin
        swap_pending <= 1'b0;
        serving_bank <= ~serving_bank;
      end else if (swap_request) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // BANK ACCESS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = s0_valid && (s0_bank == 1'(b));
      bank_write[b] = write_pending && (write_bank == 1'(b)) && !bank_read[b];
      bank_enable[b] = bank_read[b] || bank_write[b];
      bank_address[b] = bank_write[b] ? write_branch : s0_branch;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    rsw_coef_bank u_bank (
      .clk   (clk),
      .enable(bank_enable[b]),
      .write (bank_write[b]),
      .addr  (bank_address[b]),
      .wdata ({stage_high, stage_low}),
      .rdata (bank_data[b])
    );
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    s1_bank <= s0_bank;
  end

  rsw_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_coefficients <= bank_data[s1_bank];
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
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(branch_write && write_pending));

endmodule
