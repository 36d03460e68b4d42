`timescale 1ns/1ps

module control_x_tb;

  // CLOCK PERIODS AND RESET LENGTHS
  localparam real CORE_PERIOD = 8.5106;
  localparam real ADC_PERIOD = 24.4379;
  localparam real RING_PERIOD = 40.0;
  localparam real CORE_RESET = 240.0;
  localparam real ADC_RESET = 100.0;
  localparam real RING_RESET = 240.0;
  localparam int WINDOW = 1000;           // clk_core cycles watched after each release

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_ring_n;
  logic [7:0] adc_value = 8'h00;
  logic [3:0] pool_ready = 4'hf;
  wire [3:0] pool_valid;
  wire reg_ring_out_frame;
  wire [7:0] reg_ring_out_data;
  wire [9:0] scan_out;

  // Pool data is not watched, so it is left unconnected.
  downhaul_rsw dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_adc           (clk_adc),
    .rst_adc_n         (rst_adc_n),
    .adc_l1            (adc_value),
    .adc_l2            (adc_value ^ 8'h5a),
    .adc_l5            (adc_value + 8'd17),
    .adc_e6            (~adc_value),
    .pool0_valid       (pool_valid[0]),
    .pool0_ctx         (),
    .pool0_epoch       (),
    .pool0_i           (),
    .pool0_q           (),
    .pool0_ready       (pool_ready[0]),
    .pool1_valid       (pool_valid[1]),
    .pool1_ctx         (),
    .pool1_epoch       (),
    .pool1_i           (),
    .pool1_q           (),
    .pool1_ready       (pool_ready[1]),
    .pool2_valid       (pool_valid[2]),
    .pool2_ctx         (),
    .pool2_epoch       (),
    .pool2_i           (),
    .pool2_q           (),
    .pool2_ready       (pool_ready[2]),
    .pool3_valid       (pool_valid[3]),
    .pool3_ctx         (),
    .pool3_epoch       (),
    .pool3_i           (),
    .pool3_q           (),
    .pool3_ready       (pool_ready[3]),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .reg_ring_in_data  (8'h00),
    .reg_ring_in_frame (1'b0),
    .reg_ring_out_data (reg_ring_out_data),
    .reg_ring_out_frame(reg_ring_out_frame),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (10'd0),
    .scan_out          (scan_out)
  );

  // CLOCKS
  // The start phases are staggered so that no two clocks share an edge.
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #(ADC_PERIOD / 2) clk_adc = ~clk_adc;
  end

  initial begin
    #5.7;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  always @(negedge clk_adc) begin
    adc_value <= adc_value + 8'd3;
  end

  // WATCH
  // A domain is watched from the end of its first reset. A run may leave out one
  // reset (+skip_reset=core, adc or ring) to see that an unknown output is caught.
  bit core_watched = 1'b0;
  bit ring_watched = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int errors = 0;
  string skipped = "";

  always @(negedge clk_core) begin
    if (core_watched) begin
      core_samples++;
      if ($isunknown(pool_valid)) begin
        errors++;
        if (errors <= 10)
          $error("pool valid is %b at %0t ns", pool_valid, $time);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_watched) begin
      ring_samples++;
      if ($isunknown(reg_ring_out_frame)) begin
        errors++;
        if (errors <= 10)
          $error("reg_ring_out_frame is %b at %0t ns", reg_ring_out_frame, $time);
      end
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
    #3.1;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    rst_core_n = skipped == "core";
    rst_adc_n = skipped == "adc";
    rst_ring_n = skipped == "ring";

    // all domains together, each for its minimum length
    #ADC_RESET rst_adc_n = 1'b1;
    #(CORE_RESET - ADC_RESET);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    core_watched = 1'b1;
    ring_watched = 1'b1;
    wait_core(WINDOW);

    // each domain alone
    rst_core_n = 1'b0;
    #CORE_RESET rst_core_n = 1'b1;
    wait_core(WINDOW);
    rst_adc_n = 1'b0;
    #ADC_RESET rst_adc_n = 1'b1;
    wait_core(WINDOW);
    rst_ring_n = 1'b0;
    #RING_RESET rst_ring_n = 1'b1;
    wait_core(WINDOW);

    $display("control_x: %0d clk_core and %0d clk_ring samples, %0d unknown", core_samples, ring_samples, errors);
    if (errors != 0 || core_samples < 4 * WINDOW || ring_samples == 0)
      $fatal(1, "control_x: FAIL");
    $display("control_x: PASS");
    $finish;
  end

endmodule
