module scan_dut (
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  assign scan_out[9:2] = '0;

  // Functional inputs are held at fixed values, so that a capture takes no unknown from them.
  rsw_slice dut (
    .clk_core        (1'b0),
    .scan_clk        (scan_clk),
    .rst_core_n      (1'b1),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .cfg_valid       (1'b1),
    .cfg_write       (1'b1),
    .cfg_addr        (12'h5a5),
    .cfg_wdata       (32'h5a5a_c3c3),
    .band_wptr_filled(4'b0101),
    .band_wptr_live  (4'b1010),
    .band_wptr_value (44'ha5a_5a5a_a5a5),
    .fetch_req_credit(1'b1),
    .fetch_word_valid(1'b1),
    .fetch_word_data (32'ha5a5_3c3c),
    .fetch_word_tag  (9'h0a5),
    .pool_ready      (1'b1)
  );

endmodule
