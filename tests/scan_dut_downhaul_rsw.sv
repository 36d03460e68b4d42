module scan_dut (
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  // Functional inputs are held at fixed values, so that a capture takes no unknown from them.
  downhaul_rsw dut (
    .clk_core         (1'b0),
    .rst_core_n       (1'b1),
    .clk_adc          (1'b0),
    .rst_adc_n        (1'b1),
    .clk_ring         (1'b0),
    .rst_ring_n       (1'b1),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .adc_l1           (8'h5a),
    .adc_l2           (8'ha5),
    .adc_l5           (8'h3c),
    .adc_e6           (8'hc3),
    .pool0_ready      (1'b1),
    .pool1_ready      (1'b0),
    .pool2_ready      (1'b1),
    .pool3_ready      (1'b0),
    .reg_ring_in_frame(1'b1),
    .reg_ring_in_data (8'h96)
  );

endmodule
