--- a/rtl/top/downhaul_rsw.sv
+++ b/rtl/top/downhaul_rsw.sv
@@ -465,17 +465,18 @@
   );
 
   rsw_top_regs u_top_regs (
-    .clk        (core_clock),
-    .rst_n      (core_reset_n),
-    .cfg_valid  (cfg_valid[0]),
-    .cfg_write  (cfg_write),
-    .cfg_address(cfg_address),
-    .cfg_wdata  (cfg_wdata),
-    .cfg_rdata  (cfg_rdata[0]),
-    .band_live  (band_live),
-    .band_filled(band_filled),
-    .band_down  (band_down),
-    .band_route (band_route)
+    .clk          (core_clock),
+    .rst_n        (core_reset_n),
+    .cfg_valid    (cfg_valid[0]),
+    .cfg_write    (cfg_write),
+    .cfg_address  (cfg_address),
+    .cfg_wdata    (cfg_wdata),
+    .cfg_rdata    (cfg_rdata[0]),
+    .band_live    (band_live),
+    .band_filled  (band_filled),
+    .band_down    (band_down),
+    .write_pointer(write_pointer),
+    .band_route   (band_route)
   );
 
   // SLICES
--- a/rtl/top/rsw_top_regs.sv
+++ b/rtl/top/rsw_top_regs.sv
@@ -1,4 +1,4 @@
-// Top registers: identity, band routing and band status.
+// Top registers: identity, band routing, band status and band write pointers.
 module rsw_top_regs (
   input  logic        clk,
   input  logic        rst_n,
@@ -10,13 +10,18 @@
   input  logic [3:0]  band_live,
   input  logic [3:0]  band_filled,
   input  logic [3:0]  band_down,
+  input  logic [3:0][10:0] write_pointer,  // by physical band
   output logic [31:0] band_route
 );
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_BAND_ROUTE = 12'h001;
   localparam logic [11:0] ADDRESS_BAND_STATUS = 12'h002;
-  localparam logic [31:0] IDENTITY = 32'h5253_5701;
+  localparam logic [11:0] ADDRESS_BAND_WPTR_L1 = 12'h004;
+  localparam logic [11:0] ADDRESS_BAND_WPTR_L2 = 12'h005;
+  localparam logic [11:0] ADDRESS_BAND_WPTR_L5 = 12'h006;
+  localparam logic [11:0] ADDRESS_BAND_WPTR_E6 = 12'h007;
+  localparam logic [31:0] IDENTITY = 32'h5253_5702;
   localparam logic [31:0] ROUTE_RESET = 32'hE4E4_E4E4;
 
   logic [3:0]  band_was_reset;
@@ -52,10 +57,14 @@
   // READS
   always_comb begin
     case (cfg_address)
