module scan_dut (
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  assign scan_out[9:2] = '0;

  // The functional inputs feed only the data side of the scan flops, so they stay open.
  rsw_slice dut (
    .clk_core  (1'b0),
    .scan_clk  (scan_clk),
    .rst_core_n(1'b1),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

endmodule
