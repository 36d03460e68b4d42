// Crossbar that captures the ring bank outputs and returns each word to its slice.
module rsw_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0][31:0] bank_data,
  input  logic [7:0]       read_valid,
  input  logic [7:0][1:0]  read_slice,
  input  logic [7:0][8:0]  read_tag,
  output logic [3:0]       word_valid,
  output logic [3:0][31:0] word_data,
  output logic [3:0][8:0]  word_tag
);

  logic [7:0]       capture_valid;
  logic [7:0][1:0]  capture_slice;
  logic [7:0][8:0]  capture_tag;
  logic [7:0][31:0] capture_data;
  logic [3:0][7:0]  match;

  // BANK CAPTURE
  for (genvar bank = 0; bank < 8; bank++) begin : g_capture
    logic        capture_clock;
    logic [1:0]  slice_held;
    logic [8:0]  tag_held;
    logic [31:0] data_held;

    rsw_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (read_valid[bank]),
      .test_enable(scan_en),
      .gated_clk  (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      slice_held <= read_slice[bank];
      tag_held <= read_tag[bank];
      data_held <= bank_data[bank];
    end

    assign capture_slice[bank] = slice_held;
    assign capture_tag[bank] = tag_held;
    assign capture_data[bank] = data_held;

    for (genvar slice = 0; slice < 4; slice++) begin : g_match
      assign match[slice][bank] = capture_valid[bank] && capture_slice[bank] == 2'(slice);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= read_valid;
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

  // SLICE OUTPUT
  for (genvar slice = 0; slice < 4; slice++) begin : g_output
    logic        output_clock;
    logic [31:0] data_selected;
    logic [8:0]  tag_selected;
    logic [31:0] data_held;
    logic [8:0]  tag_held;
    logic        valid_held;

    always_comb begin
      data_selected = '0;
      tag_selected = '0;
      for (int bank = 0; bank < 8; bank++) begin
        data_selected = data_selected | (capture_data[bank] & {32{match[slice][bank]}});
        tag_selected = tag_selected | (capture_tag[bank] & {9{match[slice][bank]}});
      end
    end

    rsw_clock_gate u_output_gate (
      .clk        (clk),
      .enable     (|match[slice]),
      .test_enable(scan_en),
      .gated_clk  (output_clock)
    );

    always_ff @(posedge output_clock) begin
      data_held <= data_selected;
      tag_held <= tag_selected;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_held <= 1'b0;
      end else begin
        valid_held <= |match[slice];
      end
    end

    assign word_valid[slice] = valid_held;
    assign word_data[slice] = data_held;
    assign word_tag[slice] = tag_held;

    // CHECKS
    one_word_per_slice: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (match[slice] & (match[slice] - 8'd1)) == 8'd0);
  end

endmodule
