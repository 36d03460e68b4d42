// Eight-tap filter on I and Q, rounded and saturated to eight bits.
module rsw_fir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s2_valid,
  input  logic [3:0]  s2_context,
  input  logic        s2_epoch,
  input  logic [63:0] s2_taps,          // sample t in bits [8t+7:8t], I high nibble
  input  logic [63:0] s2_coefficients,  // tap t in bits [8t+7:8t]
  output logic        s4_valid,
  output logic [3:0]  s4_context,
  output logic        s4_epoch,
  output logic [7:0]  s4_i,
  output logic [7:0]  s4_q
);

  logic               s3_valid;
  logic [3:0]         s3_context;
  logic               s3_epoch;
  logic [1:0][13:0]   half_i;
  logic [1:0][13:0]   half_q;
  logic [1:0][13:0]   s3_half_i;
  logic [1:0][13:0]   s3_half_q;
  logic [7:0]         rounded_i;
  logic [7:0]         rounded_q;
  logic               s3_clk;
  logic               s4_clk;

  // S3 PRODUCTS OVER FOUR TAPS
  always_comb begin
    half_i = '0;
    half_q = '0;
    for (int h = 0; h < 2; h++) begin
      for (int t = 4 * h; t < 4 * h + 4; t++) begin
        half_i[h] += 14'($signed(s2_taps[8*t+4 +: 4]) * $signed(s2_coefficients[8*t +: 8]));
        half_q[h] += 14'($signed(s2_taps[8*t +: 4]) * $signed(s2_coefficients[8*t +: 8]));
      end
    end
  end

  rsw_clock_gate u_s3_gate (
    .clk        (clk),
    .enable     (s2_valid),
    .test_enable(scan_en),
    .gated_clk  (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_half_i <= half_i;
    s3_half_q <= half_q;
  end

  // S4 SUM, ROUND AND SATURATE
  rsw_fir_round u_round_i (
    .halves(s3_half_i),
    .sample(rounded_i)
  );

  rsw_fir_round u_round_q (
    .halves(s3_half_q),
    .sample(rounded_q)
  );

  rsw_clock_gate u_s4_gate (
    .clk        (clk),
    .enable     (s3_valid),
    .test_enable(scan_en),
    .gated_clk  (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_i <= rounded_i;
    s4_q <= rounded_q;
  end

  // SAMPLE TAG PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_context <= s2_context;
    s3_epoch <= s2_epoch;
    s4_context <= s3_context;
    s4_epoch <= s3_epoch;
  end

endmodule
