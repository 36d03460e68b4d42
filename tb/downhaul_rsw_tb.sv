`timescale 1ns/1ps

module downhaul_rsw_tb;
  import rsw_model_pkg::*;

  // RUN SETTINGS
  bit run_started = 1'b0;
  string test_name;
  int seed;
  real core_period;
  real adc_period;
  real ring_period;
  real scan_period;
  bit scan_clock_on;
  real watchdog_ns;
  random_source rng;
  int errors;
  int context_count;

  // CLOCKS, RESETS AND TEST PINS
  logic clk_core;
  logic clk_adc;
  logic clk_ring;
  logic scan_clk;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_ring_n;
  logic scan_mode;
  logic scan_en;
  logic [9:0] scan_in;
  wire [9:0] scan_out;

  // BAND INPUTS
  logic [7:0] adc_value [BANDS];

  // POOL LINKS
  wire [3:0] pool_valid;
  wire [3:0][3:0] pool_ctx;
  wire [3:0] pool_epoch;
  wire [3:0][7:0] pool_i;
  wire [3:0][7:0] pool_q;
  logic [3:0] pool_ready;

  // REGISTER RING
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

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
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ERRORS
  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.1f ns: %s", $realtime, text);
  endfunction

  // CLOCK GENERATORS
  // Start phases come from the seed, so that a run repeats in any simulator.
  longint core_cycle;
  real core_phase;
  real adc_phase;
  real ring_phase;

  initial begin
    clk_core = 1'b0;
    wait (run_started);
    #(core_phase);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_adc = 1'b0;
    wait (run_started);
    #(adc_phase);
    forever #(adc_period / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    clk_ring = 1'b0;
    wait (run_started);
    #(ring_phase);
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    scan_clk = 1'b0;
    wait (scan_clock_on);
    #(3.0);
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  realtime core_rise_time = 0.0;
  realtime core_rise_period = 0.0;

  always @(posedge clk_core) begin
    if (core_rise_time > 0.0) core_rise_period = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  // Scan inputs are don't-care in functional mode, and one run drives them at random
  bit scan_noise;

  always @(negedge clk_core) if (scan_noise) scan_in = 10'(rng.next());

  // BAND GENERATORS
  // Each band is driven at the falling edge and recorded at the rising edge,
  // counting sample 0 as the byte at the third edge after rst_adc_n rises.
  band_record band_now [BANDS];
  int band_generation;
  int band_style [BANDS];
  int adc_edges;
  longint adc_counter [BANDS];

  function automatic logic [7:0] band_sample(int band);
    logic [7:0] value;
    case (band_style[band])
      1: begin
        value[7:4] = rng.chance(50) ? 4'h7 : 4'h8;
        value[3:0] = rng.chance(50) ? 4'h7 : 4'h8;
      end
      2: value = 8'(adc_counter[band] * 8'd37 + longint'(band));
      default: value = 8'(rng.next());
    endcase
    adc_counter[band]++;
    return value;
  endfunction

  always @(negedge clk_adc) begin
    for (int b = 0; b < BANDS; b++) adc_value[b] = band_sample(b);
  end

  realtime adc_rise_time = 0.0;

  always @(posedge clk_adc) begin
    adc_rise_time = $realtime;
    if (!rst_adc_n) adc_edges = -1;
    else begin
      adc_edges++;
      if (adc_edges >= 2)
        for (int b = 0; b < BANDS; b++) begin
          band_now[b].samples.push_back(adc_value[b]);
          if (band_now[b].samples.size() % 4 == 0) band_now[b].word_time.push_back($realtime);
        end
    end
  end

  function automatic int words_now(int band);
    return band_now[band].words();
  endfunction

  // Writer words per ring cycle, for aiming positions
  function automatic real words_per_ring_cycle();
    return ring_period / (4.0 * adc_period);
  endfunction

  // REGISTER MODEL
  logic [31:0] route_model;
  logic [31:0] shadow_model [SLICES][CONTEXTS][5];
  logic [31:0] coef_lo_model [SLICES];
  logic [31:0] coef_hi_model [SLICES];
  bit serving_model [SLICES];
  coef_bank coef_model [SLICES][2];
  logic [3:0] status_value [SLICES][CONTEXTS];
  logic [3:0] status_mask [SLICES][CONTEXTS];
  bit may_overrun [SLICES][CONTEXTS];
  context_checker checkers [SLICES][CONTEXTS];

  function automatic void reset_core_model();
    route_model = BAND_ROUTE_RESET;
    for (int s = 0; s < SLICES; s++) begin
      coef_lo_model[s] = '0;
      coef_hi_model[s] = '0;
      serving_model[s] = 1'b0;
      // Coefficient content is taken as unknown after any reset of clk_core
      coef_model[s][0].forget();
      coef_model[s][1].forget();
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int r = 0; r < 5; r++) shadow_model[s][c][r] = '0;
        status_value[s][c] = '0;
        status_mask[s][c] = 4'hF;
        may_overrun[s][c] = 1'b0;
        checkers[s][c].clear(1'b0);
      end
    end
  endfunction

  function automatic int physical_band(int slice, int logical);
    return int'(route_model[8*slice + 2*logical +: 2]);
  endfunction

  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    int unit;
    int slice;
    logic [11:0] offset;
    unit = int'(address[15:12]);
    offset = address[11:0];
    if (unit == 0) begin
      if (offset == REG_BAND_ROUTE[11:0]) route_model = data;
      return;
    end
    if (unit > SLICES) return;
    slice = unit - 1;
    if (offset[11] == 1'b0) begin
      if (int'(offset[10:8]) < CONTEXTS && offset[7:0] <= 8'd4)
        shadow_model[slice][offset[10:8]][offset[7:0]] = data & SHADOW_MASK[offset[7:0]];
      return;
    end
    case (offset)
      COEF_LO: coef_lo_model[slice] = data;
      COEF_HI: coef_hi_model[slice] = data;
      COEF_WRITE: begin
        coef_model[slice][!serving_model[slice]].word[data[5:0]] = {coef_hi_model[slice], coef_lo_model[slice]};
        coef_model[slice][!serving_model[slice]].loaded[data[5:0]] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // Expected read value and the bits of it that are known
  function automatic void model_read(logic [15:0] address, output logic [31:0] value, output logic [31:0] mask);
    int unit;
    int slice;
    logic [11:0] offset;
    unit = int'(address[15:12]);
    offset = address[11:0];
    value = '0;
    mask = '1;
    if (unit == 0) begin
      case (offset)
        REG_ID[11:0]: value = ID_VALUE;
        REG_BAND_ROUTE[11:0]: value = route_model;
        REG_BAND_STATUS[11:0]: mask = '0;
        default: ;
      endcase
      return;
    end
    if (unit > SLICES) return;
    slice = unit - 1;
    if (offset[11] == 1'b0) begin
      if (int'(offset[10:8]) >= CONTEXTS) return;
      if (offset[7:0] <= 8'd4) value = shadow_model[slice][offset[10:8]][offset[7:0]];
      else if (offset[7:0] == CTX_COMMIT[7:0]) mask = '0;
      else if (offset[7:0] == CTX_STATUS[7:0]) begin
        value = {28'd0, status_value[slice][offset[10:8]]};
        mask = {28'hFFF_FFFF, status_mask[slice][offset[10:8]]};
      end
      return;
    end
    case (offset)
      COEF_LO: value = coef_lo_model[slice];
      COEF_HI: value = coef_hi_model[slice];
      COEF_WRITE: mask = '0;
      COEF_CTRL: value = {31'd0, serving_model[slice]};
      SLICE_INFO: value = CONTEXTS;
      default: ;
    endcase
  endfunction

  // POOL SINKS
  realtime core_reset_time = 0.0;
  realtime core_release_time = 0.0;
  realtime ring_reset_time = 0.0;
  realtime frame_start_time = 0.0;
  typedef enum int {READY_ON, READY_OFF, READY_RANDOM, READY_TOGGLE} ready_mode_t;
  ready_mode_t ready_mode [SLICES];
  int ready_percent [SLICES];
  longint moved [SLICES];
  bit held [SLICES];
  logic [20:0] held_value [SLICES];
  bit pool_checks_on;
  bit window_open;
  longint window_moved [SLICES];
  longint window_cycles;
  longint steady_from [SLICES];
  longint steady_until [SLICES];
  longint steady_missed [SLICES];
  realtime last_output_time [SLICES][CONTEXTS];

  function automatic logic next_ready(int slice);
    case (ready_mode[slice])
      READY_OFF: return 1'b0;
      READY_RANDOM: return rng.chance(ready_percent[slice]);
      READY_TOGGLE: return ~pool_ready[slice];
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk_core) begin
    logic [20:0] offered;
    int index;
    for (int s = 0; s < SLICES; s++) begin
      offered = {pool_ctx[s], pool_epoch[s], pool_i[s], pool_q[s]};
      pool_ready[s] = next_ready(s);
      if (pool_checks_on) begin
        if (!rst_core_n) begin
          if ($realtime - core_reset_time > 0.5 && pool_valid[s] !== 1'b0)
            fail($sformatf("pool%0d_valid is not 0 while rst_core_n is low", s));
          held[s] = 1'b0;
        end else begin
          if ($isunknown(pool_valid[s])) fail($sformatf("pool%0d_valid is unknown", s));
          if (held[s] && (pool_valid[s] !== 1'b1 || offered !== held_value[s]))
            fail($sformatf("pool%0d offer changed or withdrawn before it moved", s));
          if (pool_valid[s] === 1'b1 && pool_ready[s]) begin
            index = int'(pool_ctx[s]);
            if ($isunknown(offered))
              fail($sformatf("pool%0d offers unknown bits: ctx %h epoch %h i %h q %h", s, pool_ctx[s], pool_epoch[s],
                             pool_i[s], pool_q[s]));
            else if (index >= CONTEXTS) fail($sformatf("pool%0d_ctx %0d is not a context", s, index));
            else begin
              last_output_time[s][index] = $realtime;
              if (!checkers[s][index].take(offered[16:0], moved[s], coef_model[s][0], coef_model[s][1]))
                if (checkers[s][index].message != "") begin
                  fail(checkers[s][index].message);
                  checkers[s][index].message = "";
                end
            end
            moved[s]++;
            if (window_open) window_moved[s]++;
          end else if (core_cycle >= steady_from[s] && core_cycle < steady_until[s]) begin
            steady_missed[s]++;
          end
          held[s] = (pool_valid[s] === 1'b1) && !pool_ready[s];
          held_value[s] = offered;
        end
      end
    end
    if (window_open) window_cycles++;
  end

  // REGISTER RING HOST
  // One process drives the ring input at the falling edge of clk_ring and checks
  // the output there, one cycle behind, against what it sent.
  logic [8:0] ring_queue [$];
  logic [7:0] sent_data;
  logic sent_frame;
  int sent_index;
  bit sent_ours;
  bit sent_early;
  bit early_passed;
  bit early_dropped;
  int ring_quiet;
  logic [7:0] reply [5];
  int reply_count;
  bit ring_checks_on;
  longint answer_moved [SLICES];
  event ring_byte7;
  int frames_started = 0;
  int drive_index;
  bit drive_ours;
  bit drive_early;

  always @(negedge clk_ring) begin
    logic [8:0] item;
    bit response;

    // output check
    if (ring_checks_on) begin
      if (!rst_ring_n) begin
        if ($realtime - ring_reset_time > 0.5 && (ring_out_data !== 8'h00 || ring_out_frame !== 1'b0))
          fail("ring output is not 0 while rst_ring_n is low");
      end else begin
        response = sent_frame && sent_ours && sent_index >= 14 && sent_index <= 18;
        if (ring_quiet <= 3 && ring_out_data === 8'h00 && ring_out_frame === 1'b0) begin
          // the node may still be held by its reset synchronizer
        end else if (sent_frame && sent_early && !early_passed && ring_out_data === 8'h00 && ring_out_frame === 1'b0) begin
          // a frame that began within three cycles of the release can meet the reset, and is then dropped whole
          early_dropped = 1'b1;
        end else if (sent_frame && sent_early && early_dropped) begin
          fail($sformatf("ring output %0b/%02h, the rest of a frame that the node dropped after its reset (byte %0d)",
                         ring_out_frame, ring_out_data, sent_index));
        end else if (response) begin
          if (ring_out_frame !== 1'b1) fail("ring frame bit dropped in the answer bytes");
          reply[sent_index - 14] = ring_out_data;
          reply_count++;
          if (sent_index == 14)
            for (int s = 0; s < SLICES; s++) answer_moved[s] = moved[s];
        end else if ({ring_out_frame, ring_out_data} !== {sent_frame, sent_data}) begin
          fail($sformatf("ring output %0b/%02h, expected %0b/%02h passed through (byte %0d)", ring_out_frame,
                         ring_out_data, sent_frame, sent_data, sent_index));
        end
      end
    end
    if (ring_checks_on && rst_ring_n && sent_frame && sent_early && ring_quiet > 3 && ring_out_frame === 1'b1) early_passed = 1'b1;
    if (!rst_ring_n) ring_quiet = 0;
    else if (ring_quiet < 100) ring_quiet++;

    // drive
    if (!rst_ring_n) begin
      ring_queue.delete();
      item = 9'h000;
    end else if (ring_queue.size() > 0) item = ring_queue.pop_front();
    else item = {1'b0, 8'(rng.next())};
    if (item[8]) begin
      if (!ring_in_frame) begin
        drive_index = 0;
        drive_ours = (item[7:0] == NODE_ADDRESS);
        drive_early = (ring_quiet <= 3);
        early_passed = 1'b0;
        early_dropped = 1'b0;
        reply_count = 0;
        frames_started++;
        frame_start_time = $realtime;
      end else drive_index++;
    end
    ring_in_frame = item[8];
    ring_in_data = item[7:0];
    sent_frame = item[8];
    sent_data = item[7:0];
    sent_index = drive_index;
    sent_ours = drive_ours;
    sent_early = drive_early;
    if (item[8] && drive_index == 7) ->ring_byte7;
  end

  // Send one frame and wait until its last byte has left the node
  task automatic ring_send(input logic [7:0] bytes [$], input int gap);
    wait (ring_queue.size() == 0);
    foreach (bytes[k]) ring_queue.push_back({1'b1, bytes[k]});
    for (int k = 0; k < gap; k++) ring_queue.push_back({1'b0, 8'(rng.next())});
    wait (ring_queue.size() == 0);
    @(negedge clk_ring);
    @(negedge clk_ring);
  endtask

  // One process makes every access, so that its code exists once. The status of an
  // access is the byte that left in place of byte 14, so it is 0 when the node left
  // that byte alone or the frame ended before it.
  typedef enum int {OP_ACCESS, OP_WRITE, OP_READ, OP_CHECK, OP_STATUS} ring_op_t;
  ring_op_t request_op;
  logic [7:0] request_command;
  logic [15:0] request_address;
  logic [31:0] request_data;
  int request_length;
  int requests_made = 0;
  int requests_served = 0;
  logic [7:0] served_status;
  logic [31:0] served_value;

  initial begin
    logic [7:0] bytes [$];
    forever begin
      wait (requests_made != requests_served);
      bytes = {NODE_ADDRESS, request_command, request_address[15:8], request_address[7:0], request_data[31:24],
               request_data[23:16], request_data[15:8], request_data[7:0]};
      for (int k = 8; k < 14; k++) bytes.push_back(8'(rng.next()));
      bytes.push_back(8'h00);
      for (int k = 15; k < 19; k++) bytes.push_back(8'(rng.next()));
      while (bytes.size() > request_length) void'(bytes.pop_back());
      while (bytes.size() < request_length) bytes.push_back(8'(rng.next()));
      reply_count = 0;
      ring_send(bytes, rng.range(1, 2));
      served_status = 8'h00;
      served_value = '0;
      if (reply_count >= 1) served_status = reply[0];
      if (reply_count >= 5) served_value = {reply[1], reply[2], reply[3], reply[4]};
      if (reply_count >= 5 && !(served_status == STATUS_DONE && request_command == COMMAND_READ))
        if ({reply[1], reply[2], reply[3], reply[4]} !== {bytes[15], bytes[16], bytes[17], bytes[18]})
          fail($sformatf("ring bytes 15 to 18 changed without a completed read (status %02h)", served_status));
      judge_access();
      requests_served = requests_made;
    end
  end

  // What the model makes of a finished access
  function automatic void judge_access();
    logic [31:0] expected;
    logic [31:0] mask;
    if (request_op == OP_ACCESS) return;
    if (served_status != STATUS_DONE) begin
      fail($sformatf("%s %04h answered %02h", (request_op == OP_WRITE) ? "write" : "read", request_address,
                     served_status));
      return;
    end
    case (request_op)
      OP_WRITE: model_write(request_address, request_data);
      OP_CHECK: begin
        model_read(request_address, expected, mask);
        if ((served_value & mask) !== (expected & mask))
          fail($sformatf("read %04h gave %08h, expected %08h (mask %08h)", request_address, served_value, expected,
                         mask));
      end
      OP_STATUS: judge_status(int'(request_address[15:12]) - 1, int'(request_address[10:8]), served_value);
      default: ;
    endcase
  endfunction

  task automatic ring_request(input ring_op_t op, input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] data, input int length, output logic [7:0] status,
                              output logic [31:0] value);
    request_op = op;
    request_command = command;
    request_address = address;
    request_data = data;
    request_length = length;
    requests_made++;
    wait (requests_served == requests_made);
    status = served_status;
    value = served_value;
  endtask

  task automatic ring_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                             input int length, output logic [7:0] status, output logic [31:0] value);
    ring_request(OP_ACCESS, command, address, data, length, status, value);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] value;
    ring_request(OP_WRITE, COMMAND_WRITE, address, data, FRAME_BYTES, status, value);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_request(OP_READ, COMMAND_READ, address, rng.next(), FRAME_BYTES, status, value);
  endtask

  task automatic reg_check(input logic [15:0] address);
    logic [7:0] status;
    logic [31:0] value;
    ring_request(OP_CHECK, COMMAND_READ, address, rng.next(), FRAME_BYTES, status, value);
  endtask

  task automatic set_shadow(input int slice, input int index, input logic [11:0] offset, input logic [31:0] data);
    if (shadow_model[slice][index][offset] !== (data & SHADOW_MASK[offset]))
      reg_write(context_address(slice, index, offset), data);
  endtask

  // CONTEXT STATUS
  // Read CTX_STATUS, compare the bits the model knows, and close the stream of
  // a context that reports it has stopped.
  task automatic check_status(input int slice, input int index);
    logic [7:0] status;
    logic [31:0] value;
    ring_request(OP_STATUS, COMMAND_READ, context_address(slice, index, CTX_STATUS), rng.next(), FRAME_BYTES, status,
                 value);
  endtask

  function automatic void judge_status(input int slice, input int index, input logic [31:0] value);
    logic [3:0] mask;
    string name;
    stream_event item;
    name = $sformatf("slice %0d context %0d", slice, index);
    mask = status_mask[slice][index];
    if (value[31:4] != 0) fail($sformatf("%s status %08h has unused bits set", name, value));
    if ((value[3:0] & mask) !== (status_value[slice][index] & mask))
      fail($sformatf("%s status %01h, expected %01h (mask %01h)", name, value[3:0], status_value[slice][index], mask));
    if (may_overrun[slice][index] && value[1:0] == 2'b11) fail($sformatf("%s is running with overrun set", name));
    if (value[0] == 1'b0 && checkers[slice][index].may_emit()) begin
      item = checkers[slice][index].add_event(EVENT_STOP);
      item.armed = 1'b1;
      item.has_deadline = 1'b1;
      item.deadline = answer_moved[slice] + HELD_LIMIT;
      may_overrun[slice][index] = 1'b0;
      status_value[slice][index] = value[3:0];
      status_mask[slice][index] = 4'hF;
    end
    check_overrun_rule(slice, index, value[3:0]);
  endfunction

  // A context whose next output lies more than the read limit behind the writer
  // must have stopped with overrun.
  function automatic void check_overrun_rule(input int slice, input int index, input logic [3:0] value);
    longint word;
    band_record band;
    longint distance;
    longint slack;
    checkers[slice][index].settle(moved[slice]);
    if (!checkers[slice][index].next_word(word, band)) return;
    if (band != band_now[band.physical]) return;
    slack = HELD_LIMIT * ((longint'(shadow_model[slice][index][3]) >>> 26) + 1) + 4;
    distance = longint'(band.words()) - word - slack;
    if (distance > READ_LIMIT && value[0])
      fail($sformatf("slice %0d context %0d still running %0d words behind the writer", slice, index, distance));
  endfunction

  // COMMITS AND SWAPS
  // Events that may act from byte 7 of the next frame, armed by one process
  stream_event arming [$];
  bit arming_commit = 1'b0;
  bit arming_full;
  int arming_slice;
  int arming_index;

  always @(ring_byte7) begin
    if (arming_commit) arm_commit(arming[0], arming_slice, arming_index, arming_full);
    else foreach (arming[k]) arming[k].armed = 1'b1;
    arming.delete();
    arming_commit = 1'b0;
  end

  function automatic void arm_commit(input stream_event item, input int slice, input int index, input bit full);
    logic [31:0] control;
    logic [31:0] incr;
    logic [31:0] epoch;
    logic [12:0] position_int;
    int band;
    int state;
    int margin;
    longint absolute_word;
    bit too_large;
    bit down;

    control = shadow_model[slice][index][0];
    incr = shadow_model[slice][index][3];
    epoch = shadow_model[slice][index][4];
    position_int = shadow_model[slice][index][2][12:0];
    too_large = incr > INCR_LIMIT;
    if (full) begin
      band = physical_band(slice, int'(control[2:1]));
      state = place_position(band_now[band], position_int, absolute_word, margin);
      item.band = band_now[band];
      item.position = ((absolute_word * 4 + longint'(position_int[1:0])) <<< 24)
                    + longint'(shadow_model[slice][index][1][23:0]);
      item.incr = incr;
      item.epoch_length = (epoch[15:0] == 0) ? 65536 : int'(epoch[15:0]);
      down = !rst_adc_n || band_now[band].words() == 0;
      item.runs = control[0] && !too_large && !down && state != 2;
      if (control[0] && !too_large && !down && state != 1 && margin < 3)
        fail($sformatf("bench placed slice %0d context %0d within %0d words of a range edge", slice, index, margin));
      status_mask[slice][index] = 4'hF;
      if (too_large) status_value[slice][index] = STATUS_TOO_LARGE;
      else if (!control[0]) status_value[slice][index] = 4'h0;
      else if (down) status_value[slice][index] = STATUS_BAND_RESET;
      else if (state == 2) status_value[slice][index] = STATUS_OVERRUN;
      else begin
        status_value[slice][index] = STATUS_RUNNING;
        if (may_overrun[slice][index]) status_mask[slice][index] = 4'hC;
      end
    end else begin
      item.incr = incr;
      item.rate_stops = too_large;
      if (too_large) begin
        if (status_mask[slice][index][0] && status_value[slice][index][0])
          status_value[slice][index] = (status_value[slice][index] & 4'h6) | STATUS_TOO_LARGE;
        else status_mask[slice][index][3] = 1'b0;
      end
    end
    item.armed = 1'b1;
  endfunction

  task automatic commit(input int slice, input int index, input logic [1:0] bits);
    stream_event item;
    logic [7:0] status;
    logic [31:0] value;
    if (bits == 2'b00) begin
      reg_write(context_address(slice, index, CTX_COMMIT), 32'h0);
      return;
    end
    item = checkers[slice][index].add_event(bits[0] ? EVENT_FULL : EVENT_RATE);
    arming.push_back(item);
    arming_commit = 1'b1;
    arming_full = bits[0];
    arming_slice = slice;
    arming_index = index;
    ring_access(COMMAND_WRITE, context_address(slice, index, CTX_COMMIT), {30'd0, bits}, FRAME_BYTES, status, value);
    if (status != STATUS_DONE) fail($sformatf("commit of slice %0d context %0d answered %02h", slice, index, status));
    item.has_deadline = 1'b1;
    item.deadline = answer_moved[slice] + HELD_LIMIT;
  endtask

  task automatic swap_banks(input int slice);
    stream_event items [CONTEXTS];
    logic [31:0] value;
    bit old_bank;
    old_bank = serving_model[slice];
    for (int c = 0; c < CONTEXTS; c++) begin
      items[c] = checkers[slice][c].add_event(EVENT_SWAP);
      arming.push_back(items[c]);
    end
    reg_write(slice_address(slice, COEF_CTRL), 32'h0000_0002);
    for (int tries = 0; tries < 4; tries++) begin
      reg_read(slice_address(slice, COEF_CTRL), value);
      if (value[1] == 1'b0) break;
    end
    if (value !== {31'd0, ~old_bank})
      fail($sformatf("slice %0d COEF_CTRL %08h after a swap from bank %0d", slice, value, old_bank));
    for (int c = 0; c < CONTEXTS; c++) begin
      items[c].has_deadline = 1'b1;
      items[c].deadline = answer_moved[slice] + HELD_LIMIT;
      checkers[slice][c].quiet_apply();
    end
    serving_model[slice] = ~old_bank;
  endtask

  // COEFFICIENTS
  function automatic logic [63:0] make_coefficients();
    logic [63:0] word;
    int style;
    style = rng.range(0, 99);
    for (int t = 0; t < 8; t++) begin
      if (style < 60) word[8*t +: 8] = 8'(rng.range(-48, 48));
      else if (style < 85) word[8*t +: 8] = 8'(rng.next());
      else word[8*t +: 8] = rng.chance(50) ? 8'h7F : 8'h80;
    end
    return word;
  endfunction

  task automatic load_branch(input int slice, input int branch, input logic [63:0] word);
    logic [31:0] values [3];
    logic [11:0] offsets [3];
    values = '{word[31:0], word[63:32], 32'(branch)};
    offsets = '{COEF_LO, COEF_HI, COEF_WRITE};
    for (int k = 0; k < 3; k++)
      if (k == 2 || values[k] !== (k == 0 ? coef_lo_model[slice] : coef_hi_model[slice]))
        reg_write(slice_address(slice, offsets[k]), values[k]);
  endtask

  // Load every step-th branch of the loading bank
  task automatic load_branches(input int slice, input int step);
    for (int b = 0; b < BRANCHES; b += step) load_branch(slice, b, make_coefficients());
  endtask

  task automatic prepare_slice(input int slice, input int step);
    load_branches(slice, step);
    swap_banks(slice);
  endtask

  // Random increment of about step samples, on the branch grid given by branch_step
  function automatic logic [31:0] make_incr(real low, real high, int branch_step);
    longint value;
    longint grid;
    grid = longint'(branch_step) <<< 18;
    value = longint'((low + (high - low) * real'(rng.range(0, 10000)) / 10000.0) * 16777216.0);
    value = (value / grid) * grid;
    return 32'(value);
  endfunction

  function automatic logic [23:0] make_fraction(int branch_step);
    return 24'((rng.range(0, BRANCHES - 1) / branch_step) * branch_step) << 18;
  endfunction

  // STREAMS
  // Write only the position, for contexts whose other shadows are already set
  task automatic restart_commit(input int slice, input int index, input int distance, input logic [1:0] bits);
    int band;
    int word;
    band = physical_band(slice, int'(shadow_model[slice][index][0][2:1]));
    word = words_now(band) + int'(29.0 * words_per_ring_cycle()) - distance;
    reg_write(context_address(slice, index, CTX_POS_INT), {19'd0, 11'(word), 2'(rng.range(0, 3))});
    commit(slice, index, bits);
  endtask

  task automatic restart_context(input int slice, input int index, input int distance);
    restart_commit(slice, index, distance, 2'b01);
  endtask

  // Full commit with the first word on a given phase of four and a given sample in it
  task automatic restart_phased(input int slice, input int index, input int distance, input int phase,
                                input int sample);
    int band;
    int word;
    band = physical_band(slice, int'(shadow_model[slice][index][0][2:1]));
    word = words_now(band) + int'(29.0 * words_per_ring_cycle()) - distance;
    word = word - ((word - phase) & 3);
    reg_write(context_address(slice, index, CTX_POS_INT), {19'd0, 11'(word), 2'(sample)});
    commit(slice, index, 2'b01);
  endtask

  // Outputs owed by a context once its band has written all but a few words
  task automatic check_owed(input int slice, input int index, input int spare_words);
    longint owed;
    band_record band;
    longint word;
    checkers[slice][index].settle(moved[slice]);
    if (checkers[slice][index].failed || checkers[slice][index].hyps.size() == 0) return;
    band = checkers[slice][index].hyps[0].band;
    if (band == null) return;
    owed = checkers[slice][index].owed(band.words() - spare_words);
    if (owed > 0)
      fail($sformatf("slice %0d context %0d owes %0d outputs (next sample %0d, %0d words written, %0d received)",
                     slice, index, owed, checkers[slice][index].hyps[0].position >>> 24, band.words(),
                     checkers[slice][index].received));
  endtask

  // Wait until every listed context has caught up with its band, then check it
  task automatic settle_streams(input int slice, input int count, input int limit);
    longint owed;
    band_record band;
    for (int waited = 0; waited < limit; waited += 100) begin
      owed = 0;
      for (int c = 0; c < count; c++) begin
        checkers[slice][c].settle(moved[slice]);
        if (checkers[slice][c].failed || checkers[slice][c].hyps.size() == 0) continue;
        band = checkers[slice][c].hyps[0].band;
        if (band != null) owed += checkers[slice][c].owed(band.words() - 6);
      end
      if (owed == 0) break;
      wait_core(100);
    end
    for (int c = 0; c < count; c++) check_owed(slice, c, 6);
  endtask

  task automatic expect_progress(input int slice, input int index, input int cycles, input int least);
    longint start_count;
    start_count = checkers[slice][index].received;
    wait_core(cycles);
    if (checkers[slice][index].received - start_count < least)
      fail($sformatf("slice %0d context %0d gave %0d outputs in %0d cycles, expected at least %0d", slice, index,
                     checkers[slice][index].received - start_count, cycles, least));
  endtask

  // WAITING
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_words(input int band, input int words);
    while (words_now(band) < words) @(posedge clk_adc);
  endtask

  task automatic drain();
    for (int s = 0; s < SLICES; s++) ready_mode[s] = READY_ON;
    wait_core(60);
  endtask

  task automatic measure_window(input int cycles);
    for (int s = 0; s < SLICES; s++) window_moved[s] = 0;
    window_cycles = 0;
    @(posedge clk_core);
    window_open = 1'b1;
    wait_core(cycles);
    window_open = 1'b0;
  endtask

  // Require a transfer on a slice in every cycle of the next span
  task automatic expect_steady(input int slice, input int start, input int cycles);
    steady_missed[slice] = 0;
    steady_from[slice] = core_cycle + start;
    steady_until[slice] = core_cycle + start + cycles;
  endtask

  task automatic finish_steady(input int slice, input string what);
    wait (core_cycle > steady_until[slice] + 1);
    if (steady_missed[slice] != 0)
      fail($sformatf("%s: slice %0d missed %0d of %0d cycles", what, slice, steady_missed[slice],
                     steady_until[slice] - steady_from[slice]));
    else note($sformatf("%s: slice %0d moved a sample in each of %0d cycles", what, slice,
                        steady_until[slice] - steady_from[slice]));
    steady_until[slice] = -1;
  endtask

  // RESETS
  localparam real CORE_RESET_NS = 240.0;
  localparam real ADC_RESET_NS = 100.0;
  localparam real RING_RESET_NS = 240.0;

  // Assertions and releases land a third of a cycle after a falling edge of the
  // reset's own clock, away from the edges that its synchronizers sample.
  task automatic pulse_core_reset(input real length);
    core_reset_time = $realtime;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // The release keeps 1 ns from a rising edge of clk_adc, so that sample 0 is not a race
  task automatic pulse_adc_reset(input real length);
    rst_adc_n = 1'b0;
    #(length);
    if ($realtime - adc_rise_time < 1.0 || adc_rise_time + adc_period - $realtime < 1.0) #(2.0);
    rst_adc_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length);
    ring_reset_time = $realtime;
    rst_ring_n = 1'b0;
    #(length);
    rst_ring_n = 1'b1;
  endtask

  always @(negedge rst_core_n) reset_core_model();

  always @(negedge rst_adc_n) begin
    band_generation++;
    for (int b = 0; b < BANDS; b++) band_now[b] = new(b, band_generation);
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CONTEXTS; c++) begin
        if (checkers[s][c].may_emit()) begin
          stream_event item;
          item = checkers[s][c].add_event(EVENT_STOP);
          item.armed = 1'b1;
          item.has_deadline = 1'b1;
          // the stop crosses a reset synchronizer into clk_core
          item.deadline = moved[s] + HELD_LIMIT + 4;
        end
        if (status_mask[s][c][0] && status_value[s][c][0]) begin
          status_value[s][c] = STATUS_BAND_RESET;
          status_mask[s][c] = 4'hF;
        end else begin
          status_mask[s][c] = status_mask[s][c] & 4'h9;
          status_value[s][c][0] = 1'b0;
          status_mask[s][c][0] = 1'b1;
        end
        may_overrun[s][c] = 1'b0;
      end
  end

  task automatic power_up(input bit minimum);
    real core_length;
    real adc_length;
    real ring_length;
    core_length = minimum ? CORE_RESET_NS : 300.0 + real'(rng.range(0, 200));
    adc_length = minimum ? ADC_RESET_NS : 150.0 + real'(rng.range(0, 200));
    ring_length = minimum ? RING_RESET_NS : 300.0 + real'(rng.range(0, 200));
    fork
      pulse_core_reset(core_length);
      pulse_adc_reset(adc_length);
      pulse_ring_reset(ring_length);
    join
    repeat (4) @(negedge clk_ring);
  endtask

  // BAND STATUS
  task automatic check_band_status(input logic [11:0] expected, input logic [11:0] mask);
    logic [31:0] value;
    reg_read({4'h0, REG_BAND_STATUS[11:0]}, value);
    if (value[31:12] != 0 || (value[11:0] & mask) !== (expected & mask))
      fail($sformatf("BAND_STATUS %08h, expected %03h under mask %03h", value, expected, mask));
  endtask

  // TESTS
  bit pulse_done;
  int frame_mark;
  // Fill the shadows of a context other than its position
  task automatic shape_context(input int slice, input int index, input int logical, input logic [31:0] incr,
                               input logic [23:0] fraction, input int epoch_length);
    logic [31:0] values [5];
    values = '{{29'd0, 2'(logical), 1'b1}, {8'd0, fraction}, 32'h0, incr, 32'(epoch_length)};
    for (int r = 0; r < 5; r++) if (r != 2) set_shadow(slice, index, 12'(r), values[r]);
  endtask

  task automatic check_statuses(input int slice, input int count);
    for (int c = 0; c < count; c++) check_status(slice, c);
  endtask

  // SHARES
  // Each context is due the smaller of half an equal share and the outputs that its
  // writer made readable in the window. A context at its writer may end the window
  // WRITER_LAG_WORDS behind, and one sample is allowed for the window's edges.
  localparam int WRITER_LAG_WORDS = 6;  // a context at its writer may trail it by this much

  task automatic check_due_counts(input longint start_count [SLICES][CONTEXTS], input int start_words [SLICES],
                                  input int logical [SLICES]);
    longint half_share;
    longint readable;
    longint due;
    longint given;
    longint spare;
    string closest;
    half_share = window_cycles / (2 * context_count);
    closest = "";
    spare = window_cycles;
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < context_count; c++) begin
        readable = (longint'(words_now(physical_band(s, logical[s])) - start_words[s] - WRITER_LAG_WORDS) * 4 <<< 24)
                 / longint'(shadow_model[s][c][3]);
        due = ((readable < half_share) ? readable : half_share) - 1;
        given = checkers[s][c].received - start_count[s][c];
        if (given < due)
          fail($sformatf("slice %0d context %0d gave %0d of %0d samples in the measured window, %0d due", s, c,
                         given, window_cycles, due));
        if (given - due < spare) begin
          spare = given - due;
          closest = $sformatf("slice %0d context %0d gave %0d samples, %0d due", s, c, given, due);
        end
      end
    note($sformatf("closest to its due count in the window: %s", closest));
  endtask

  // WORKLOAD
  // Every slice reads its own band through a rotated route, with contexts at
  // steps of 2 to 4 samples placed 700 words behind a filled ring.
  task automatic test_workload();
    logic [31:0] route;
    longint least;
    longint start_count [SLICES][CONTEXTS];
    int start_words [SLICES];
    scan_clock_on = 1'b1;
    power_up(1'b0);
    reg_check(REG_ID);
    reg_check(slice_address(0, SLICE_INFO));

    route = '0;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 4; k++) route[8*s + 2*k +: 2] = 2'((k + s) % 4);
    reg_write(REG_BAND_ROUTE, route);
    reg_check(REG_BAND_ROUTE);

    for (int s = 0; s < SLICES; s++) prepare_slice(s, 16);
    for (int c = 0; c < context_count; c++)
      for (int s = 0; s < SLICES; s++)
        shape_context(s, c, 0, make_incr(2.0, 4.0, 16), (c == 1) ? make_fraction(16) : 24'd0,
                      (c == 0) ? rng.range(1, 400) : 0);

    for (int b = 0; b < BANDS; b++) wait_words(b, 1030);
    check_band_status(12'h0FF, 12'h0FF);
    reg_write(REG_BAND_STATUS, 32'h0000_0F00);
    check_band_status(12'h0FF, 12'hFFF);

    for (int c = 0; c < context_count; c++)
      for (int s = 0; s < SLICES; s++) restart_context(s, c, 700);
    wait_core(300);

    for (int s = 0; s < SLICES; s++) begin
      start_words[s] = words_now(physical_band(s, 0));
      for (int c = 0; c < context_count; c++) start_count[s][c] = checkers[s][c].received;
    end
    measure_window(2000);
    least = window_moved[0];
    for (int s = 1; s < SLICES; s++) if (window_moved[s] < least) least = window_moved[s];
    for (int s = 0; s < SLICES; s++)
      note($sformatf("slice %0d moved %0d samples in %0d cycles", s, window_moved[s], window_cycles));
    $display("FIGURE slice_samples_per_kcycle %0d", (least * 1000) / window_cycles);
    if (least != window_cycles) fail("a slice missed a cycle in the measured window");

    check_due_counts(start_count, start_words, '{0, 0, 0, 0});

    for (int s = 0; s < SLICES; s++) check_status(s, context_count - 1);
    drain();
  endtask

  // SINGLE STREAMS, POINTER RANGES AND RING FRAMES
  task automatic test_single();
    logic [31:0] value;
    power_up(1'b0);
    reg_check(REG_ID);
    frame_tests();
    register_sweep();
    for (int s = 0; s < 3; s++) prepare_slice(s, 16);

    // one stream per slice, each alone on its band
    shape_context(0, 0, 0, 32'h0400_0000, 24'd0, 0);
    shape_context(1, 0, 1, 32'h0200_0000, 24'h40_0000, 7);
    shape_context(2, 0, 2, 32'h03C0_0000, 24'h80_0000, 0);
    wait_words(0, 620);
    restart_context(0, 0, 600);
    expect_steady(0, 40, 300);
    restart_context(1, 0, 300);
    expect_steady(1, 40, 300);
    restart_context(2, 0, 500);
    expect_steady(2, 40, 300);
    finish_steady(0, "step 4.0 stream");
    finish_steady(1, "step 2.0 stream");
    finish_steady(2, "step 3.75 stream");

    // a step-20 stream that reaches the writer, one placed ahead of it, one with
    // too large an increment and one disabled
    shape_context(1, 1, 1, INCR_LIMIT, 24'd0, 3);
    restart_context(1, 1, 40);
    shape_context(2, 1, 2, 32'h0580_0000, 24'hC0_0000, 0);
    restart_context(2, 1, -3);
    shape_context(0, 3, 0, 32'h0200_0000, 24'd0, 0);
    restart_context(0, 3, -9);
    set_shadow(0, 1, CTX_CTRL, 32'h1);
    set_shadow(0, 1, CTX_INCR, INCR_LIMIT + 1);
    commit(0, 1, 2'b01);
    set_shadow(0, 2, CTX_CTRL, 32'h0);
    set_shadow(0, 2, CTX_INCR, 32'h0100_0000);
    commit(0, 2, 2'b01);

    // Whole-word steps of 16 and 12 samples from sample 0 of a word, so that
    // every output skips words, and a rate commit past 20.0 that stops a stream
    prepare_slice(3, 16);
    shape_context(3, 2, 3, 32'h1000_0000, 24'd0, 0);
    shape_context(3, 5, 3, 32'h0C00_0000, 24'd0, 2);
    shape_context(3, 4, 3, 32'h0300_0000, 24'd0, 0);
    shape_context(0, 4, 0, 32'h0C00_0000, 24'd0, 0);
    restart_phased(3, 2, 50, 0, 0);
    restart_phased(3, 5, 30, 1, 0);
    restart_phased(0, 4, 40, 2, 0);
    restart_context(3, 4, 100);
    wait_core(200);
    set_shadow(3, 4, CTX_INCR, INCR_LIMIT + 32'h0000_0100);
    commit(3, 4, 2'b10);

    // a full commit with too large an increment stops a running stream, and a
    // stream placed 9 words ahead overruns at once
    set_shadow(2, 0, CTX_INCR, INCR_LIMIT + 32'h0000_0001);
    commit(2, 0, 2'b01);
    shape_context(1, 4, 1, 32'h0200_0000, 24'd0, 0);
    restart_context(1, 4, -9);
    wait_core(1500);

    check_owed(0, 0, 6);
    check_owed(1, 0, 6);
    check_owed(1, 1, 6);
    check_owed(2, 1, 6);
    check_statuses(0, 4);
    check_statuses(1, 2);
    check_statuses(2, 2);
    check_owed(3, 2, 6);
    check_owed(3, 5, 6);
    check_owed(0, 4, 6);
    check_statuses(3, CONTEXTS);
    check_status(0, 4);
    check_status(1, 4);

    // A shadow band change without a commit leaves the step-20 stream on its band.
    // Full commits made later restart its epoch count wherever it stood.
    restart_context(1, 4, 40);
    set_shadow(1, 1, CTX_CTRL, 32'h0000_0005);
    set_shadow(1, 1, CTX_EPOCH, 32'd50);
    wait_core(800);
    check_owed(1, 1, 6);
    restart_context(1, 1, 40);
    wait_core(600);
    set_shadow(1, 1, CTX_EPOCH, 32'd7);
    restart_context(1, 1, 40);
    wait_core(600);
    check_owed(1, 1, 6);
    check_owed(1, 4, 6);
    check_statuses(1, CONTEXTS);
    reg_read(context_address(1, 1, CTX_STATUS), value);
    drain();
  endtask

  // Frames that are foreign, short, long or carry an unknown command
  task automatic frame_tests();
    logic [7:0] bytes [$];
    logic [7:0] status;
    logic [31:0] value;
    logic [31:0] data;
    logic [15:0] unmapped [$];

    // other nodes' frames pass unchanged, also when long or holding 0x52
    bytes = {8'h53, COMMAND_WRITE, 8'h00, 8'h01};
    for (int k = 4; k < 19; k++) bytes.push_back(8'(rng.next()));
    ring_send(bytes, 1);
    bytes = {8'h11, NODE_ADDRESS, NODE_ADDRESS, COMMAND_READ};
    for (int k = 4; k < 30; k++) bytes.push_back((k % 3 == 0) ? NODE_ADDRESS : 8'(rng.next()));
    ring_send(bytes, 3);
    bytes = {8'h00};
    ring_send(bytes, 1);

    // unknown commands answer 0x03 and change nothing
    for (int k = 0; k < 4; k++) begin
      logic [7:0] command;
      command = (k == 0) ? 8'h00 : (k == 1) ? 8'h03 : (k == 2) ? 8'h81 : 8'hFF;
      ring_access(command, REG_BAND_ROUTE, 32'h1B1B_1B1B, FRAME_BYTES, status, value);
      if (status != STATUS_UNKNOWN) fail($sformatf("command %02h answered %02h, expected 03", command, status));
    end
    reg_check(REG_BAND_ROUTE);

    // a frame ending before byte 8 starts nothing
    ring_access(COMMAND_WRITE, REG_BAND_ROUTE, 32'h4E4E_4E4E, 8, status, value);
    reg_check(REG_BAND_ROUTE);

    // frames ending between byte 8 and byte 18 still start their access
    data = rng.next();
    ring_access(COMMAND_WRITE, context_address(3, 5, CTX_INCR), data, 9, status, value);
    model_write(context_address(3, 5, CTX_INCR), data);
    data = rng.next();
    ring_access(COMMAND_WRITE, context_address(3, 5, CTX_POS_FRAC), data, 15, status, value);
    if (status != 8'h00 && status != STATUS_DONE) fail($sformatf("15-byte write answered %02h", status));
    model_write(context_address(3, 5, CTX_POS_FRAC), data);
    data = rng.next();
    ring_access(COMMAND_WRITE, context_address(3, 5, CTX_EPOCH), data, 17, status, value);
    model_write(context_address(3, 5, CTX_EPOCH), data);
    ring_access(COMMAND_READ, REG_ID, 32'(rng.next()), 12, status, value);
    reg_check(context_address(3, 5, CTX_INCR));
    reg_check(context_address(3, 5, CTX_POS_FRAC));
    reg_check(context_address(3, 5, CTX_EPOCH));

    // bytes after byte 18 pass unchanged
    ring_access(COMMAND_READ, REG_ID, 32'(rng.next()), 26, status, value);
    if (status != STATUS_DONE || value != ID_VALUE) fail($sformatf("long read of ID gave %02h %08h", status, value));

    // unmapped addresses read 0 and ignore writes, read-only registers ignore writes
    unmapped = {16'h0003, 16'h0FFF, 16'h0100, 16'h1007, 16'h10FF, 16'h1800, 16'h1900, 16'h2A04,
                16'h3B01, 16'h4C00, 16'h5000, 16'hF001, 16'h1A10, 16'h47FF};
    foreach (unmapped[k]) reg_write(unmapped[k], 32'hFFFF_FFFF);
    foreach (unmapped[k]) reg_check(unmapped[k]);
    reg_write(REG_ID, 32'h0);
    reg_write(slice_address(2, SLICE_INFO), 32'h0);
    reg_write(context_address(2, 6, CTX_STATUS), 32'hF);
    reg_check(REG_ID);
    reg_check(slice_address(2, SLICE_INFO));
    reg_check(context_address(2, 6, CTX_STATUS));
    reg_check(context_address(0, 0, CTX_CTRL));
    reg_check(context_address(0, 0, CTX_INCR));
    reg_read(context_address(1, 3, CTX_COMMIT), value);
    reg_read(slice_address(1, COEF_WRITE), value);
  endtask

  // Random values through every shadow and staging register of slices 2 and 3
  task automatic register_sweep();
    logic [15:0] written [$];
    logic [15:0] address;
    logic [31:0] route;
    for (int k = 0; k < 20; k++) begin
      case (rng.range(0, 5))
        0: address = slice_address(2 + rng.range(0, 1), COEF_LO);
        1: address = slice_address(2 + rng.range(0, 1), COEF_HI);
        default: address = context_address(2 + rng.range(0, 1), rng.range(0, CONTEXTS - 1), 12'(rng.range(0, 4)));
      endcase
      reg_write(address, rng.next());
      written.push_back(address);
    end
    foreach (written[k]) reg_check(written[k]);
    route = rng.next();
    reg_write(REG_BAND_ROUTE, route);
    reg_check(REG_BAND_ROUTE);
    reg_write(REG_BAND_ROUTE, BAND_ROUTE_RESET);
    for (int s = 2; s < SLICES; s++)
      for (int c = 0; c < CONTEXTS; c++)
        for (int r = 0; r < 5; r++) reg_write(context_address(s, c, 12'(r)), 32'h0);
  endtask

  // CONTENTION
  // All four slices read L1/E1. Slice 0 carries six streams far behind the
  // writer, the others the rest of the band's planned capacity less far behind.
  // A stream near step 4 reads every word, so it needs the writer's word rate.
  localparam real PLANNED_WORDS_PER_CYCLE = 1.75;

  function automatic real stream_words_per_cycle();
    return core_period / (4.0 * adc_period);
  endfunction

  // Streams within the planned capacity: 20 at 8.5106 ns, 22 at 7.5 ns. Context 5
  // of slice 2 and one more are kept for the later phases.
  function automatic int streams_within_capacity();
    int streams;
    streams = int'($floor(PLANNED_WORDS_PER_CYCLE / stream_words_per_cycle()));
    if (streams > SLICES * CONTEXTS - 2) streams = SLICES * CONTEXTS - 2;
    return streams;
  endfunction

  function automatic longint stream_sample(int slice, int index);
    checkers[slice][index].settle(moved[slice]);
    if (checkers[slice][index].hyps.size() == 0) return 0;
    return checkers[slice][index].hyps[0].position >>> 24;
  endfunction

  task automatic test_contention();
    int load [SLICES];
    int overruns;
    longint start_sample [SLICES][CONTEXTS];
    longint start_written;
    longint written;
    longint advanced;
    longint delivered;
    longint lightest;
    int streams;
    int others;
    logic [15:0] load_code;
    streams = streams_within_capacity();
    others = streams - CONTEXTS;
    load[0] = CONTEXTS;
    for (int s = 1; s < SLICES; s++) load[s] = others / (SLICES - 1) + ((s <= others % (SLICES - 1)) ? 1 : 0);
    if ($value$plusargs("load=%h", load_code))
      for (int s = 0; s < SLICES; s++) load[s] = int'(load_code[4*(3-s) +: 4]);
    power_up(1'b0);
    for (int s = 0; s < SLICES; s++) prepare_slice(s, 16);
    for (int c = 0; c < CONTEXTS; c++)
      for (int s = 0; s < SLICES; s++) shape_context(s, c, 0, make_incr(3.8, 4.0, 16), 24'd0, 0);
    wait_words(0, 1100);

    for (int c = 0; c < CONTEXTS; c++)
      for (int s = 1; s < SLICES; s++) if (c < load[s]) restart_context(s, c, 400);
    for (int c = 0; c < CONTEXTS; c++) restart_context(0, c, 960);
    wait_core(200);

    // The streams within capacity together get the words they need, each of
    // slice 0 keeps 90% of the pace of the writer or of the other slices' streams,
    // whichever is less, and none overruns.
    start_written = longint'(words_now(0)) * 4;
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < load[s]; c++) start_sample[s][c] = stream_sample(s, c);
    wait_core(3000);
    written = longint'(words_now(0)) * 4 - start_written;
    delivered = 0;
    lightest = 0;
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < load[s]; c++) begin
        advanced = stream_sample(s, c) - start_sample[s][c];
        delivered += advanced;
        if (s > 0) lightest += advanced;
      end
    streams = load[0] + load[1] + load[2] + load[3];
    note($sformatf("streams on L1/E1 advanced %0.2f words a cycle in all, %0.2f needed for real time",
                   real'(delivered) / 4.0 / 3000.0, real'(written) * real'(streams) / 4.0 / 3000.0));
    if (delivered * 100 < written * streams * 97)
      fail($sformatf("%0d streams within the band's capacity advanced %0.1f%% of the writer on average", streams,
                     100.0 * real'(delivered) / real'(written * streams)));
    for (int s = 1; s < SLICES; s++)
      for (int c = 0; c < load[s]; c++) begin
        advanced = stream_sample(s, c) - start_sample[s][c];
        if (advanced * 10 < written * 9)
          fail($sformatf("slice %0d context %0d advanced %0d samples while the writer wrote %0d", s, c, advanced,
                         written));
      end
    lightest = lightest / (streams - load[0]);
    if (lightest > written) lightest = written;
    for (int c = 0; c < load[0]; c++) begin
      advanced = stream_sample(0, c) - start_sample[0][c];
      if (advanced * 10 < lightest * 9)
        fail($sformatf("slice 0 context %0d advanced %0d samples, the writer %0d and the other slices' streams more",
                       c, advanced, written));
    end
    for (int c = 0; c < load[0]; c++) check_status(0, c);
    for (int s = 1; s < SLICES; s++) check_status(s, 0);

    // Every free context but slice 2's last takes the band past its planned capacity
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CONTEXTS; c++) begin
        may_overrun[s][c] = 1'b1;
        status_mask[s][c] = 4'hC;
      end
    for (int s = SLICES - 1; s > 0; s--)
      for (int c = load[s]; c < CONTEXTS; c++)
        if (s != 2 || c != CONTEXTS - 1) begin
          restart_context(s, c, 960);
          streams++;
        end
    note($sformatf("%0d streams on L1/E1 need %0.2f words a cycle for real time", streams,
                   real'(streams) * stream_words_per_cycle()));
    wait_core(2500);

    // Every pool stalls, so the streams fall behind and the furthest overrun.
    // One more stream starts in a stalled slice just inside the read limit.
    for (int s = 0; s < SLICES; s++) ready_mode[s] = READY_OFF;
    wait_core(100);
    restart_context(2, 5, 995);
    wait_core(600);
    for (int s = 0; s < SLICES; s++) ready_mode[s] = READY_ON;
    wait_core(100);
    overruns = 0;
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CONTEXTS; c++) begin
        check_status(s, c);
        if (status_value[s][c] == STATUS_OVERRUN && status_mask[s][c] == 4'hF) overruns++;
      end
    note($sformatf("%0d streams stopped with overrun", overruns));
    if (status_value[2][5] != STATUS_OVERRUN) fail("the stream started in a stalled slice did not overrun");

    // the same band, then L2, with heads held at one bank
    for (int s = 1; s < SLICES; s++)
      for (int c = 2; c < CONTEXTS; c++)
        if (status_value[s][c][0] || status_mask[s][c][0] == 1'b0) begin
          set_shadow(s, c, CTX_CTRL, 32'h0);
          commit(s, c, 2'b01);
        end
    lean_on_banks(0, "L1/E1");
    lean_on_banks(1, "L2");
    drain();
  endtask

  // Streams of step 16 whose first tap is not sample 0 of a word read three words
  // of every four, two of them on the bank of the first word. Slice 0 carries six
  // streams that lean on bank 0 and slices 1 to 3 two each that lean on bank 1, so
  // heads wait at bank 1 with words for bank 0 behind them. While slice 0's head
  // waits at either bank, the alternate rule gives it bank 0 unless another slice
  // takes that bank, so slice 0 misses a word only in a cycle in which bank 0 serves
  // another slice. Those slices read one bank-0 word per output.
  task automatic lean_on_banks(input int logical, input string name);
    int count [SLICES];
    longint start_count [SLICES][CONTEXTS];
    longint outputs [SLICES];
    longint others;
    count = '{6, 2, 2, 2};
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < count[s]; c++) shape_context(s, c, logical, 32'h1000_0000, 24'd0, 0);
    for (int c = 0; c < CONTEXTS; c++)
      for (int s = 0; s < SLICES; s++)
        if (c < count[s]) restart_phased(s, c, 960 - 8 * c, (s == 0) ? 0 : 1, 1 + c % 3);
    wait_core(300);

    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < count[s]; c++) start_count[s][c] = checkers[s][c].received;
    wait_core(3000);
    others = 0;
    for (int s = 0; s < SLICES; s++) begin
      outputs[s] = 0;
      for (int c = 0; c < count[s]; c++) outputs[s] += checkers[s][c].received - start_count[s][c];
      if (s > 0) others += outputs[s];
    end
    note($sformatf("%s streams leaning on one bank read %0.2f words a cycle, slice 0 %0d words, bank 0 %0d words", name,
                   3.0 * real'(outputs[0] + others) / 3000.0, 3 * outputs[0], 2 * outputs[0] + others));
    if (3 * outputs[0] + others < 3000)
      fail($sformatf("%s: slice 0 read %0d words in 3000 cycles while bank 0 served the other slices %0d times", name,
                     3 * outputs[0], others));
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < count[s]; c++) check_status(s, c);
  endtask

  // CLK_ADC RESET
  task automatic test_adc_reset();
    logic [31:0] value;
    power_up(1'b0);
    for (int s = 0; s < SLICES; s++) prepare_slice(s, 16);
    for (int s = 0; s < SLICES; s++) begin
      shape_context(s, 0, s, make_incr(1.5, 4.0, 16), make_fraction(16), rng.range(0, 20));
      shape_context(s, 1, (s + 1) % 4, make_incr(6.0, 20.0, 16), 24'd0, 0);
    end
    wait_words(0, 220);
    for (int s = 0; s < SLICES; s++) begin
      restart_context(s, 0, 150);
      restart_context(s, 1, 60);
    end
    for (int s = 0; s < SLICES; s++) begin
      shape_context(s, 4, (s + 2) % 4, make_incr(2.0, 4.0, 16), make_fraction(16), 0);
      restart_context(s, 4, 100);
    end
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 70;
    ready_mode[1] = READY_TOGGLE;
    ready_mode[3] = READY_RANDOM;
    ready_percent[3] = 40;
    wait_core(800);

    // reset alone, at its minimum length, in mid-traffic
    shape_context(0, 2, 0, 32'h0200_0000, 24'd0, 0);
    pulse_adc_reset(ADC_RESET_NS);

    // a restart 100 words behind a writer that has not filled its ring is an overrun
    wait_core(100);
    restart_context(0, 2, 100);
    wait_core(300);
    check_status(0, 2);
    for (int s = 0; s < SLICES; s++) begin
      check_statuses(s, 2);
      check_status(s, 4);
    end
    check_band_status(12'hF0F, 12'hFFF);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(16'h0003, 32'hFFFF_FFFF);
    reg_write(16'h0FFF, 32'hFFFF_FFFF);
    check_band_status(12'hF0F, 12'hFFF);
    reg_write(REG_BAND_STATUS, 32'h0000_0F00);
    check_band_status(12'h00F, 12'hFFF);

    // the first words after the reset, from sample 0, one stream ahead of the writer
    reg_write(context_address(1, 0, CTX_POS_INT), 32'h0);
    commit(1, 0, 2'b01);
    restart_context(2, 0, -3);
    restart_context(3, 0, 20);
    restart_context(0, 1, 30);
    for (int s = 0; s < SLICES; s++) ready_mode[s] = READY_ON;
    wait_core(1500);
    check_owed(1, 0, 6);
    check_owed(2, 0, 6);
    check_owed(3, 0, 6);
    check_owed(0, 1, 6);
    check_status(1, 0);
    check_status(2, 0);

    // A second, long reset while the streams wait at the writer. A commit made
    // while the band is down stops at once.
    shape_context(3, 1, 3, 32'h0200_0000, 24'd0, 0);
    pulse_done = 1'b0;
    fork
      begin
        pulse_adc_reset(3000.0 + real'(rng.range(0, 300)));
        pulse_done = 1'b1;
      end
    join_none
    wait_core(20);
    restart_context(3, 1, 10);
    wait (pulse_done);
    check_status(3, 1);
    wait_core(300);
    check_status(1, 0);
    check_status(3, 0);
    check_status(0, 1);
    reg_write(context_address(1, 0, CTX_POS_INT), 32'h0);
    commit(1, 0, 2'b01);
    wait_core(600);
    check_owed(1, 0, 6);
    check_status(1, 0);

    for (int cycles = -2; cycles <= 2; cycles++) rate_commit_at_band_loss(cycles);
    drain();
  endtask

  // RATE COMMIT AS THE BAND GOES DOWN
  // A write and a clk_adc reset each reach a context through a two-flop synchronizer
  // and three registers. A rate commit whose byte 8 arrives in the core cycle in which
  // rst_adc_n falls therefore lands in the first cycle that shows the band down. The
  // commit acts first there, so the increment alone stops the context. Byte 8 and the
  // reset are kept 0.5 ns from every core edge, so that the cycle is not a race.
  task automatic rate_commit_at_band_loss(input int cycles);
    realtime byte8_time;
    realtime reset_time;
    longint byte8_cycle;
    longint reset_cycle;
    real phase;
    int apart;

    wait_words(1, 40);
    shape_context(1, 5, 1, make_incr(2.0, 4.0, 16), 24'd0, 0);
    restart_context(1, 5, 20);
    wait_core(100);
    set_shadow(1, 5, CTX_INCR, INCR_LIMIT + 32'(rng.range(1, 4096)));

    // a frame whose byte 8 falls at least 1.5 ns inside a core cycle
    do begin
      @(negedge clk_ring);
      byte8_time = $realtime + 9.5 * ring_period;
      phase = byte8_time - core_rise_time;
      phase = phase - core_rise_period * real'(longint'($floor(phase / core_rise_period)));
    end while (phase < 1.5 || phase > core_rise_period - 1.5);
    #(1.0);
    reset_time = byte8_time - phase + core_rise_period * (real'(cycles) + 0.5);

    pulse_done = 1'b0;
    fork
      begin
        #(byte8_time - $realtime);
        byte8_cycle = core_cycle;
        if ($realtime - core_rise_time < 0.5 || core_rise_time + core_rise_period - $realtime < 0.5)
          byte8_cycle = -1;
      end
      begin
        #(reset_time - $realtime);
        reset_cycle = core_cycle;
        if ($realtime - core_rise_time < 0.5 || core_rise_time + core_rise_period - $realtime < 0.5)
          reset_cycle = -1;
        pulse_adc_reset(ADC_RESET_NS);
        pulse_done = 1'b1;
      end
    join_none
    commit(1, 5, 2'b10);
    wait (pulse_done);
    wait_core(200);

    if (byte8_cycle < 0 || reset_cycle < 0 || frame_start_time + 8.5 * ring_period - byte8_time > 0.01
        || byte8_time - frame_start_time - 8.5 * ring_period > 0.01) begin
      fail($sformatf("bench missed its aim for a rate commit %0d cycles from a clk_adc reset", cycles));
      return;
    end
    apart = int'(reset_cycle - byte8_cycle);
    status_value[1][5] = (apart >= 0) ? STATUS_TOO_LARGE : STATUS_BAND_RESET;
    status_mask[1][5] = (apart >= 0) ? 4'hF : 4'h7;
    note($sformatf("rate commit with rst_adc_n falling %0d core cycles after byte 8", apart));
    check_status(1, 5);
  endtask

  // CLK_RING RESET ACROSS A TRANSFER
  // The reset is asserted at every core cycle from byte 5 to byte 20 of a write.
  // A write lands once or not at all, and a completed one is never replayed.
  task automatic test_ring_reset();
    logic [7:0] status;
    logic [31:0] value;
    logic [31:0] incr_old;
    logic [31:0] incr_new;
    logic [31:0] route;
    bit old_bank;
    int steps;
    real offset;

    power_up(1'b0);
    prepare_slice(0, 16);
    shape_context(0, 0, 0, INCR_LIMIT, 24'd0, 5);
    wait_words(0, 60);
    restart_context(0, 0, 30);
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 80;

    steps = int'(15.0 * ring_period / core_period) + 1;
    for (int step = 0; step < steps; step++) begin
      offset = 5.0 * ring_period + real'(step) * core_period;
      old_bank = serving_model[1];
      incr_old = shadow_model[2][1][3];
      incr_new = rng.next();
      pulse_done = 1'b0;
      frame_mark = frames_started;
      fork
        begin
          wait (frames_started != frame_mark);
          #(offset);
          pulse_ring_reset(RING_RESET_NS);
          pulse_done = 1'b1;
        end
      join_none
      if (step % 2 == 0)
        ring_access(COMMAND_WRITE, slice_address(1, COEF_CTRL), 32'h2, FRAME_BYTES, status, value);
      else
        ring_access(COMMAND_WRITE, context_address(2, 1, CTX_INCR), incr_new, FRAME_BYTES, status, value);
      wait (pulse_done);
      repeat (5) @(negedge clk_ring);
      if (status != 8'h00 && status != STATUS_DONE)
        fail($sformatf("write cut by rst_ring_n at %0.1f ns answered %02h", offset, status));
      if (step % 2 == 0) begin
        reg_read(slice_address(1, COEF_CTRL), value);
        if (value[31:1] != 0) fail($sformatf("COEF_CTRL %08h after a ring reset", value));
        if (status == STATUS_DONE && value[0] == old_bank)
          fail($sformatf("swap answered 01 but COEF_CTRL did not change (reset at %0.1f ns)", offset));
        serving_model[1] = value[0];
      end else begin
        reg_read(context_address(2, 1, CTX_INCR), value);
        if (value != incr_old && value != incr_new)
          fail($sformatf("CTX_INCR %08h after a ring reset, neither old %08h nor new %08h", value, incr_old, incr_new));
        if (status == STATUS_DONE && value != incr_new)
          fail($sformatf("write answered 01 but CTX_INCR kept %08h (reset at %0.1f ns)", value, offset));
        shadow_model[2][1][3] = value;
      end
    end

    // a completed swap is not replayed by a later reset of the ring alone
    for (int k = 0; k < 3; k++) begin
      swap_banks(1);
      pulse_ring_reset(RING_RESET_NS + real'(rng.range(0, 100)));
      repeat (5) @(negedge clk_ring);
      reg_check(slice_address(1, COEF_CTRL));
    end

    // an access in the first ring cycle after the reset ends
    pulse_ring_reset(RING_RESET_NS);
    route = {8'h1B, 8'h4E, 8'hE4, route_model[7:0]};
    ring_access(COMMAND_WRITE, REG_BAND_ROUTE, route, FRAME_BYTES, status, value);
    reg_read(REG_BAND_ROUTE, value);
    if (status == STATUS_DONE && value != route) fail("first write after ring reset answered 01 but did not land");
    if (status != STATUS_DONE && value != route_model)
      fail($sformatf("write answered %02h but BAND_ROUTE changed", status));
    route_model = value;
    reg_check(REG_BAND_ROUTE);

    // the core domain ran on untouched
    check_owed(0, 0, 6);
    check_status(0, 0);
    reg_check(context_address(0, 0, CTX_INCR));
    reg_check(context_address(0, 0, CTX_EPOCH));
    reg_check(context_address(2, 1, CTX_CTRL));
    drain();
  endtask

  // CLK_CORE RESET ACROSS A TRANSFER
  task automatic test_core_reset();
    logic [7:0] status;
    logic [31:0] value;
    logic [31:0] incr_new;
    real offset;
    realtime reset_time;
    realtime byte8_time;
    logic [31:0] expected;
    string situation;
    real sweep [$];
    real lead;
    real lost_last;
    real done_first;
    logic [15:0] address;

    power_up(1'b0);
    prepare_slice(0, 16);
    shape_context(0, 0, 0, make_incr(2.0, 4.0, 16), make_fraction(16), 9);
    wait_words(0, 260);
    restart_context(0, 0, 200);
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 60;
    wait_core(300);

    // reset alone in mid-traffic
    pulse_core_reset(CORE_RESET_NS + real'(rng.range(0, 100)));
    repeat (5) @(negedge clk_ring);
    reg_check(REG_BAND_ROUTE);
    reg_check(context_address(0, 0, CTX_CTRL));
    reg_check(context_address(0, 0, CTX_POS_FRAC));
    reg_check(context_address(0, 0, CTX_INCR));
    reg_check(context_address(0, 0, CTX_EPOCH));
    reg_check(slice_address(0, COEF_CTRL));
    reg_check(slice_address(0, COEF_LO));
    check_status(0, 0);
    check_band_status(12'h000, 12'hF00);

    // an access made while the core is held in reset answers 02 and changes nothing
    pulse_done = 1'b0;
    fork
      begin
        pulse_core_reset(2500.0);
        pulse_done = 1'b1;
      end
    join_none
    #(200.0);
    ring_access(COMMAND_WRITE, REG_BAND_ROUTE, 32'h1B1B_1B1B, FRAME_BYTES, status, value);
    if (status != STATUS_LOST) fail($sformatf("write during rst_core_n answered %02h", status));
    wait (pulse_done);
    repeat (5) @(negedge clk_ring);
    reg_check(REG_BAND_ROUTE);

    // The reset is aimed at every core cycle of the transfer, from byte 8 to the
    // answer and past it, and at every core cycle around the end of the four ring
    // cycles after its release. Between those it steps by three. Where the reset
    // comes before the frame, the frame still starts on a ring cycle, so those
    // points land a whole ring cycle apart.
    sweep.delete();
    for (real r = -480.0; r <= 280.0; ) begin
      sweep.push_back(r);
      if ((r >= -40.0) || (r >= -440.0 && r <= -360.0)) r += core_period;
      else r += 3.0 * core_period;
    end
    foreach (sweep[step]) begin
      incr_new = rng.next();
      pulse_done = 1'b0;
      frame_mark = frames_started;
      if (sweep[step] >= -8.5 * ring_period) begin
        fork
          begin
            wait (frames_started != frame_mark);
            #(8.5 * ring_period + sweep[step]);
            reset_time = $realtime;
            pulse_core_reset(CORE_RESET_NS);
            pulse_done = 1'b1;
          end
        join_none
      end else begin
        @(negedge clk_ring);
        #(ring_period / 4.0);
        fork
          begin
            reset_time = $realtime;
            pulse_core_reset(CORE_RESET_NS);
            pulse_done = 1'b1;
          end
        join_none
        if (-sweep[step] - 8.6 * ring_period > 0.0) #(-sweep[step] - 8.6 * ring_period);
      end
      if (step % 2 == 0)
        ring_access(COMMAND_WRITE, slice_address(1, COEF_CTRL), 32'h2, FRAME_BYTES, status, value);
      else
        ring_access(COMMAND_WRITE, context_address(2, 1, CTX_INCR), incr_new, FRAME_BYTES, status, value);
      byte8_time = frame_start_time + 8.5 * ring_period;
      wait (pulse_done);
      repeat (6) @(negedge clk_ring);
      if (step % 2 == 0) reg_read(slice_address(1, COEF_CTRL), value);
      else reg_read(context_address(2, 1, CTX_INCR), value);
      expected = (step % 2 == 0) ? 32'h1 : incr_new;
      situation = $sformatf("reset %0.1f ns from byte 8, released %0.1f ns before it", reset_time - byte8_time,
                            byte8_time - core_release_time);
      if (byte8_time <= reset_time) begin
        if (value != 0) fail($sformatf("register %08h after a reset that followed the access (%s)", value, situation));
      end else if (byte8_time <= core_release_time) begin
        if (status != STATUS_LOST || value != 0)
          fail($sformatf("access during rst_core_n answered %02h and left %08h, expected 02 and 0 (%s)", status, value,
                         situation));
      end else if (byte8_time <= core_release_time + 4.0 * ring_period) begin
        if (!(status == STATUS_DONE && value == expected) && !(status == STATUS_LOST && value == 0))
          fail($sformatf("access just after rst_core_n answered %02h and left %08h (%s)", status, value, situation));
      end else begin
        if (status != STATUS_DONE || value != expected)
          fail($sformatf("access after rst_core_n answered %02h and left %08h, expected 01 and %08h (%s)", status,
                         value, expected, situation));
      end
      if (step % 2 == 0) serving_model[1] = value[0];
      else shadow_model[2][1][3] = value;
    end

    // READS ACROSS THE RELEASE
    // Byte 8 of a read of ID or SLICE_INFO arrives from two core cycles before the
    // release of a minimum reset to 23 after it, one core cycle apart. A read that
    // answers 02 must pass bytes 15 to 18 unchanged, which the ring host checks.
    lost_last = -1.0e6;
    done_first = 1.0e6;
    for (int step = 0; step < 26; step++) begin
      lead = real'(step - 2) * core_period;
      address = (step % 5 == 4) ? REG_ID : slice_address(step % 5, SLICE_INFO);
      expected = (address == REG_ID) ? ID_VALUE : CONTEXTS;
      pulse_done = 1'b0;
      @(negedge clk_ring);
      #(ring_period / 4.0);

      // the frame starts 2.75 ring cycles from here, so byte 8 arrives after 11.25
      fork
        begin
          #(11.25 * ring_period - lead - CORE_RESET_NS);
          pulse_core_reset(CORE_RESET_NS);
          pulse_done = 1'b1;
        end
      join_none
      #(2.0 * ring_period);
      ring_access(COMMAND_READ, address, rng.next(), FRAME_BYTES, status, value);
      byte8_time = frame_start_time + 8.5 * ring_period;
      wait (pulse_done);

      lead = byte8_time - core_release_time;
      situation = $sformatf("read %04h with byte 8 %0.1f ns after the release of rst_core_n", address, lead);
      if (lead <= 0.0) begin
        if (status != STATUS_LOST) fail($sformatf("%s answered %02h, expected 02", situation, status));
      end else if (lead <= 4.0 * ring_period) begin
        if (!(status == STATUS_DONE && value == expected) && status != STATUS_LOST)
          fail($sformatf("%s answered %02h with %08h, expected 02, or 01 with %08h", situation, status, value,
                         expected));
      end else if (status != STATUS_DONE || value != expected) begin
        fail($sformatf("%s answered %02h with %08h, expected 01 with %08h", situation, status, value, expected));
      end
      if (status == STATUS_LOST && lead > lost_last) lost_last = lead;
      if (status == STATUS_DONE && lead < done_first) done_first = lead;
    end
    note($sformatf("reads after the release answered 02 up to %0.1f ns and 01 from %0.1f ns", lost_last,
                   done_first));
    reg_check(REG_BAND_ROUTE);
    reg_check(slice_address(1, COEF_CTRL));

    // the writer ran on through every core reset
    prepare_slice(0, 16);
    shape_context(0, 0, 1, make_incr(2.0, 4.0, 16), make_fraction(16), 0);
    ready_mode[0] = READY_ON;
    restart_context(0, 0, 300);
    settle_streams(0, 1, 2000);
    check_status(0, 0);
    drain();
  endtask

  // COEFFICIENTS AND REPROGRAMMING
  task automatic test_coef();
    logic [31:0] incr;
    band_style[1] = 1;
    power_up(1'b0);
    load_branches(0, 1);
    swap_banks(0);
    reg_check(slice_address(0, COEF_LO));
    reg_check(slice_address(0, COEF_HI));

    // every branch is loaded, so any fraction will do
    incr = make_incr(1.9, 2.1, 1) | 32'(rng.range(0, 262143));
    shape_context(0, 0, 0, incr, 24'(rng.next()), 5);
    shape_context(0, 1, 1, make_incr(3.0, 4.0, 1) | 32'(rng.range(0, 262143)), 24'(rng.next()), 0);
    wait_words(0, 920);
    restart_context(0, 0, 900);
    restart_context(0, 1, 400);
    wait_core(100);

    // shadow writes without a commit leave the running stream alone
    set_shadow(0, 0, CTX_POS_INT, rng.next());
    set_shadow(0, 0, CTX_EPOCH, 32'd2);
    set_shadow(0, 0, CTX_INCR, incr + 32'h0000_1234);

    // a rate commit keeps position, count and epoch length
    commit(0, 0, 2'b10);
    expect_progress(0, 0, 150, 40);
    check_status(0, 0);

    // a full commit of a stream issuing every cycle, with bit 0 winning over bit 1
    set_shadow(0, 0, CTX_POS_FRAC, rng.next());
    restart_commit(0, 0, 700, 2'b11);
    expect_progress(0, 0, 150, 40);

    // a rate commit past 20 samples stops the stream, a full commit restarts it
    set_shadow(0, 0, CTX_INCR, INCR_LIMIT + 32'h100);
    commit(0, 0, 2'b10);
    wait_core(50);
    check_status(0, 0);
    set_shadow(0, 0, CTX_INCR, make_incr(3.9, 4.0, 1) | 32'(rng.range(0, 262143)));
    restart_context(0, 0, 600);

    // a commit write with neither bit does nothing
    set_shadow(0, 0, CTX_POS_INT, rng.next());
    commit(0, 0, 2'b00);
    expect_progress(0, 0, 100, 20);

    // a full commit with enable 0 stops a stream, and a rate commit does not restart it
    set_shadow(0, 1, CTX_CTRL, 32'h2);
    commit(0, 1, 2'b01);
    check_status(0, 1);
    set_shadow(0, 1, CTX_CTRL, 32'h3);
    set_shadow(0, 1, CTX_INCR, 32'h0300_0000);
    commit(0, 1, 2'b10);
    wait_core(100);
    check_status(0, 1);
    check_status(0, 0);

    // onto the quarter-sample grid, then load and swap banks under running streams
    set_shadow(0, 0, CTX_INCR, make_incr(2.0, 4.0, 16));
    set_shadow(0, 0, CTX_POS_FRAC, {8'd0, make_fraction(16)});
    restart_context(0, 0, 500);
    shape_context(0, 2, 2, make_incr(1.0, 3.0, 16), make_fraction(16), 4);
    restart_context(0, 2, 300);
    for (int b = 0; b < BRANCHES; b += 16) load_branch(0, b, make_coefficients());
    swap_banks(0);
    wait_core(100);
    for (int b = 0; b < BRANCHES; b += 16) load_branch(0, b, make_coefficients());
    swap_banks(0);
    wait_core(200);
    reg_check(slice_address(0, COEF_CTRL));
    check_status(0, 0);
    check_status(0, 2);

    // Streams that stand still until the writer leaves them 1009 words behind. Those
    // in context 2 of slices 2 and 3 start on word phases 1 and 2, so that a pointer
    // bit 1 taken wrongly moves their edge by two words.
    for (int s = 1; s < SLICES; s++) prepare_slice(s, 16);
    shape_context(1, 0, 0, 32'h0, 24'd0, 0);
    shape_context(2, 2, 0, 32'h0, 24'd0, 0);
    shape_context(3, 2, 0, 32'h0, 24'd0, 0);
    restart_context(1, 0, 980);
    restart_phased(2, 2, 980, 1, 0);
    restart_phased(3, 2, 980, 2, 0);
    wait_core(700);
    status_value[1][0] = STATUS_OVERRUN;
    status_value[2][2] = STATUS_OVERRUN;
    status_value[3][2] = STATUS_OVERRUN;
    check_status(1, 0);
    check_status(2, 2);
    check_status(3, 2);
    check_overrun_edge(1, 0);
    check_overrun_edge(2, 2);
    check_overrun_edge(3, 2);
    drain();
  endtask

  // The last output of a still stream must leave after the word that puts it 1009
  // words behind is written, and no later than three clk_adc cycles and 21 core
  // cycles after it (252 ns at 8.5106 ns), which cover the writer's publish, the
  // pointer synchronizer, the pick and the ten samples a slice may hold.
  localparam real STOP_ADC_CYCLES = 3.0;
  localparam real STOP_CORE_CYCLES = 21.0;

  task automatic check_overrun_edge(input int slice, input int index);
    band_record band;
    longint word;
    realtime limit_time;
    realtime moved_time;
    real latest;
    checkers[slice][index].settle(moved[slice]);
    if (checkers[slice][index].hyps.size() == 0) return;
    band = checkers[slice][index].hyps[0].band;
    word = checkers[slice][index].hyps[0].position >>> 26;
    if (band == null || word + READ_LIMIT >= band.word_time.size()) begin
      fail($sformatf("slice %0d context %0d: the writer has not yet passed the read limit", slice, index));
      return;
    end
    limit_time = band.word_time[word + READ_LIMIT];
    // the sink records a transfer half a cycle before the edge that makes it
    moved_time = last_output_time[slice][index] + core_period / 2.0;
    latest = STOP_ADC_CYCLES * adc_period + STOP_CORE_CYCLES * core_period;
    if (moved_time < limit_time - core_period || moved_time > limit_time + latest)
      fail($sformatf("slice %0d context %0d gave its last output %0.1f ns past the read limit, %0.1f allowed",
                     slice, index, moved_time - limit_time, latest));
    else note($sformatf("slice %0d context %0d stopped %0.1f ns after the writer passed the read limit", slice, index,
                        moved_time - limit_time));
  endtask

  // MINIMUM RESETS FROM A RANDOM START
  task automatic start_reset_streams();
    prepare_slice(2, 16);
    shape_context(2, 0, 0, make_incr(2.5, 3.5, 16), make_fraction(16), 6);
    shape_context(2, 1, 3, make_incr(10.0, 14.0, 16), 24'd0, 0);
    wait_words(3, 80);
    restart_context(2, 0, 60);
    restart_context(2, 1, 30);
  endtask

  task automatic test_resets();
    int order [3];
    int pick;
    int other;
    power_up(1'b1);
    reg_check(REG_ID);
    reg_check(REG_BAND_ROUTE);
    for (int c = 0; c < CONTEXTS; c++)
      for (int r = 0; r < 5; r++) reg_check(context_address(2, c, 12'(r)));
    reg_check(slice_address(2, COEF_LO));
    reg_check(slice_address(2, COEF_HI));
    reg_check(slice_address(2, COEF_CTRL));
    check_statuses(2, CONTEXTS);
    wait_words(0, 8);
    check_band_status(12'h00F, 12'h0FF);
    start_reset_streams();
    wait_core(400);

    order = '{0, 1, 2};
    for (int k = 2; k > 0; k--) begin
      pick = rng.range(0, k);
      other = order[k];
      order[k] = order[pick];
      order[pick] = other;
    end
    for (int k = 0; k < 3; k++) begin
      wait_core(rng.range(50, 300));
      case (order[k])
        0: begin
          pulse_core_reset(CORE_RESET_NS);
          repeat (5) @(negedge clk_ring);
          reg_check(REG_BAND_ROUTE);
          reg_check(slice_address(2, COEF_CTRL));
          reg_check(context_address(2, 0, CTX_CTRL));
          check_status(2, 0);
          start_reset_streams();
        end
        1: begin
          pulse_adc_reset(ADC_RESET_NS);
          wait_core(200);
          check_status(2, 0);
          check_status(2, 1);
          start_reset_streams();
        end
        default: begin
          pulse_ring_reset(RING_RESET_NS);
          repeat (5) @(negedge clk_ring);
          reg_check(REG_ID);
          reg_check(context_address(2, 0, CTX_INCR));
          reg_check(context_address(2, 1, CTX_CTRL));
          check_status(2, 0);
        end
      endcase
      wait_core(400);
      check_owed(2, 0, 6);
      check_owed(2, 1, 6);
    end

    // all three together at their minimum lengths
    fork
      pulse_core_reset(CORE_RESET_NS);
      begin
        #(real'(rng.range(0, 40)));
        pulse_adc_reset(ADC_RESET_NS);
      end
      begin
        #(real'(rng.range(0, 40)));
        pulse_ring_reset(RING_RESET_NS);
      end
    join
    repeat (5) @(negedge clk_ring);
    reg_check(REG_BAND_ROUTE);
    check_status(2, 0);
    start_reset_streams();
    wait_core(500);
    check_owed(2, 0, 6);
    check_owed(2, 1, 6);
    check_status(2, 0);
    drain();
  endtask

  // RING WRAP
  // Streams run at real time from power-up until every writer has passed 2048
  // words, so that positions, pointers and ring addresses all wrap under them.
  task automatic test_lap();
    longint rotation_count [SLICES][CONTEXTS];
    int rotation_words [SLICES];
    power_up(1'b0);
    for (int s = 0; s < SLICES; s++) prepare_slice(s, 16);
    for (int s = 0; s < SLICES; s++) begin
      shape_context(s, 0, s, make_incr(3.5, 4.0, 16), make_fraction(16), rng.range(0, 50));
      shape_context(s, 1, s, make_incr(12.0, 20.0, 16), 24'd0, 0);
    end
    wait_words(3, 60);
    for (int s = 0; s < SLICES; s++) begin
      restart_context(s, 0, 40);
      restart_context(s, 1, 20);
      ready_mode[s] = READY_RANDOM;
      ready_percent[s] = 80;
    end
    wait_words(0, 1100);
    check_band_status(12'h0FF, 12'h0FF);
    for (int s = 0; s < SLICES; s++) settle_streams(s, 2, 1000);

    // a reset of clk_core alone leaves the bands filled
    pulse_core_reset(CORE_RESET_NS);
    repeat (6) @(negedge clk_ring);
    check_band_status(12'h0FF, 12'hFFF);
    for (int s = 0; s < 2; s++) begin
      prepare_slice(s, 16);
      shape_context(s, 0, s, make_incr(3.5, 4.0, 16), make_fraction(16), 0);
      shape_context(s, 1, s + 2, make_incr(5.0, 8.0, 16), make_fraction(16), 3);
      restart_context(s, 0, 60);
      restart_context(s, 1, 300);
    end

    // a stream whose taps cross sample 8191 to sample 0
    prepare_slice(2, 16);
    wait_words(2, 2080);
    shape_context(2, 0, 2, 32'h0100_0000, 24'd0, 0);
    reg_write(context_address(2, 0, CTX_POS_INT), 32'h0000_1FFD);
    commit(2, 0, 2'b01);
    wait_words(0, 2150);
    for (int s = 0; s < 3; s++) ready_mode[s] = READY_ON;
    for (int s = 0; s < 2; s++) settle_streams(s, 2, 1000);
    settle_streams(2, 1, 1000);
    for (int s = 0; s < 2; s++) check_statuses(s, 2);
    check_status(2, 0);

    // ROTATION
    // Every pool stalls while six contexts per slice are committed on the slice's own
    // band, 450 words behind at steps of 2 to 2.5, each slice in its own order. The
    // commits take about 45 us, so the first ends about 900 words behind. Once the
    // pools are ready, every context lags through the window, and the picker must
    // share the slice's outputs whichever index it would favour. Slice 3 has no
    // branches since the core reset.
    prepare_slice(3, 16);
    for (int c = 0; c < context_count; c++)
      for (int s = 0; s < SLICES; s++) shape_context(s, c, s, make_incr(2.0, 2.5, 16), 24'd0, 0);
    for (int s = 0; s < SLICES; s++) ready_mode[s] = READY_OFF;
    for (int k = 0; k < context_count; k++)
      for (int s = 0; s < SLICES; s++) restart_context(s, (k + 2 * s) % context_count, 450);
    for (int s = 0; s < SLICES; s++) ready_mode[s] = READY_ON;
    wait_core(300);
    for (int s = 0; s < SLICES; s++) begin
      rotation_words[s] = words_now(physical_band(s, s));
      for (int c = 0; c < context_count; c++) rotation_count[s][c] = checkers[s][c].received;
    end
    measure_window(2000);
    check_due_counts(rotation_count, rotation_words, '{0, 1, 2, 3});
    for (int s = 0; s < SLICES; s++) check_statuses(s, context_count);
    drain();
  endtask

  // POOL READY PATTERNS
  task automatic test_ready();
    band_style[2] = 2;
    scan_noise = 1'b1;
    power_up(1'b0);
    prepare_slice(0, 16);
    prepare_slice(1, 16);
    for (int c = 0; c < 4; c++) shape_context(0, c, c % 2, make_incr(2.0, 4.0, 16), make_fraction(16), c);
    for (int c = 0; c < 3; c++) shape_context(1, c, 2 + c % 2, make_incr(2.0, 4.0, 16), make_fraction(16), 0);
    wait_words(0, 300);
    for (int c = 0; c < 4; c++) restart_context(0, c, 150 + 30 * c);
    for (int c = 0; c < 3; c++) restart_context(1, c, 200 + 20 * c);

    ready_mode[0] = READY_TOGGLE;
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 50;
    wait_core(800);

    // a long stall, then every held sample and more leave back to back
    ready_mode[0] = READY_OFF;
    ready_percent[1] = 10;
    wait_core(300);
    @(negedge clk_core);
    ready_mode[0] = READY_ON;
    expect_steady(0, 0, 100);
    finish_steady(0, "after a 300-cycle stall");

    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 90;
    ready_mode[1] = READY_TOGGLE;
    wait_core(600);
    drain();
    settle_streams(0, 4, 5000);
    settle_streams(1, 3, 5000);
    check_statuses(0, 4);
    check_statuses(1, 3);
    scan_noise = 1'b0;
    scan_capture();
  endtask

  // SCAN MODE
  // With scan_mode at 1 every flop runs on scan_clk and the reset synchronizers are
  // bypassed. Samples held in each pool's FIFO must then move on scan_clk, and the
  // bands must run on with rst_adc_n high. The samples that move are not checked.
  task automatic scan_capture();
    // every pool holds samples of a stream that a band reset has stopped
    for (int s = 0; s < SLICES; s++) begin
      ready_mode[s] = READY_OFF;
      shape_context(s, 5, s, 32'h0400_0000, 24'd0, 0);
    end
    for (int s = 0; s < SLICES; s++) restart_context(s, 5, 60);
    wait_core(100);
    pulse_adc_reset(ADC_RESET_NS);
    wait_core(100);
    for (int s = 0; s < SLICES; s++)
      if (pool_valid[s] !== 1'b1) fail($sformatf("pool%0d holds no sample before scan mode", s));
    reg_write(REG_BAND_STATUS, 32'h0000_0F00);
    check_band_status(12'h00F, 12'hF0F);

    // scan mode with the resets high
    pool_checks_on = 1'b0;
    ring_checks_on = 1'b0;
    for (int s = 0; s < SLICES; s++) ready_mode[s] = READY_ON;
    scan_clock_on = 1'b1;
    @(negedge clk_core);
    scan_mode = 1'b1;
    repeat (30) @(posedge scan_clk);
    @(negedge scan_clk);
    for (int s = 0; s < SLICES; s++)
      if (pool_valid[s] !== 1'b0) fail($sformatf("pool%0d still offers a sample after 30 scan_clk cycles", s));
    scan_mode = 1'b0;
    repeat (3) @(negedge clk_ring);
    ring_checks_on = 1'b1;
    for (int s = 0; s < SLICES; s++) held[s] = 1'b0;
    pool_checks_on = 1'b1;
    check_band_status(12'h00F, 12'hF0F);
  endtask

  // MAIN
  initial begin
    errors = 0;
    core_cycle = 0;
    band_generation = 0;
    adc_edges = -1;
    scan_clock_on = 1'b0;
    scan_noise = 1'b0;
    pool_checks_on = 1'b0;
    ring_checks_on = 1'b0;
    window_open = 1'b0;
    window_cycles = 0;
    ring_quiet = 0;
    reply_count = 0;
    drive_index = 0;
    drive_ours = 1'b0;
    drive_early = 1'b0;
    early_passed = 1'b0;
    early_dropped = 1'b0;
    sent_data = 8'h00;
    sent_frame = 1'b0;
    sent_index = 0;
    sent_ours = 1'b0;
    sent_early = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.0;
    if (!$value$plusargs("contexts=%d", context_count)) context_count = CONTEXTS;
    adc_period = 24.4379;
    ring_period = 40.0;
    scan_period = 40.0;
    rng = new(longint'(seed));
    core_phase = 1.0 + 0.001 * real'(rng.range(0, 4000));
    adc_phase = 1.0 + 0.001 * real'(rng.range(0, 12000));
    ring_phase = 1.0 + 0.001 * real'(rng.range(0, 20000));

    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_ring_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    pool_ready = '0;
    for (int b = 0; b < BANDS; b++) begin
      band_now[b] = new(b, 0);
      band_style[b] = 0;
      adc_counter[b] = 0;
      adc_value[b] = 8'h00;
    end
    for (int s = 0; s < SLICES; s++) begin
      ready_mode[s] = READY_ON;
      ready_percent[s] = 100;
      moved[s] = 0;
      held[s] = 1'b0;
      held_value[s] = '0;
      window_moved[s] = 0;
      steady_from[s] = -1;
      steady_until[s] = -1;
      steady_missed[s] = 0;
      answer_moved[s] = 0;
      coef_model[s][0] = new();
      coef_model[s][1] = new();
      for (int c = 0; c < CONTEXTS; c++) begin
        checkers[s][c] = new($sformatf("slice %0d context %0d", s, c), 1'b0);
        last_output_time[s][c] = 0.0;
      end
    end
    reset_core_model();
    if (core_period <= 0.0) begin
      fail("no +period_ns, and the bench has no core period of its own");
      finish_run();
    end

    case (test_name)
      "contention": watchdog_ns = 600_000.0;
      "single", "coef", "workload", "lap", "adc_reset": watchdog_ns = 400_000.0;
      default: watchdog_ns = 250_000.0;
    endcase
    run_started = 1'b1;

    // The resets are held high for four edges of every clock before they first fall.
    // Each reset synchronizer then loads ones from any start state, so every reset net
    // inside falls. A flop behind a closed clock gate is reset in simulation only by
    // that edge, where the cell would reset on the level.
    fork
      repeat (4) @(posedge clk_core);
      repeat (4) @(posedge clk_adc);
      repeat (4) @(posedge clk_ring);
    join
    @(negedge clk_ring);
    #(ring_period / 4.0);
    core_reset_time = $realtime;
    ring_reset_time = $realtime;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_ring_n = 1'b0;
    #(1.0);
    pool_checks_on = 1'b1;
    ring_checks_on = 1'b1;
    case (test_name)
      "workload": test_workload();
      "single": test_single();
      "contention": test_contention();
      "adc_reset": test_adc_reset();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "coef": test_coef();
      "resets": test_resets();
      "ready": test_ready();
      "lap": test_lap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    wait (run_started);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    longint total;
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CONTEXTS; c++)
        if (checkers[s][c].message != "") fail(checkers[s][c].message);
    total = 0;
    for (int s = 0; s < SLICES; s++) total += moved[s];
    $display("SUMMARY test %s seed %0d: %0d core cycles, %0d samples checked, %0d errors", test_name, seed,
             core_cycle, total, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
