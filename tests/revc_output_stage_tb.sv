`timescale 1ns/1ps

module revc_output_stage_tb;
  import rsw_model_pkg::*;

  // CLOCKS AND RUN LIMITS
  localparam real ADC_PERIOD = 24.4379;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_NS = 300.0;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam int BRANCH_GRID = 8;         // every eighth branch is loaded
  localparam int FIRST_WORDS = 400;       // written before the first commit
  localparam int BEHIND_WORDS = 150;      // distance of each commit behind the writer
  localparam int RESET_BEHIND_WORDS = 400; // so that samples are still readable when ready falls
  localparam int STREAM_CYCLES = 9000;    // core cycles of each phase under its ready pattern
  localparam int DRAIN_CYCLES = 120;
  localparam real CORE_RESET_NS = 240.0;  // the specification's minimum
  localparam int TRAFFIC_CYCLES = 200;    // core reset phase, before ready falls
  localparam int HOLD_CYCLES = 100;
  localparam int REFILL_CYCLES = 40;      // first samples after the recommit wait at the port
  localparam int RESUME_CYCLES = 1500;
  localparam int WRITER_LAG_WORDS = 6;    // a context at its writer may trail it by this much

  real core_period = 7.5;
  int seed = 21;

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
  logic [3:0] pool_ready = 4'hf;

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
    .pool0_ready       (pool_ready[0]),
    .pool1_valid       (pool_valid[1]),
    .pool1_ctx         (pool_ctx[1]),
    .pool1_epoch       (pool_epoch[1]),
    .pool1_i           (pool_i[1]),
    .pool1_q           (pool_q[1]),
    .pool1_ready       (pool_ready[1]),
    .pool2_valid       (pool_valid[2]),
    .pool2_ctx         (pool_ctx[2]),
    .pool2_epoch       (pool_epoch[2]),
    .pool2_i           (pool_i[2]),
    .pool2_q           (pool_q[2]),
    .pool2_ready       (pool_ready[2]),
    .pool3_valid       (pool_valid[3]),
    .pool3_ctx         (pool_ctx[3]),
    .pool3_epoch       (pool_epoch[3]),
    .pool3_i           (pool_i[3]),
    .pool3_q           (pool_q[3]),
    .pool3_ready       (pool_ready[3]),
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
    if (errors <= 20) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // RANDOM SOURCES
  // Band data, ready and settings draw from separate sources, so that a change of
  // one pattern leaves the others as they were.
  random_source band_rng;
  random_source ready_rng;
  random_source setup_rng;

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

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // BAND 0
  // Every band is driven at the falling edge of clk_adc. Physical band 0 is
  // recorded from the third rising edge after rst_adc_n rises.
  band_record band;
  int adc_edges = -1;

  initial for (int b = 0; b < BANDS; b++) adc_value[b] = 8'h00;

  always @(negedge clk_adc) begin
    if (band_rng != null)
      for (int b = 0; b < BANDS; b++) adc_value[b] = 8'(band_rng.next());
  end

  always @(posedge clk_adc) begin
    if (!rst_adc_n) adc_edges = -1;
    else begin
      adc_edges++;
      if (adc_edges >= 2 && band != null) begin
        band.samples.push_back(adc_value[0]);
        if (band.samples.size() % 4 == 0) band.word_time.push_back($realtime);
      end
    end
  end

  task automatic wait_words(input int words);
    while (band.words() < words) @(posedge clk_adc);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // REGISTER RING HOST
  // Bytes go out at the falling edge of clk_ring, and the node's output is read
  // there one cycle later.
  task automatic ring_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                            output logic [7:0] status, output logic [31:0] value);
    logic [7:0] bytes [FRAME_BYTES];
    logic [7:0] seen [FRAME_BYTES];
    bytes[0] = NODE_ADDRESS;
    bytes[1] = command;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    for (int k = 0; k < 4; k++) bytes[4 + k] = data[31 - 8 * k -: 8];
    for (int k = 8; k < FRAME_BYTES; k++) bytes[k] = 8'(setup_rng.next());
    bytes[14] = 8'h00;
    for (int k = 0; k <= FRAME_BYTES; k++) begin
      @(negedge clk_ring);
      if (k > 0) begin
        seen[k - 1] = ring_out_data;
        if (ring_out_frame !== 1'b1) fail($sformatf("ring frame bit lost at byte %0d", k - 1));
      end
      ring_in_frame = k < FRAME_BYTES;
      ring_in_data = (k < FRAME_BYTES) ? bytes[k] : 8'h00;
    end
    @(negedge clk_ring);
    status = seen[14];
    value = {seen[15], seen[16], seen[17], seen[18]};
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] value;
    ring_frame(COMMAND_WRITE, address, data, status, value);
    if (status != STATUS_DONE) fail($sformatf("write %04h answered %02h", address, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_frame(COMMAND_READ, address, setup_rng.next(), status, value);
    if (status != STATUS_DONE) fail($sformatf("read %04h answered %02h", address, status));
  endtask

  // COEFFICIENTS
  // Every eighth branch of bank 1 is loaded, and bank 1 is then swapped in.
  coef_bank serving;

  task automatic load_coefficients();
    logic [63:0] word;
    logic [31:0] value;
    serving = new();
    for (int b = 0; b < BRANCHES; b += BRANCH_GRID) begin
      for (int t = 0; t < 8; t++) word[8 * t +: 8] = 8'(setup_rng.range(-64, 64));
      reg_write(slice_address(0, COEF_LO), word[31:0]);
      reg_write(slice_address(0, COEF_HI), word[63:32]);
      reg_write(slice_address(0, COEF_WRITE), 32'(b));
      serving.word[b] = word;
      serving.loaded[b] = 1'b1;
    end
    reg_write(slice_address(0, COEF_CTRL), 32'h0000_0002);
    for (int tries = 0; tries < 4; tries++) begin
      reg_read(slice_address(0, COEF_CTRL), value);
      if (value[1] == 1'b0) break;
    end
    if (value !== 32'h0000_0001) fail($sformatf("COEF_CTRL reads %08h after the swap", value));
  endtask

  // EXPECTED STREAM
  // The running context, its first position (absolute, 24 fraction bits) and the
  // outputs moved so far.
  bit stream_open = 1'b0;
  int stream_context;
  longint stream_start;
  logic [31:0] stream_incr;
  int stream_epoch;
  longint received = 0;
  longint total_received = 0;

  function automatic bit expected_output(input longint count, output logic [20:0] value);
    logic [7:0] out_i;
    logic [7:0] out_q;
    eval_t result;
    result = evaluate(band, stream_start + count * longint'(stream_incr), serving, out_i, out_q);
    value = {4'(stream_context), (count % longint'(stream_epoch)) == 0, out_i, out_q};
    return result == EVAL_OK;
  endfunction

  // Outputs whose eight samples lie in words written at least WRITER_LAG_WORDS ago
  function automatic longint owed_outputs();
    longint limit;
    longint count;
    limit = longint'(band.words() - WRITER_LAG_WORDS) * 4 - 8;
    count = 0;
    while (((stream_start + count * longint'(stream_incr)) >>> 24) <= limit) count++;
    return count;
  endfunction

  // Name a wrong output by the nearest expected one that it equals, if any
  function automatic string place_output(input logic [20:0] seen);
    logic [20:0] value;
    for (longint distance = 1; distance <= 12; distance++) begin
      if (received - distance >= 0 && expected_output(received - distance, value) && value == seen)
        return $sformatf("a repeat or late copy of output %0d", received - distance);
      if (expected_output(received + distance, value) && value == seen)
        return $sformatf("output %0d, so %0d missing", received + distance, distance);
    end
    return "no output near it";
  endfunction

  function automatic void take_output(input logic [20:0] seen);
    logic [20:0] value;
    total_received++;
    if (!stream_open) begin
      fail($sformatf("pool0 moved context %0d epoch %0b i %0d q %0d while no stream runs", seen[20:17], seen[16],
                     $signed(seen[15:8]), $signed(seen[7:0])));
      return;
    end
    if (!expected_output(received, value))
      fail($sformatf("context %0d output %0d moved before its samples were written", stream_context, received));
    else if (seen !== value)
      fail($sformatf("context %0d output %0d differs: seen ctx %0d epoch %0b i %0d q %0d, expected ctx %0d epoch %0b i %0d q %0d (%s)",
                     stream_context, received, seen[20:17], seen[16], $signed(seen[15:8]), $signed(seen[7:0]),
                     value[20:17], value[16], $signed(value[15:8]), $signed(value[7:0]), place_output(seen)));
    received++;
  endfunction

  // POOL SINKS
  // Ready is set at the falling edge for the next rising edge, so an offer seen
  // valid with ready here moves at that edge.
  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit pool_checks_on = 1'b0;
  bit held = 1'b0;
  logic [20:0] held_value;
  longint stalled_cycles = 0;
  longint lone_moves = 0;                 // moves of a sample offered into an empty port
  longint paired_moves = 0;               // moves in consecutive cycles
  bit offered_before = 1'b0;
  bit moved_before = 1'b0;
  realtime core_reset_time = 0.0;
  bit expect_idle = 1'b0;                 // from a core reset until the context is committed again

  always @(negedge clk_core) begin
    logic [20:0] offered;
    logic offered_valid;
    bit moving;
    offered_valid = pool_valid[0];
    offered = {pool_ctx[0], pool_epoch[0], pool_i[0], pool_q[0]};
    case (ready_mode)
      READY_LOW: pool_ready[0] = 1'b0;
      READY_TOGGLE: pool_ready[0] = ~pool_ready[0];
      READY_RANDOM: pool_ready[0] = ready_rng.chance(ready_percent);
      default: pool_ready[0] = 1'b1;
    endcase
    #0.1;
    if (pool_checks_on && !rst_core_n) begin
      if ($realtime - core_reset_time > 0.5 && pool_valid !== 4'h0)
        fail($sformatf("pool valid is %b while rst_core_n is low", pool_valid));
      held = 1'b0;
      offered_before = 1'b0;
      moved_before = 1'b0;
    end else if (pool_checks_on && expect_idle && offered_valid !== 1'b0) begin
      fail($sformatf("pool0 offers ctx %0d epoch %0b i %0d q %0d (valid %b) after the core reset, before any new pick",
                     offered[20:17], offered[16], $signed(offered[15:8]), $signed(offered[7:0]), offered_valid));
    end
    if (pool_checks_on && rst_core_n && {pool_valid[0], pool_ctx[0], pool_epoch[0], pool_i[0], pool_q[0]} !== {offered_valid, offered})
      fail($sformatf("pool0 offer follows ready within the cycle: valid %b to %b", offered_valid, pool_valid[0]));
    if (pool_checks_on && rst_core_n) begin
      if ($isunknown(pool_valid)) fail($sformatf("pool valid is %b", pool_valid));
      if (pool_valid[3:1] != 3'b000) fail($sformatf("pool valid is %b with slice 0 alone running", pool_valid));
      if (held && (offered_valid !== 1'b1 || offered !== held_value))
        fail($sformatf("pool0 offer changed or withdrawn before it moved: held ctx %0d i %0d q %0d, now valid %b ctx %0d i %0d q %0d",
                       held_value[20:17], $signed(held_value[15:8]), $signed(held_value[7:0]), offered_valid,
                       offered[20:17], $signed(offered[15:8]), $signed(offered[7:0])));
      moving = offered_valid === 1'b1 && pool_ready[0];
      if (moving) begin
        if ($isunknown(offered)) fail($sformatf("pool0 offers unknown bits %h", offered));
        else take_output(offered);
        if (!offered_before) lone_moves++;
        if (moved_before) paired_moves++;
      end
      if (offered_valid === 1'b1 && !pool_ready[0]) stalled_cycles++;
      held = offered_valid === 1'b1 && !pool_ready[0];
      held_value = offered;
      offered_before = offered_valid === 1'b1;
      moved_before = moving;
    end
  end

  // PHASES
  // A full commit places the context some words behind the writer, so that it
  // first catches up at the fetch rate and then follows the writer one output at a
  // time. Each phase ends with ready held high, a stop and a drain, after which
  // nothing more may move.
  longint phase_stalls;
  longint phase_lone;
  longint phase_paired;

  task automatic start_stream(input string name, input int index, input logic [31:0] incr, input logic [23:0] fraction,
                              input int epoch_length, input ready_mode_t mode, input int percent,
                              input int behind_words);
    logic [31:0] value;
    logic [12:0] position_int;
    longint absolute_word;
    int margin;
    int state;
    int word;

    reg_write(context_address(0, index, CTX_CTRL), 32'h0000_0001);
    reg_write(context_address(0, index, CTX_POS_FRAC), {8'd0, fraction});
    reg_write(context_address(0, index, CTX_INCR), incr);
    reg_write(context_address(0, index, CTX_EPOCH), 32'(epoch_length));
    // The commit lands about 29 ring cycles after the position write starts.
    word = band.words() + int'(29.0 * RING_PERIOD / (4.0 * ADC_PERIOD)) - behind_words;
    position_int = {11'(word), 2'(setup_rng.range(0, 3))};
    reg_write(context_address(0, index, CTX_POS_INT), {19'd0, position_int});

    ready_mode = mode;
    ready_percent = percent;
    received = 0;
    stream_context = index;
    stream_incr = incr;
    stream_epoch = (epoch_length == 0) ? 65536 : epoch_length;
    phase_stalls = stalled_cycles;
    phase_lone = lone_moves;
    phase_paired = paired_moves;
    state = place_position(band, position_int, absolute_word, margin);
    if (state != 0 || margin < 20)
      fail($sformatf("%s: bench placed the context at state %0d, margin %0d", name, state, margin));
    stream_start = ((absolute_word * 4 + longint'(position_int[1:0])) <<< 24) + longint'(fraction);
    stream_open = 1'b1;
    expect_idle = 1'b0;
    reg_write(context_address(0, index, CTX_COMMIT), 32'h0000_0001);
    reg_read(context_address(0, index, CTX_STATUS), value);
    if (value != 32'h1) fail($sformatf("%s: CTX_STATUS %08h after the commit", name, value));
  endtask

  // Every output that the writer's rule owes when the stop is sent was picked
  // before the stop acts, so it must leave in the drain.
  task automatic close_stream(input string name);
    logic [31:0] value;
    longint owed;
    int written;

    ready_mode = READY_HIGH;
    wait_core(DRAIN_CYCLES);
    reg_write(context_address(0, stream_context, CTX_CTRL), 32'h0000_0000);
    owed = owed_outputs();
    written = band.words();
    reg_write(context_address(0, stream_context, CTX_COMMIT), 32'h0000_0001);
    wait_core(DRAIN_CYCLES);
    stream_open = 1'b0;
    if (received < owed)
      fail($sformatf("%s: context %0d moved %0d outputs of the %0d owed when the stop was sent (%0d words written)",
                     name, stream_context, received, owed, written));
    reg_read(context_address(0, stream_context, CTX_STATUS), value);
    if (value != 32'h0) fail($sformatf("%s: CTX_STATUS %08h after the stop", name, value));
    $display("revc_output_stage: %s: context %0d step %0.4f moved %0d outputs (%0d owed), %0d after an empty cycle, %0d back to back, %0d cycles held",
             name, stream_context, real'(stream_incr) / 16777216.0, received, owed, lone_moves - phase_lone,
             paired_moves - phase_paired, stalled_cycles - phase_stalls);
  endtask

  task automatic run_phase(input string name, input int index, input logic [31:0] incr, input logic [23:0] fraction,
                           input int epoch_length, input ready_mode_t mode, input int percent);
    start_stream(name, index, incr, fraction, epoch_length, mode, percent, BEHIND_WORDS);
    wait_core(STREAM_CYCLES);
    close_stream(name);
  endtask

  // CORE RESETS
  // The reset closes the stream, and nothing may be offered from then until the
  // context is committed again. The slice's registers read their reset values and
  // the coefficients are loaded again, since their content is unknown after it.
  task automatic reset_core(input string name, input int index, output real length);
    logic [31:0] value;
    stream_open = 1'b0;
    expect_idle = 1'b1;
    length = CORE_RESET_NS + real'(setup_rng.range(0, 100));
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    ready_mode = READY_HIGH;
    repeat (5) @(negedge clk_ring);

    reg_read(slice_address(0, COEF_CTRL), value);
    if (value != 32'h0) fail($sformatf("%s: COEF_CTRL %08h after the core reset", name, value));
    reg_read(context_address(0, index, CTX_CTRL), value);
    if (value != 32'h0) fail($sformatf("%s: CTX_CTRL %08h after the core reset", name, value));
    reg_read(context_address(0, index, CTX_STATUS), value);
    if (value != 32'h0) fail($sformatf("%s: CTX_STATUS %08h after the core reset", name, value));
    load_coefficients();
  endtask

  // Ready first falls while the context still trails its writer, so the slice
  // spends its ten credits and both output registers fill before the reset. After
  // the recommit the stream must resume with the model's outputs. The second reset
  // lands in the cycle after a transfer, whose credit is still to be returned, and
  // a stop sent with ready low must then release at most ten samples.
  task automatic run_core_reset_phase(input string name, input int index, input logic [31:0] incr,
                                      input logic [23:0] fraction, input int epoch_length);
    logic [31:0] value;
    longint before_reset;
    longint readable;
    longint owed;
    real first_length;
    real second_length;
    int waited;

    start_stream(name, index, incr, fraction, epoch_length, READY_RANDOM, 50, RESET_BEHIND_WORDS);
    wait_core(TRAFFIC_CYCLES);
    ready_mode = READY_LOW;
    wait_core(2);
    readable = owed_outputs() - received;
    if (readable < HELD_LIMIT + 4)
      fail($sformatf("%s: bench left only %0d outputs readable when ready fell", name, readable));
    wait_core(HOLD_CYCLES);
    if (pool_valid[0] !== 1'b1) fail($sformatf("%s: no sample offered after %0d cycles with ready low", name, HOLD_CYCLES));
    before_reset = received;

    // reset with the stage full
    @(negedge clk_core);
    #(core_period / 3.0);
    reset_core(name, index, first_length);
    start_stream(name, index, incr, fraction, epoch_length, READY_LOW, 0, BEHIND_WORDS);
    wait_core(REFILL_CYCLES);
    ready_mode = READY_HIGH;
    wait_core(RESUME_CYCLES);
    owed = owed_outputs();
    if (received < owed)
      fail($sformatf("%s: context %0d moved %0d outputs of the %0d owed %0d cycles after the recommit", name, index,
                     received, owed, RESUME_CYCLES + REFILL_CYCLES));
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_core(RESUME_CYCLES);
    $display("revc_output_stage: %s: %0d outputs moved before a reset of %0.1f ns with %0d readable and ready low",
             name, before_reset, first_length, readable);
    close_stream(name);

    // reset in the cycle after a transfer
    start_stream(name, index, incr, fraction, epoch_length, READY_RANDOM, 50, BEHIND_WORDS);
    wait_core(TRAFFIC_CYCLES);
    waited = 0;
    do begin
      @(negedge clk_core);
      #0.2;
      waited++;
    end while (!(pool_valid[0] === 1'b1 && pool_ready[0]) && waited < RESUME_CYCLES);
    if (waited == RESUME_CYCLES) fail($sformatf("%s: no transfer in %0d cycles before the second reset", name, waited));
    @(posedge clk_core);
    #(core_period / 3.0);
    reset_core(name, index, second_length);
    start_stream(name, index, incr, fraction, epoch_length, READY_LOW, 0, BEHIND_WORDS);
    wait_core(HOLD_CYCLES);
    reg_write(context_address(0, index, CTX_CTRL), 32'h0000_0000);
    reg_write(context_address(0, index, CTX_COMMIT), 32'h0000_0001);
    ready_mode = READY_HIGH;
    wait_core(DRAIN_CYCLES);
    stream_open = 1'b0;
    if (received > HELD_LIMIT)
      fail($sformatf("%s: %0d samples left after a stop sent with ready low, at most %0d may be held", name, received,
                     HELD_LIMIT));
    if (received == 0) fail($sformatf("%s: no sample held after the second reset", name));
    reg_read(context_address(0, index, CTX_STATUS), value);
    if (value != 32'h0) fail($sformatf("%s: CTX_STATUS %08h after the stop", name, value));
    $display("revc_output_stage: %s: %0d samples held when a stop followed a reset of %0.1f ns after a transfer", name,
             received, second_length);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    design_version = 3;
    band_rng = new(seed);
    ready_rng = new(seed + 1000);
    setup_rng = new(seed + 2000);

    // Every reset is held high for four edges of each clock first, so that the
    // reset synchronizers load ones from any start state and their nets then fall.
    repeat (4) @(negedge clk_ring);
    #(RING_PERIOD / 4.0);
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_ring_n = 1'b0;
    band = new(0, 1);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_ring_n = 1'b1;
    #1.0;
    pool_checks_on = 1'b1;
    repeat (4) @(negedge clk_ring);

    reg_read(REG_ID, value);
    if (value !== identity()) fail($sformatf("ID reads %08h", value));
    load_coefficients();
    wait_words(FIRST_WORDS);

    // Steps of 16.25 to 20.0 samples, on the loaded branch grid
    run_phase("ready high", 3, 32'h13E0_0000, 24'h20_0000, 7, READY_HIGH, 100);
    run_phase("ready toggling", 5, 32'h1140_0000, 24'hA0_0000, 5, READY_TOGGLE, 50);
    run_phase("ready random 50%", 1, 32'h1400_0000, 24'h60_0000, 3, READY_RANDOM, 50);
    run_phase("ready random 10%", 4, 32'h1040_0000, 24'hE0_0000, 11, READY_RANDOM, 10);

    // A step of 3.375 samples lets the slice pick one sample a cycle while it catches up
    run_core_reset_phase("core reset", 2, 32'h0360_0000, 24'h40_0000, 9);

    $display("revc_output_stage: %0d outputs checked in %0d core cycles at %0.4f ns, %0d errors", total_received,
             core_cycle, core_period, errors);
    if (errors != 0 || total_received == 0) $fatal(1, "revc_output_stage: FAIL");
    $display("revc_output_stage: PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "revc_output_stage: FAIL, watchdog at %0.0f ns", WATCHDOG_NS);
  end

endmodule