-      ADDRESS_ID:          read_value = IDENTITY;
-      ADDRESS_BAND_ROUTE:  read_value = band_route;
-      ADDRESS_BAND_STATUS: read_value = {20'd0, band_was_reset, band_filled, band_live};
-      default:             read_value = '0;
+      ADDRESS_ID:           read_value = IDENTITY;
+      ADDRESS_BAND_ROUTE:   read_value = band_route;
+      ADDRESS_BAND_STATUS:  read_value = {20'd0, band_was_reset, band_filled, band_live};
+      ADDRESS_BAND_WPTR_L1: read_value = {14'd0, band_filled[0], band_live[0], 5'd0, write_pointer[0]};
+      ADDRESS_BAND_WPTR_L2: read_value = {14'd0, band_filled[1], band_live[1], 5'd0, write_pointer[1]};
+      ADDRESS_BAND_WPTR_L5: read_value = {14'd0, band_filled[2], band_live[2], 5'd0, write_pointer[2]};
+      ADDRESS_BAND_WPTR_E6: read_value = {14'd0, band_filled[3], band_live[3], 5'd0, write_pointer[3]};
+      default:              read_value = '0;
     endcase
   end
 
--- a/tb/downhaul_rsw_tb.sv
+++ b/tb/downhaul_rsw_tb.sv
@@ -157,6 +157,7 @@
   // Each band is driven at the falling edge and recorded at the rising edge,
   // counting sample 0 as the byte at the third edge after rst_adc_n rises.
   band_record band_now [BANDS];
+  band_record band_before [BANDS];
   int band_generation;
   int band_style [BANDS];
   int adc_edges;
@@ -281,6 +282,8 @@
         REG_ID[11:0]: value = ID_VALUE;
         REG_BAND_ROUTE[11:0]: value = route_model;
         REG_BAND_STATUS[11:0]: mask = '0;
+        REG_BAND_WPTR[11:0], REG_BAND_WPTR[11:0] + 12'd1, REG_BAND_WPTR[11:0] + 12'd2,
+        REG_BAND_WPTR[11:0] + 12'd3: mask = ~WPTR_FIELDS;
         default: ;
       endcase
       return;
@@ -909,7 +912,12 @@
 
   always @(negedge rst_adc_n) begin
     band_generation++;
-    for (int b = 0; b < BANDS; b++) band_now[b] = new(b, band_generation);
+    for (int b = 0; b < BANDS; b++) begin
+      band_before[b] = band_now[b];
+      band_before[b].ended = $realtime;
+      band_now[b] = new(b, band_generation);
+      band_now[b].started = $realtime;
+    end
     for (int s = 0; s < SLICES; s++)
       for (int c = 0; c < CONTEXTS; c++) begin
         if (checkers[s][c].may_emit()) begin
@@ -2177,6 +2185,484 @@
     check_band_status(12'h00F, 12'hF0F);
   endtask
 
+  // BAND WRITE POINTERS
+  // A read loads its value at most BRIDGE_LATEST_NS after byte 8 reaches the node,
+  // and the pointer in it was sampled five to six core cycles before that. The
+  // writer publishes a word between PUBLISH_FIRST and PUBLISH_LAST clk_adc cycles
+  // after the edge that takes its last sample: the sample passes the input
+  // register, the word is written, and the pointer is registered in Gray code.
+  localparam real BRIDGE_LATEST_NS = 68.0;
+  localparam real PUBLISH_FIRST = 1.0;
+  localparam real PUBLISH_LAST = 3.0;
+  localparam int COMMIT_LIMIT = 992;
+  realtime adc_fall5_time = 1.0e15;
+  real load_low;  // bounds of the load offset that every read so far fits
+  real load_high;
+  int pointer_reads = 0;
+
+  always @(negedge rst_adc_n) begin
+    adc_fall5_time = 1.0e15;
+    repeat (5) @(posedge clk_core);
+    adc_fall5_time = $realtime;
+  end
+
+  function automatic logic [31:0] pointer_fields(longint count, bit live, bit filled);
+    return {14'd0, filled, live, 5'd0, 11'(count)};
+  endfunction
+
+  // Fields of every word count that a record shows from one time to another
+  function automatic void add_counts(input band_record record, input realtime from, input realtime to,
+                                     ref logic [31:0] allowed [$]);
+    int last;
+    last = record.words_at(to);
+    for (int n = record.words_at(from); n <= last; n++) begin
+      allowed.push_back(pointer_fields(n, n >= 1, n > READ_LIMIT));
+      // live follows the first pointer by a cycle, filled may trail its pointer step
+      if (n == 1) allowed.push_back(pointer_fields(n, 1'b0, 1'b0));
+      if (n == READ_LIMIT) allowed.push_back(pointer_fields(n, 1'b1, 1'b1));
+    end
+  endfunction
+
+  function automatic void judge_pointer(input int band, input realtime byte8, input logic [31:0] value);
+    logic [31:0] allowed [$];
+    band_record records [2];
+    band_record record;
+    realtime from;
+    realtime to;
+    realtime first;
+    realtime last;
+    bit found;
+    int n;
+    real low;
+    real high;
+    string list;
+
+    pointer_reads++;
+    from = byte8 - 6.0 * core_period - PUBLISH_LAST * adc_period;
+    to = byte8 + BRIDGE_LATEST_NS - 5.0 * core_period - PUBLISH_FIRST * adc_period;
+    records = '{band_before[band], band_now[band]};
+    foreach (records[k]) begin
+      record = records[k];
+      if (record == null) continue;
+      // From the fifth core edge after rst_adc_n falls the old pointer is gone. The
+      // band-down path is shorter than the pointer's, so 0 may be read at once.
+      if (record != band_now[band] && byte8 >= adc_fall5_time) continue;
+      first = (from > record.started) ? from : record.started;
+      last = (to < record.ended) ? to : record.ended;
+      if (record == band_now[band] && record.generation > 0 && byte8 + BRIDGE_LATEST_NS > record.started
+          && last < first)
+        last = first;
+      if (first <= last) add_counts(record, first, last, allowed);
+    end
+    found = 1'b0;
+    foreach (allowed[k]) if (allowed[k] === value) found = 1'b1;
+    if (!found) begin
+      list = "";
+      foreach (allowed[k]) if (k < 8) list = {list, $sformatf(" %08h", allowed[k])};
+      fail($sformatf("BAND_WPTR %0d read %08h with byte 8 at %0.1f ns, expected one of%s", band, value, byte8,
+                     list));
+      return;
+    end
+
+    // Every read must fit one load delay, within the two core cycles of sampling
+    record = band_now[band];
+    if (from < record.started || value[10:0] == 0) return;
+    n = record.words_at(from);
+    while (n <= record.words_at(to) && n % POINTER_WORDS != int'(value[10:0])) n++;
+    if (n > record.words_at(to) || n == 0) return;
+    low = record.word_time[n - 1] - byte8;
+    high = (n < record.word_time.size()) ? record.word_time[n] - byte8 : 1.0e9;
+    if (low - 2.0 * core_period > load_low) load_low = low - 2.0 * core_period;
+    if (high < load_high) load_high = high;
+    if (load_low >= load_high)
+      fail($sformatf("BAND_WPTR %0d read %08h with byte 8 at %0.1f ns fits no load delay of the earlier reads",
+                     band, value, byte8));
+  endfunction
+
+  task automatic read_pointer(input int band, output logic [7:0] status, output logic [31:0] value,
+                              output realtime byte8);
+    ring_access(COMMAND_READ, REG_BAND_WPTR + 16'(band), rng.next(), FRAME_BYTES, status, value);
+    byte8 = frame_start_time + 8.5 * ring_period;
+    if (status == STATUS_DONE) judge_pointer(band, byte8, value);
+  endtask
+
+  task automatic check_pointer(input int band);
+    logic [7:0] status;
+    logic [31:0] value;
+    realtime byte8;
+    read_pointer(band, status, value, byte8);
+    if (status != STATUS_DONE) fail($sformatf("read of BAND_WPTR %0d answered %02h", band, status));
+  endtask
+
+  // Reads of random bands at random phases until band 0 has written the given words
+  task automatic pointer_traffic(input int words);
+    while (words_now(0) < words) begin
+      repeat (rng.range(0, 3)) @(negedge clk_ring);
+      check_pointer(rng.range(0, BANDS - 1));
+    end
+  endtask
+
+  // A read whose byte 8 arrives offset ns after rst_adc_n falls, for a reset of
+  // the given length. Offsets up to 440 ns before byte 8 can be aimed.
+  task automatic pointer_at_adc_reset(input int band, input real offset, input real length);
+    logic [7:0] status;
+    logic [31:0] value;
+    realtime byte8;
+    realtime aim;
+    @(negedge clk_ring);
+    aim = $realtime + 12.5 * ring_period;
+    pulse_done = 1'b0;
+    fork
+      begin
+        #(aim - offset - $realtime);
+        pulse_adc_reset(length);
+        pulse_done = 1'b1;
+      end
+    join_none
+    repeat (3) @(negedge clk_ring);
+    #(1.0);
+    read_pointer(band, status, value, byte8);
+    if (status != STATUS_DONE) fail($sformatf("read of BAND_WPTR %0d across rst_adc_n answered %02h", band, status));
+    if (byte8 - aim > 0.01 || aim - byte8 > 0.01)
+      fail($sformatf("bench missed its aim for a pointer read %0.1f ns after rst_adc_n falls", offset));
+    wait (pulse_done);
+  endtask
+
+  // Start a context the given words behind the pointer read from its band: the other
+  // shadows are set, then the pointer is read, then the position and a full commit follow.
+  task automatic start_behind_pointer(input int slice, input int index, input int distance);
+    logic [7:0] status;
+    logic [31:0] value;
+    realtime byte8;
+    int band;
+    int written;
+    int word;
+    int landed;
+    band = physical_band(slice, int'(shadow_model[slice][index][0][2:1]));
+    read_pointer(band, status, value, byte8);
+    if (status != STATUS_DONE) fail($sformatf("read of BAND_WPTR %0d answered %02h", band, status));
+    written = band_now[band].words_at(byte8);
+    word = written - ((written - int'(value[10:0])) & (POINTER_WORDS - 1)) - distance;
+    reg_write(context_address(slice, index, CTX_POS_INT), {19'd0, 11'(word), 2'(rng.range(0, 3))});
+    commit(slice, index, 2'b01);
+    landed = band_now[band].words_at(frame_start_time + 8.5 * ring_period + BRIDGE_LATEST_NS) - word;
+    if (landed > COMMIT_LIMIT)
+      fail($sformatf("bench started slice %0d context %0d up to %0d words behind the writer", slice, index, landed));
+    note($sformatf("slice %0d context %0d started %0d words behind BAND_WPTR %0d, at most %0d behind the writer",
+                   slice, index, distance, band, landed));
+  endtask
+
+  // HOST START ACROSS A CLK_ADC RESET
+  // Points between the pointer read of the host procedure and its commit: 100 ns
+  // after the read's byte 8, after its answer, at byte 8 of the position write,
+  // after that frame, and 200 ns before the commit's byte 8.
+  localparam int HOST_RESET_POINTS = 5;
+
+  task automatic host_reset_at(input int point, input int first_frame);
+    int frame;
+    real delay;
+    case (point)
+      0: begin frame = 1; delay = 8.5 * ring_period + 100.0; end
+      1: begin frame = 1; delay = 20.5 * ring_period; end
+      2: begin frame = 2; delay = 8.5 * ring_period; end
+      3: begin frame = 2; delay = 19.0 * ring_period; end
+      default: begin frame = 3; delay = 8.5 * ring_period - 200.0; end
+    endcase
+    wait (frames_started >= first_frame + frame);
+    #(frame_start_time + delay - $realtime);
+    pulse_adc_reset(ADC_RESET_NS);
+  endtask
+
+  // Steps 2 to 5 of the host procedure, with a clk_adc reset at the given point
+  // (none for -1). At point 0 the position is put 6 words into the ring that the
+  // reset restarts, so that the context runs with its status at 0x1.
+  task automatic host_start(input int slice, input int index, input int point, output bit flagged,
+                            output logic [3:0] state);
+    logic [7:0] status;
+    logic [31:0] value;
+    logic [31:0] band_status;
+    realtime byte8;
+    int band;
+    int pointer;
+    int distance;
+    int first_frame;
+
+    band = physical_band(slice, int'(shadow_model[slice][index][0][2:1]));
+    reg_write(REG_BAND_STATUS, 32'h0000_0100 << band);
+
+    first_frame = frames_started;
+    pulse_done = 1'b1;
+    if (point >= 0) begin
+      pulse_done = 1'b0;
+      fork
+        begin
+          host_reset_at(point, first_frame);
+          pulse_done = 1'b1;
+        end
+      join_none
+    end
+    read_pointer(band, status, value, byte8);
+    if (status != STATUS_DONE || value[16] != 1'b1)
+      fail($sformatf("host read of BAND_WPTR %0d answered %02h with %08h", band, status, value));
+    pointer = int'(value[10:0]);
+    if (value[17]) distance = rng.range(0, 900);
+    else if (point == 0) distance = pointer - 6;
+    else if (point > 0) distance = rng.range(0, pointer - 60);
+    else distance = rng.range(0, pointer - 8);
+    if (!value[17] && (distance < 0 || pointer - distance < ((point > 0) ? 60 : 6)))
+      fail($sformatf("bench read BAND_WPTR %0d too early for a start behind it (%08h)", band, value));
+
+    reg_write(context_address(slice, index, CTX_POS_INT), {19'd0, 11'(pointer - distance), 2'(rng.range(0, 3))});
+    commit(slice, index, 2'b01);
+    wait (pulse_done);
+
+    reg_read(REG_BAND_STATUS, band_status);
+    ring_request(OP_STATUS, COMMAND_READ, context_address(slice, index, CTX_STATUS), rng.next(), FRAME_BYTES, status,
+                 value);
+    flagged = band_status[8 + band];
+    state = value[3:0];
+  endtask
+
+  // Pointer reads after a release of rst_core_n that found the writer at a multiple
+  // of 2048 words: live and filled wait for its next word.
+  function automatic void judge_restart_pointer(input int band, input realtime byte8, input realtime release_at,
+                                                input logic [31:0] value);
+    logic [31:0] allowed [$];
+    band_record record;
+    realtime from;
+    realtime to;
+    bit late;
+    string list;
+
+    pointer_reads++;
+    record = band_now[band];
+    from = byte8 - 6.0 * core_period - PUBLISH_LAST * adc_period;
+    if (from < release_at - PUBLISH_LAST * adc_period) from = release_at - PUBLISH_LAST * adc_period;
+    to = byte8 + BRIDGE_LATEST_NS - 5.0 * core_period - PUBLISH_FIRST * adc_period;
+    // the 22nd edge, counted from a reset edge that may lie three edges late
+    late = byte8 - release_at > 26.0 * core_period;
+    for (int n = record.words_at(from); n <= record.words_at(to); n++) begin
+      if (n > POINTER_WORDS) allowed.push_back(pointer_fields(n, 1'b1, 1'b1));
+      else if (late) continue;
+      if (n == POINTER_WORDS) allowed.push_back(pointer_fields(n, 1'b0, 1'b0));
+      if (n == POINTER_WORDS + 1) begin
+        allowed.push_back(pointer_fields(n, 1'b0, 1'b0));
+        allowed.push_back(pointer_fields(n, 1'b1, 1'b0));
+      end
+    end
+    foreach (allowed[k]) if (allowed[k] === value) return;
+    list = "";
+    foreach (allowed[k]) if (k < 8) list = {list, $sformatf(" %08h", allowed[k])};
+    fail($sformatf("BAND_WPTR %0d read %08h with byte 8 %0.1f ns after rst_core_n rises at a wrap, expected one of%s",
+                   band, value, byte8 - release_at, list));
+  endfunction
+
+  task automatic test_wptr();
+    logic [7:0] status;
+    logic [31:0] value;
+    realtime byte8;
+    real lead;
+    real done_first;
+    int longest;
+    int distances [3];
+    logic [15:0] unmapped [8];
+    bit flagged;
+    logic [3:0] state;
+    realtime wrap_time;
+    realtime release_at;
+    real word_period;
+    int carried;
+    logic [31:0] incr;
+    logic [23:0] fraction;
+
+    unmapped = '{16'h0003, 16'h0008, 16'h000C, 16'h000F, 16'h0014, 16'h0104, 16'h0804, 16'h0F04};
+    load_low = -6.0 * core_period - PUBLISH_LAST * adc_period;
+    load_high = BRIDGE_LATEST_NS - 7.0 * core_period - PUBLISH_FIRST * adc_period;
+    power_up(1'b0);
+
+    // identity, read-only pointers and their unmapped neighbours
+    reg_check(REG_ID);
+    for (int b = 0; b < BANDS; b++) check_pointer(b);
+
+    // The reset flags are set first, so that a pointer write that reached
+    // BAND_STATUS as a write of 1s would show by clearing them.
+    pulse_adc_reset(ADC_RESET_NS);
+    wait_words(0, 2);
+    check_band_status(12'hF0F, 12'hFFF);
+    for (int b = 0; b < BANDS; b++) reg_write(REG_BAND_WPTR + 16'(b), 32'hFFFF_FFFF);
+    reg_write(REG_ID, 32'hFFFF_FFFF);
+    foreach (unmapped[k]) reg_write(unmapped[k], 32'hFFFF_FFFF);
+    check_band_status(12'hF0F, 12'hFFF);
+    reg_check(REG_BAND_ROUTE);
+    foreach (unmapped[k]) reg_check(unmapped[k]);
+    reg_check(REG_ID);
+    for (int b = 0; b < BANDS; b++) check_pointer(b);
+    reg_write(REG_BAND_STATUS, 32'h0000_0F00);
+
+    // Reads with byte 8 from three core cycles before rst_adc_n falls to 40 after it
+    // rises, one core cycle apart and each across its own minimum reset
+    for (int step = -3; step <= 52; step++) begin
+      wait_words(0, 3);
+      repeat (rng.range(0, 3)) @(negedge clk_ring);
+      pointer_at_adc_reset((step + 3) % BANDS, real'(step) * core_period + ((step > 8) ? ADC_RESET_NS - 12.0 *
+                           core_period : 0.0), ADC_RESET_NS);
+    end
+    check_band_status(12'hF0F, 12'hFFF);
+    reg_write(REG_BAND_STATUS, 32'h0000_0F00);
+
+    // streams on every band while the rings fill
+    for (int s = 0; s < SLICES; s++) prepare_slice(s, 16);
+    for (int s = 0; s < SLICES; s++) begin
+      shape_context(s, 0, s, make_incr(2.0, 4.0, 16), make_fraction(16), rng.range(0, 20));
+      shape_context(s, 1, (s + 1) % 4, make_incr(6.0, 12.0, 16), 24'd0, 0);
+    end
+    wait_words(0, 60);
+    for (int s = 0; s < SLICES; s++) begin
+      restart_context(s, 0, 40);
+      restart_context(s, 1, 20);
+      ready_mode[s] = READY_RANDOM;
+      ready_percent[s] = 60 + 10 * s;
+    end
+    pointer_traffic(1040);
+    check_band_status(12'h0FF, 12'hFFF);
+
+    // Contexts started behind the pointer read, the last of each slice as far back
+    // as the commit rule allows after two more frames. Every pool is ready, so that
+    // each slice's streams stay within its output rate while three catch up.
+    for (int s = 0; s < SLICES; s++) ready_mode[s] = READY_ON;
+    longest = COMMIT_LIMIT - int'($ceil((2.0 * 24.0 * ring_period + BRIDGE_LATEST_NS + 6.0 * core_period
+                                         + PUBLISH_LAST * adc_period) / (4.0 * adc_period)));
+    for (int s = 0; s < SLICES; s++) begin
+      distances = '{s, 100 + 250 * s + rng.range(0, 99), longest};
+      for (int c = 0; c < 3; c++) begin
+        shape_context(s, 3 + c, (s + c) % 4, make_incr(3.0, 4.0, 16), make_fraction(16), rng.range(0, 9));
+        start_behind_pointer(s, 3 + c, distances[c]);
+      end
+    end
+
+    // reads while the streams catch up and the pointers wrap
+    pointer_traffic(POINTER_WORDS + 40);
+    for (int s = 0; s < SLICES; s++) settle_streams(s, CONTEXTS, 8000);
+    for (int s = 0; s < SLICES; s++) check_statuses(s, CONTEXTS);
+
+    // Reads with byte 8 from two core cycles before rst_core_n rises to 23 after it
+    done_first = 1.0e6;
+    for (int step = 0; step < 26; step++) begin
+      pulse_done = 1'b0;
+      @(negedge clk_ring);
+      #(ring_period / 4.0);
+      fork
+        begin
+          #(11.25 * ring_period - real'(step - 2) * core_period - CORE_RESET_NS);
+          pulse_core_reset(CORE_RESET_NS);
+          pulse_done = 1'b1;
+        end
+      join_none
+      #(2.0 * ring_period);
+      read_pointer(step % BANDS, status, value, byte8);
+      wait (pulse_done);
+      lead = byte8 - core_release_time;
+      if (lead <= 0.0 && status != STATUS_LOST)
+        fail($sformatf("read of BAND_WPTR with byte 8 %0.1f ns after rst_core_n rises answered %02h", lead, status));
+      if (lead > 0.0 && status != STATUS_DONE && (status != STATUS_LOST || lead > 4.0 * ring_period))
+        fail($sformatf("read of BAND_WPTR with byte 8 %0.1f ns after rst_core_n rises answered %02h", lead, status));
+      if (status == STATUS_DONE && lead < done_first) done_first = lead;
+    end
+    note($sformatf("pointer reads after the release of rst_core_n answered 01 from %0.1f ns", done_first));
+    reg_check(REG_ID);
+
+    // A read sent from the first to the fifth ring cycle after rst_ring_n rises. The
+    // node leaves its reset within three cycles, so the last must be answered.
+    for (int delay = 0; delay < 5; delay++) begin
+      wait_core(rng.range(0, 20));
+      pulse_ring_reset(RING_RESET_NS);
+      repeat (delay) @(negedge clk_ring);
+      read_pointer(delay % BANDS, status, value, byte8);
+      if (status != 8'h00 && status != STATUS_DONE || delay == 4 && status != STATUS_DONE)
+        fail($sformatf("read of BAND_WPTR %0d sent %0d ring cycles after rst_ring_n rises answered %02h", delay % BANDS,
+                       delay, status));
+    end
+
+    // a filled band goes down: the read after the fifth core edge shows none of it
+    pointer_at_adc_reset(3, 6.0 * core_period, ADC_RESET_NS);
+    pointer_at_adc_reset(2, 7.0 * core_period, ADC_RESET_NS);
+    check_band_status(12'hF0F, 12'hFFF);
+
+    // Host starts with a clk_adc reset between the pointer read and the commit. The
+    // flag must send the host round again, and the second start must run clean.
+    prepare_slice(0, 16);
+    incr = make_incr(3.0, 4.0, 16);
+    fraction = make_fraction(16);
+    for (int point = 0; point < HOST_RESET_POINTS; point++) begin
+      shape_context(0, 0, point % 4, incr, fraction, 5);
+      wait_words(physical_band(0, point % 4), 100);
+      host_start(0, 0, point, flagged, state);
+      if (!flagged)
+        fail($sformatf("BAND_STATUS missed a clk_adc reset at point %0d of a host start (status %01h)", point, state));
+      note($sformatf("host start with a clk_adc reset at point %0d: flag %0d, status %01h", point, flagged, state));
+      host_start(0, 0, -1, flagged, state);
+      if (flagged || state != STATUS_RUNNING)
+        fail($sformatf("repeated host start after point %0d: flag %0d, status %01h", point, flagged, state));
+      expect_progress(0, 0, 300, 15);
+      check_status(0, 0);
+      settle_streams(0, 1, 4000);
+    end
+
+    // Release rst_core_n in the word time after a filled band wraps, and read the
+    // pointers from the first access that the bridge carries out
+    set_shadow(0, 0, CTX_CTRL, 32'h0);
+    commit(0, 0, 2'b01);
+    check_status(0, 0);
+    pointer_traffic(POINTER_WORDS - 24);
+    wait_words(0, POINTER_WORDS - 6);
+    // The word time is taken from the record, since the clock edges fall on the 1 ps grid
+    word_period = band_now[0].word_time[words_now(0) - 1] - band_now[0].word_time[words_now(0) - 2];
+    wrap_time = band_now[0].word_time[words_now(0) - 1] + real'(POINTER_WORDS - words_now(0)) * word_period;
+    release_at = wrap_time + (PUBLISH_LAST + 0.1) * adc_period;
+    lead = release_at - core_rise_time - core_rise_period * $floor((release_at - core_rise_time) / core_rise_period);
+    if (lead < 1.0 || lead > core_rise_period - 1.0) release_at += 2.5;
+    pulse_done = 1'b0;
+    fork
+      begin
+        #(release_at - CORE_RESET_NS - 100.0 - $realtime);
+        pulse_core_reset(CORE_RESET_NS + 100.0);
+        pulse_done = 1'b1;
+      end
+    join_none
+    #(release_at - 7.0 * ring_period - $realtime);
+    @(negedge clk_ring);
+    #(1.0);
+    done_first = -1.0;
+    carried = 0;
+    for (int attempt = 0; attempt < 8 && carried < 4; attempt++) begin
+      ring_access(COMMAND_READ, REG_BAND_WPTR + 16'(attempt % BANDS), rng.next(), FRAME_BYTES, status, value);
+      byte8 = frame_start_time + 8.5 * ring_period;
+      wait (pulse_done);
+      if (status == STATUS_DONE) begin
+        judge_restart_pointer(attempt % BANDS, byte8, core_release_time, value);
+        if (carried == 0) done_first = byte8 - core_release_time;
+        if (carried == 0)
+          note($sformatf("first pointer read after rst_core_n rises at a wrap: %08h, byte 8 %0.1f ns after", value,
+                         done_first));
+        carried++;
+      end else if (status != STATUS_LOST || byte8 - core_release_time > 4.0 * ring_period)
+        fail($sformatf("read of BAND_WPTR with byte 8 %0.1f ns after rst_core_n rises answered %02h",
+                       byte8 - core_release_time, status));
+    end
+    lead = band_now[0].word_time[POINTER_WORDS - 1] - wrap_time;
+    if (lead > 0.01 || lead < -0.01
+        || core_release_time < wrap_time + PUBLISH_LAST * adc_period
+        || core_release_time >= band_now[0].word_time[POINTER_WORDS] + PUBLISH_FIRST * adc_period)
+      fail($sformatf("bench missed the wrap with rst_core_n (release_at at %0.1f ns, word 2048 at %0.1f ns)",
+                     core_release_time, band_now[0].word_time[POINTER_WORDS - 1]));
+    if (done_first < 0.0) fail("no pointer read was carried out after rst_core_n rose at a wrap");
+    check_band_status(12'h0FF, 12'hFFF);
+    reg_check(REG_ID);
+
+    note($sformatf("%0d pointer reads fit a load offset from %0.1f to %0.1f ns", pointer_reads, load_low, load_high));
+    drain();
+  endtask
+
   // MAIN
   initial begin
     errors = 0;
@@ -2252,6 +2738,7 @@
     case (test_name)
       "contention": watchdog_ns = 600_000.0;
       "single", "coef", "workload", "lap", "adc_reset": watchdog_ns = 400_000.0;
+      "wptr": watchdog_ns = 800_000.0;
       default: watchdog_ns = 250_000.0;
     endcase
     run_started = 1'b1;
@@ -2286,6 +2773,7 @@
       "resets": test_resets();
       "ready": test_ready();
       "lap": test_lap();
+      "wptr": test_wptr();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/rsw_model.sv
+++ b/tb/rsw_model.sv
@@ -26,7 +26,8 @@
   localparam logic [15:0] REG_ID = 16'h0000;
   localparam logic [15:0] REG_BAND_ROUTE = 16'h0001;
   localparam logic [15:0] REG_BAND_STATUS = 16'h0002;
-  localparam logic [31:0] ID_VALUE = 32'h5253_5701;
+  localparam logic [15:0] REG_BAND_WPTR = 16'h0004;  // physical band b at REG_BAND_WPTR + b
+  localparam logic [31:0] ID_VALUE = 32'h5253_5702;
   localparam logic [31:0] BAND_ROUTE_RESET = 32'hE4E4_E4E4;
   localparam logic [11:0] CTX_CTRL = 12'h000;
   localparam logic [11:0] CTX_POS_FRAC = 12'h001;
@@ -51,6 +52,12 @@
   localparam logic [3:0] STATUS_BAND_RESET = 4'h4;
   localparam logic [3:0] STATUS_TOO_LARGE = 4'h8;
 
+  // BAND_WPTR FIELDS
+  localparam logic [31:0] WPTR_POINTER = 32'h0000_07FF;
+  localparam logic [31:0] WPTR_LIVE = 32'h0001_0000;
+  localparam logic [31:0] WPTR_FILLED = 32'h0002_0000;
+  localparam logic [31:0] WPTR_FIELDS = WPTR_POINTER | WPTR_LIVE | WPTR_FILLED;
+
   function automatic logic [15:0] slice_address(int slice, logic [11:0] offset);
     return {4'(slice + 1), offset};
   endfunction
@@ -96,15 +103,34 @@
     int generation;
     byte unsigned samples[$];
     realtime word_time[$];  // completion time of each word
+    realtime started;  // fall of the rst_adc_n that began the record
+    realtime ended;  // fall of the next one
 
     function new(int physical, int generation);
       this.physical = physical;
       this.generation = generation;
+      started = 0.0;
+      ended = 1.0e15;
     endfunction
 
     function int words();
       return samples.size() / 4;
     endfunction
+
+    // Words whose last sample was taken at or before time t
+    function int words_at(realtime t);
+      int low;
+      int high;
+      int middle;
+      low = 0;
+      high = word_time.size();
+      while (low < high) begin
+        middle = (low + high) / 2;
+        if (word_time[middle] <= t) low = middle + 1;
+        else high = middle;
+      end
+      return low;
+    endfunction
   endclass
 
   // COEFFICIENT BANK
