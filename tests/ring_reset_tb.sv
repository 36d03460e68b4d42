`timescale 1ns/1ps

module ring_reset_tb;
  import rsw_model_pkg::*;

  // CLOCKS AND LENGTHS
  localparam real ADC_PERIOD = 24.4379;
  localparam real RING_PERIOD = 40.0;
  localparam real START_RESET_NS = 300.0;
  localparam real RING_RESET_NS = 240.0;    // the specification's minimum
  localparam int QUIET_EDGES = 3;           // the output may stay 0 this long after the release
  localparam int START_IDLE_CYCLES = 8;
  localparam int PASSAGE_BYTES = 40;
  localparam int PASSAGE_RESET_BYTE = 3;    // rst_ring_n falls while this byte waits at the input
  localparam int RELEASE_BYTES = 20;
  localparam logic [7:0] OTHER_NODE = 8'h11;
  localparam logic [31:0] STRAY_DATA = 32'h00AB_CDEF;
  localparam logic [15:0] PASSAGE_REGISTER = 16'h3401;  // slice 2, context 4, CTX_POS_FRAC
  localparam logic [15:0] RELEASE_REGISTER = 16'h2401;  // slice 1, context 4, CTX_POS_FRAC
  localparam real WATCHDOG_NS = 100_000.0;

  real core_period = 7.5;
  int seed = 1;
  string case_name = "both";

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_adc_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [7:0] adc_value [BANDS];
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [9:0] scan_out;

  wire [3:0] pool_valid;
  wire [3:0][3:0] pool_ctx;
  wire [3:0] pool_epoch;
  wire [3:0][7:0] pool_i;
  wire [3:0][7:0] pool_q;

  downhaul_rsw dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_adc           (clk_adc),
    .rst_adc_n         (rst_adc_n),
    .adc_l1            (adc_value[0]),
    .adc_l2            (adc_value[1]),
    .adc_l5            (adc_value[2]),
    .adc_e6            (adc_value[3]),
    .pool0_valid       (pool_valid[0]),
    .pool0_ctx         (pool_ctx[0]),
    .pool0_epoch       (pool_epoch[0]),
    .pool0_i           (pool_i[0]),
    .pool0_q           (pool_q[0]),
    .pool0_ready       (1'b1),
    .pool1_valid       (pool_valid[1]),
    .pool1_ctx         (pool_ctx[1]),
    .pool1_epoch       (pool_epoch[1]),
    .pool1_i           (pool_i[1]),
    .pool1_q           (pool_q[1]),
    .pool1_ready       (1'b1),
    .pool2_valid       (pool_valid[2]),
    .pool2_ctx         (pool_ctx[2]),
    .pool2_epoch       (pool_epoch[2]),
    .pool2_i           (pool_i[2]),
    .pool2_q           (pool_q[2]),
    .pool2_ready       (1'b1),
    .pool3_valid       (pool_valid[3]),
    .pool3_ctx         (pool_ctx[3]),
    .pool3_epoch       (pool_epoch[3]),
    .pool3_i           (pool_i[3]),
    .pool3_q           (pool_q[3]),
    .pool3_ready       (1'b1),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .reg_ring_in_data  (ring_in_data),
    .reg_ring_in_frame (ring_in_frame),
    .reg_ring_out_data (ring_out_data),
    .reg_ring_out_frame(ring_out_frame),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (10'd0),
    .scan_out          (scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $error("ring_reset %0.1f ns: %s", $realtime, text);
  endfunction

  random_source rng;

  // CLOCKS
  // The start phases are staggered so that no two clocks share an edge.
  initial begin
    #1.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    #5.7;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  initial for (int b = 0; b < BANDS; b++) adc_value[b] = 8'h00;

  always @(negedge clk_adc) begin
    if (rng != null)
      for (int b = 0; b < BANDS; b++) adc_value[b] = 8'(rng.next());
  end

  // RING RESET RELEASE
  // Rising clk_ring edges counted from the release of rst_ring_n
  int release_edges = 0;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) release_edges <= 0;
    else if (release_edges < 1000) release_edges <= release_edges + 1;
  end

  // REGISTER RING HOST
  // One process drives the ring input at the falling edge of clk_ring from a queue
  // and judges the output there, one cycle later, by the rule of the byte sent.
  typedef enum int {BYTE_IDLE, BYTE_PASS, BYTE_ANSWER, BYTE_CUT} byte_rule_t;

  typedef struct {
    logic frame;
    logic [7:0] data;
    byte_rule_t rule;
    int index;
    int frame_id;
    bit last;
    bit mark;
  } ring_item_t;

  ring_item_t ring_queue [$];
  ring_item_t sent;
  bit ring_checks_on = 1'b0;
  int frames_queued = 0;
  int frames_judged = 0;
  int marks_sent = 0;
  logic [7:0] answer [5];
  int answer_count;
  int cut_passed;
  int cut_first;
  logic [8:0] cut_first_seen;

  function automatic ring_item_t idle_item();
    ring_item_t item;
    item.frame = 1'b0;
    item.data = 8'(rng.next());
    item.rule = BYTE_IDLE;
    item.index = 0;
    item.frame_id = 0;
    item.last = 1'b0;
    item.mark = 1'b0;
    return item;
  endfunction

  function automatic void judge_output(input ring_item_t item);
    logic [8:0] seen;
    seen = {ring_out_frame, ring_out_data};
    if ($isunknown(seen)) begin
      fail($sformatf("ring output %b/%h is unknown (byte %0d of frame %0d)", seen[8], seen[7:0], item.index,
                     item.frame_id));
      return;
    end
    if (!rst_ring_n) begin
      if (seen !== 9'h000) fail($sformatf("ring output %b/%h while rst_ring_n is low", seen[8], seen[7:0]));
      return;
    end
    if (release_edges <= QUIET_EDGES && seen === 9'h000) return;
    case (item.rule)
      BYTE_CUT:
        if (seen[8] !== 1'b0) begin
          if (cut_passed == 0) begin
            cut_first = item.index;
            cut_first_seen = seen;
          end
          cut_passed++;
        end
      BYTE_ANSWER: begin
        if (seen[8] !== 1'b1) fail($sformatf("ring frame bit 0 at byte %0d of frame %0d", item.index, item.frame_id));
        answer[item.index - 14] = seen[7:0];
        answer_count++;
      end
      default:
        if (seen !== {item.frame, item.data})
          fail($sformatf("ring output %b/%h, expected %b/%h passed through (byte %0d of frame %0d)", seen[8],
                         seen[7:0], item.frame, item.data, item.index, item.frame_id));
    endcase
  endfunction

  always @(negedge clk_ring) begin
    ring_item_t item;
    if (ring_checks_on) begin
      judge_output(sent);
      if (sent.last) frames_judged = sent.frame_id;
    end
    if (ring_queue.size() > 0) item = ring_queue.pop_front();
    else item = idle_item();
    ring_in_frame = item.frame;
    ring_in_data = item.data;
    sent = item;
    if (item.mark) marks_sent++;
  end

  // Queue a frame with a rule for each byte and a gap of idle cycles after it, and
  // wait until its last byte has been judged at the output.
  task automatic ring_send(input logic [7:0] bytes [$], input byte_rule_t rules [$], input int mark_index,
                           input int gap);
    ring_item_t item;
    wait (ring_queue.size() == 0);
    frames_queued++;
    answer_count = 0;
    cut_passed = 0;
    foreach (bytes[k]) begin
      item.frame = 1'b1;
      item.data = bytes[k];
      item.rule = rules[k];
      item.index = k;
      item.frame_id = frames_queued;
      item.last = (k == bytes.size() - 1);
      item.mark = (k == mark_index);
      ring_queue.push_back(item);
    end
    for (int k = 0; k < gap; k++) ring_queue.push_back(idle_item());
    wait (frames_judged == frames_queued);
  endtask

  // NORMAL ACCESSES
  task automatic ring_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] value);
    logic [7:0] bytes [$];
    byte_rule_t rules [$];
    bytes = {NODE_ADDRESS, command, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int k = 8; k < 14; k++) bytes.push_back(8'(rng.next()));
    bytes.push_back(8'h00);
    for (int k = 15; k < FRAME_BYTES; k++) bytes.push_back(8'(rng.next()));
    for (int k = 0; k < FRAME_BYTES; k++)
      rules.push_back((k == 14 || (k > 14 && command == COMMAND_READ)) ? BYTE_ANSWER : BYTE_PASS);
    ring_send(bytes, rules, -1, 1);
    status = answer[0];
    value = {answer[1], answer[2], answer[3], answer[4]};
    if (answer_count != ((command == COMMAND_READ) ? 5 : 1))
      fail($sformatf("frame %0d answered %0d bytes", frames_queued, answer_count));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] value;
    ring_access(COMMAND_WRITE, address, data, status, value);
    if (status !== STATUS_DONE) fail($sformatf("write %04h answered %02h", address, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_access(COMMAND_READ, address, rng.next(), status, value);
    if (status !== STATUS_DONE) fail($sformatf("read %04h answered %02h", address, status));
  endtask

  // A fraction of 24 bits that differs from the stray write
  function automatic logic [31:0] fresh_fraction();
    logic [31:0] value;
    do value = {8'h00, 24'(rng.next())};
    while (value == STRAY_DATA);
    return value;
  endfunction

  task automatic load_register(input string name, input logic [15:0] address, output logic [31:0] held);
    logic [31:0] value;
    held = fresh_fraction();
    reg_write(address, held);
    reg_read(address, value);
    if (value !== held) fail($sformatf("%s: %04h reads %08h before the reset, %08h was written", name, address, value,
                                       held));
  endtask

  // The register must still hold its value, and the node must then take a write,
  // a read back and a read of ID as usual.
  task automatic check_after(input string name, input string frame_name, input logic [15:0] address,
                             input logic [31:0] held);
    logic [31:0] value;
    logic [31:0] written;
    reg_read(address, value);
    if (value !== held)
      fail($sformatf("%s: %04h reads %08h after %s, %08h before", name, address, value, frame_name, held));
    written = fresh_fraction();
    reg_write(address, written);
    reg_read(address, value);
    if (value !== written)
      fail($sformatf("%s: %04h reads %08h after a write of %08h", name, address, value, written));
    reg_read(REG_ID, value);
    if (value[31:8] !== 24'h52_5357) fail($sformatf("%s: ID reads %08h", name, value));
  endtask

  task automatic pulse_ring_reset();
    rst_ring_n = 1'b0;
    #(RING_RESET_NS);
    rst_ring_n = 1'b1;
  endtask

  // FRAME IN PASSAGE
  // A frame for another node is cut by a ring reset, and its tail carries a write
  // frame for this node from byte 11, where the node's first edge out of reset falls.
  task automatic run_passage();
    logic [7:0] bytes [$];
    byte_rule_t rules [$];
    logic [31:0] held;
    int marks;
    int passed;
    load_register("passage", PASSAGE_REGISTER, held);

    bytes.push_back(OTHER_NODE);
    for (int k = 1; k < PASSAGE_BYTES; k++) bytes.push_back(8'(rng.next()));
    bytes[11] = NODE_ADDRESS;
    bytes[12] = COMMAND_WRITE;
    bytes[13] = PASSAGE_REGISTER[15:8];
    bytes[14] = PASSAGE_REGISTER[7:0];
    for (int k = 0; k < 4; k++) bytes[15 + k] = STRAY_DATA[31 - 8 * k -: 8];
    bytes[25] = 8'h00;
    for (int k = 0; k < PASSAGE_BYTES; k++) rules.push_back((k < PASSAGE_RESET_BYTE) ? BYTE_PASS : BYTE_CUT);

    marks = marks_sent;
    fork
      ring_send(bytes, rules, PASSAGE_RESET_BYTE, 1);
      begin
        wait (marks_sent != marks);
        #(RING_PERIOD / 4.0);
        pulse_ring_reset();
      end
    join
    passed = cut_passed;
    if (passed != 0)
      fail($sformatf("passage: %0d bytes of the cut frame left with the frame bit at 1, the first byte %0d as %b/%h",
                     passed, cut_first, cut_first_seen[8], cut_first_seen[7:0]));
    check_after("passage", "the cut frame", PASSAGE_REGISTER, held);
    $display("ring_reset: passage: %0d of %0d bytes of the cut frame left with the frame bit at 1", passed,
             PASSAGE_BYTES - PASSAGE_RESET_BYTE);
  endtask

  // FRAME AT THE RELEASE
  // Byte 0 is sent at the first falling edge after the release, so it reaches the
  // node at its second rising edge, while the reset synchronizer still holds it.
  // Bytes 1 to 19 form a write frame for this node on their own.
  task automatic run_release();
    logic [7:0] bytes [$];
    byte_rule_t rules [$];
    logic [31:0] held;
    int passed;
    load_register("release", RELEASE_REGISTER, held);

    bytes.push_back(OTHER_NODE);
    bytes.push_back(NODE_ADDRESS);
    bytes.push_back(COMMAND_WRITE);
    bytes.push_back(RELEASE_REGISTER[15:8]);
    bytes.push_back(RELEASE_REGISTER[7:0]);
    for (int k = 0; k < 4; k++) bytes.push_back(STRAY_DATA[31 - 8 * k -: 8]);
    while (bytes.size() < RELEASE_BYTES) bytes.push_back(8'(rng.next()));
    bytes[15] = 8'h00;
    for (int k = 0; k < RELEASE_BYTES; k++) rules.push_back(BYTE_CUT);

    wait (ring_queue.size() == 0);
    @(negedge clk_ring);
    #(RING_PERIOD / 4.0);
    pulse_ring_reset();
    ring_send(bytes, rules, -1, 1);
    passed = cut_passed;
    if (passed != 0)
      fail($sformatf("release: %0d bytes of the frame that met the reset left with the frame bit at 1, the first byte %0d as %b/%h",
                     passed, cut_first, cut_first_seen[8], cut_first_seen[7:0]));
    check_after("release", "the frame that met the reset", RELEASE_REGISTER, held);
    $display("ring_reset: release: %0d of %0d bytes of the frame that met the reset left with the frame bit at 1",
             passed, RELEASE_BYTES);
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
    rng = new(seed);
    sent = idle_item();

    // Every reset is held high for four edges of each clock first, so that the
    // reset synchronizers load ones from any start state and their nets then fall.
    repeat (4) @(negedge clk_ring);
    #(RING_PERIOD / 4.0);
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_ring_n = 1'b0;
    #(START_RESET_NS);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (START_IDLE_CYCLES) @(negedge clk_ring);
    #1.0;
    ring_checks_on = 1'b1;

    case (case_name)
      "passage": run_passage();
      "release": run_release();
      "both": begin
        run_passage();
        run_release();
      end
      default: fail($sformatf("unknown case %s", case_name));
    endcase

    $display("ring_reset: case %s, %0d frames, %0d errors", case_name, frames_queued, errors);
    if (errors != 0 || frames_queued == 0) $fatal(1, "ring_reset: FAIL");
    $display("ring_reset: PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "ring_reset: FAIL, watchdog at %0.0f ns", WATCHDOG_NS);
  end

endmodule
