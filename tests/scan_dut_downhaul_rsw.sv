module scan_dut (
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  // The functional inputs feed only the data side of the scan flops, so they stay open.
  downhaul_rsw dut (
    .clk_core  (1'b0),
    .rst_core_n(1'b1),
    .clk_adc   (1'b0),
    .rst_adc_n (1'b1),
    .clk_ring  (1'b0),
    .rst_ring_n(1'b1),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
