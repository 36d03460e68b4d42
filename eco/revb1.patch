--- a/rtl/slice/rsw_slice.sv
+++ b/rtl/slice/rsw_slice.sv
@@ -325,6 +325,16 @@
   );
 
   // S5 OUTPUT QUEUE
+  // From version 0x03 each sample is limited to -127 to 127 on its way into the
+  // queue, so that it can be negated (Downhaul-RSW interface, Resampling): a value
+  // of -128 (bits 7 to 1 at 1000000, bit 0 low) leaves the filter's stage 4 and is
+  // written as -127 by setting bit 0.
+  logic [7:0] limited_i;
+  logic [7:0] limited_q;
+
+  assign limited_i = {s4_i[7:1], s4_i[0] | (s4_i[7:1] == 7'b1000000)};
+  assign limited_q = {s4_q[7:1], s4_q[0] | (s4_q[7:1] == 7'b1000000)};
+
   rsw_out_fifo u_out_fifo (
     .clk             (clk),
     .rst_n           (rst_n),
@@ -334,8 +344,8 @@
     .write_valid     (s4_valid),
     .write_context   (s4_context),
     .write_epoch     (s4_epoch),
-    .write_i         (s4_i),
-    .write_q         (s4_q),
+    .write_i         (limited_i),
+    .write_q         (limited_q),
     .pool_valid      (pool_valid),
     .pool_ctx        (pool_ctx),
     .pool_epoch      (pool_epoch),
--- a/rtl/top/rsw_top_regs.sv
+++ b/rtl/top/rsw_top_regs.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] ADDRESS_BAND_WPTR_L2 = 12'h005;
   localparam logic [11:0] ADDRESS_BAND_WPTR_L5 = 12'h006;
   localparam logic [11:0] ADDRESS_BAND_WPTR_E6 = 12'h007;
-  localparam logic [31:0] IDENTITY = 32'h5253_5702;
+  localparam logic [31:0] IDENTITY = 32'h5253_5703;
   localparam logic [31:0] ROUTE_RESET = 32'hE4E4_E4E4;
 
   logic [3:0]  band_was_reset;
--- a/tb/rsw_model.sv
+++ b/tb/rsw_model.sv
@@ -27,7 +27,6 @@
   localparam logic [15:0] REG_BAND_ROUTE = 16'h0001;
   localparam logic [15:0] REG_BAND_STATUS = 16'h0002;
   localparam logic [15:0] REG_BAND_WPTR = 16'h0004;  // physical band b at REG_BAND_WPTR + b
-  localparam logic [31:0] ID_VALUE = 32'h5253_5702;
   localparam logic [31:0] BAND_ROUTE_RESET = 32'hE4E4_E4E4;
   localparam logic [11:0] CTX_CTRL = 12'h000;
   localparam logic [11:0] CTX_POS_FRAC = 12'h001;
@@ -66,6 +65,24 @@
     return {4'(slice + 1), 4'(index), offset[7:0]};
   endfunction
 
+  // DESIGN VERSION
+  // The version of the design under test, from +version=N (2 without it). Version
+  // 0x03 limits each output to -127, so that every sample can be negated.
+  int design_version = 2;
+
+  function automatic bit read_version();
+    if (!$value$plusargs("version=%d", design_version)) design_version = 2;
+    return design_version >= 1 && design_version <= 3;
+  endfunction
+
+  function automatic logic [31:0] identity();
+    return {24'h52_5357, 8'(design_version)};
+  endfunction
+
+  function automatic int lower_limit();
+    return (design_version >= 3) ? -127 : -128;
+  endfunction
+
   // PSEUDO-RANDOM SOURCE
   // Own generator so that a seed gives the same run in every simulator.
   class random_source;
@@ -157,7 +174,7 @@
     int value;
     value = (acc + 16) >>> 5;
     if (value > 127) value = 127;
-    if (value < -128) value = -128;
+    if (value < lower_limit()) value = lower_limit();
     return 8'(value);
   endfunction
 
--- a/tb/downhaul_rsw_tb.sv
+++ b/tb/downhaul_rsw_tb.sv
@@ -160,6 +160,7 @@
   band_record band_before [BANDS];
   int band_generation;
   int band_style [BANDS];
+  localparam logic [7:0] LIMIT_SAMPLES [BANDS] = '{8'h87, 8'h78, 8'hB9, 8'h9B};
   int adc_edges;
   longint adc_counter [BANDS];
 
@@ -171,6 +172,7 @@
         value[3:0] = rng.chance(50) ? 4'h7 : 4'h8;
       end
       2: value = 8'(adc_counter[band] * 8'd37 + longint'(band));
+      3: value = LIMIT_SAMPLES[band];
       default: value = 8'(rng.next());
     endcase
     adc_counter[band]++;
@@ -279,11 +281,11 @@
     mask = '1;
     if (unit == 0) begin
       case (offset)
-        REG_ID[11:0]: value = ID_VALUE;
+        REG_ID[11:0]: value = identity();
         REG_BAND_ROUTE[11:0]: value = route_model;
         REG_BAND_STATUS[11:0]: mask = '0;
         REG_BAND_WPTR[11:0], REG_BAND_WPTR[11:0] + 12'd1, REG_BAND_WPTR[11:0] + 12'd2,
-        REG_BAND_WPTR[11:0] + 12'd3: mask = ~WPTR_FIELDS;
+        REG_BAND_WPTR[11:0] + 12'd3: if (design_version >= 2) mask = ~WPTR_FIELDS;
         default: ;
       endcase
       return;
@@ -329,6 +331,8 @@
   longint steady_until [SLICES];
   longint steady_missed [SLICES];
   realtime last_output_time [SLICES][CONTEXTS];
+  int lower_seen [SLICES][2];  // outputs at the lower limit, I and Q
+  int upper_seen [SLICES][2];
 
   function automatic logic next_ready(int slice);
     case (ready_mode[slice])
@@ -362,6 +366,10 @@
             else if (index >= CONTEXTS) fail($sformatf("pool%0d_ctx %0d is not a context", s, index));
             else begin
               last_output_time[s][index] = $realtime;
+              if ($signed(pool_i[s]) == lower_limit()) lower_seen[s][0]++;
+              if ($signed(pool_q[s]) == lower_limit()) lower_seen[s][1]++;
+              if (pool_i[s] == 8'h7F) upper_seen[s][0]++;
+              if (pool_q[s] == 8'h7F) upper_seen[s][1]++;
               if (!checkers[s][index].take(offered[16:0], moved[s], coef_model[s][0], coef_model[s][1]))
                 if (checkers[s][index].message != "") begin
                   fail(checkers[s][index].message);
@@ -1202,7 +1210,7 @@
 
     // bytes after byte 18 pass unchanged
     ring_access(COMMAND_READ, REG_ID, 32'(rng.next()), 26, status, value);
-    if (status != STATUS_DONE || value != ID_VALUE) fail($sformatf("long read of ID gave %02h %08h", status, value));
+    if (status != STATUS_DONE || value != identity()) fail($sformatf("long read of ID gave %02h %08h", status, value));
 
     // unmapped addresses read 0 and ignore writes, read-only registers ignore writes
     unmapped = {16'h0003, 16'h0FFF, 16'h0100, 16'h1007, 16'h10FF, 16'h1800, 16'h1900, 16'h2A04,
@@ -1792,7 +1800,7 @@
     for (int step = 0; step < 26; step++) begin
       lead = real'(step - 2) * core_period;
       address = (step % 5 == 4) ? REG_ID : slice_address(step % 5, SLICE_INFO);
-      expected = (address == REG_ID) ? ID_VALUE : CONTEXTS;
+      expected = (address == REG_ID) ? identity() : CONTEXTS;
       pulse_done = 1'b0;
       @(negedge clk_ring);
       #(ring_period / 4.0);
@@ -2475,6 +2483,10 @@
     logic [31:0] incr;
     logic [23:0] fraction;
 
+    if (design_version < 2) begin
+      fail($sformatf("version %0d has no BAND_WPTR registers to test", design_version));
+      return;
+    end
     unmapped = '{16'h0003, 16'h0008, 16'h000C, 16'h000F, 16'h0014, 16'h0104, 16'h0804, 16'h0F04};
     load_low = -6.0 * core_period - PUBLISH_LAST * adc_period;
     load_high = BRIDGE_LATEST_NS - 7.0 * core_period - PUBLISH_FIRST * adc_period;
@@ -2663,6 +2675,75 @@
     drain();
   endtask
 
+  // OUTPUT LIMITS
+  // Every band holds one constant sample, so a filter sum is that nibble times the
+  // sum of the branch's taps. The tap sums give outputs far below the lower limit,
+  // at both rounding edges of -128 and -127, at 127 and above it.
+  localparam int LIMIT_SUMS [16] = '{1016, 583, 514, 511, 510, 507, 504, 496, 480, 448, 384, 256, 0, -504, -508,
+                                     -1024};
+
+  // Eight taps with the given sum, moved apart in pairs that cancel
+  function automatic logic [63:0] taps_of_sum(int total);
+    logic [63:0] word;
+    int tap [8];
+    int base;
+    int room;
+    int spread;
+    base = total >>> 3;
+    for (int t = 0; t < 8; t++) tap[t] = (t < total - 8 * base) ? base + 1 : base;
+    for (int t = 0; t < 8; t += 2) begin
+      room = (127 - tap[t] < tap[t + 1] + 128) ? 127 - tap[t] : tap[t + 1] + 128;
+      spread = rng.range(0, room);
+      tap[t] += spread;
+      tap[t + 1] -= spread;
+    end
+    for (int t = 0; t < 8; t++) word[8*t +: 8] = 8'(tap[t]);
+    return word;
+  endfunction
+
+  task automatic test_limits();
+    logic [31:0] incr;
+    for (int b = 0; b < BANDS; b++) band_style[b] = 3;
+    power_up(1'b0);
+    reg_check(REG_ID);
+
+    // the sums on branches 0, 4, ... 60 of every slice
+    for (int s = 0; s < SLICES; s++) begin
+      for (int k = 0; k < 16; k++) load_branch(s, 4 * k, taps_of_sum(LIMIT_SUMS[k]));
+      swap_banks(s);
+    end
+
+    // An odd number of four-branch steps visits all sixteen branches in turn. Steps
+    // of two samples or more keep four streams that follow the writers within the
+    // slice's one output a cycle.
+    for (int s = 0; s < SLICES; s++)
+      for (int c = 0; c < BANDS; c++) begin
+        incr = (32'(rng.range(2, 3)) << 24) | (32'(2 * rng.range(0, 7) + 1) << 20);
+        shape_context(s, c, c, incr, make_fraction(4), rng.range(0, 9));
+      end
+    for (int b = 0; b < BANDS; b++) wait_words(b, 100);
+    for (int s = 0; s < SLICES; s++)
+      for (int c = 0; c < BANDS; c++) restart_context(s, c, 40);
+    wait_core(600);
+
+    for (int s = 0; s < SLICES; s++) begin
+      settle_streams(s, BANDS, 2000);
+      for (int c = 0; c < BANDS; c++)
+        if (checkers[s][c].received < 32)
+          fail($sformatf("slice %0d context %0d gave %0d outputs, fewer than two rounds of the branches", s, c,
+                         checkers[s][c].received));
+      check_statuses(s, BANDS);
+      if (lower_seen[s][0] == 0 || lower_seen[s][1] == 0 || upper_seen[s][0] == 0 || upper_seen[s][1] == 0)
+        fail($sformatf("slice %0d did not reach both limits on I and Q", s));
+      note($sformatf("slice %0d: %0d, %0d, %0d and %0d outputs, I at %0d %0d times and at 127 %0d times, Q %0d and %0d",
+                     s, checkers[s][0].received, checkers[s][1].received, checkers[s][2].received,
+                     checkers[s][3].received, lower_limit(), lower_seen[s][0], upper_seen[s][0], lower_seen[s][1],
+                     upper_seen[s][1]));
+    end
+    reg_check(REG_ID);
+    drain();
+  endtask
+
   // MAIN
   initial begin
     errors = 0;
@@ -2688,6 +2769,9 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.0;
     if (!$value$plusargs("contexts=%d", context_count)) context_count = CONTEXTS;
+    if (!read_version()) fail($sformatf("version %0d is not 1, 2 or 3", design_version));
+    note($sformatf("design version %0d, ID %08h, outputs limited to %0d and 127", design_version, identity(),
+                   lower_limit()));
     adc_period = 24.4379;
     ring_period = 40.0;
     scan_period = 40.0;
@@ -2722,6 +2806,8 @@
       steady_until[s] = -1;
       steady_missed[s] = 0;
       answer_moved[s] = 0;
+      lower_seen[s] = '{0, 0};
+      upper_seen[s] = '{0, 0};
       coef_model[s][0] = new();
       coef_model[s][1] = new();
       for (int c = 0; c < CONTEXTS; c++) begin
@@ -2739,6 +2825,7 @@
       "contention": watchdog_ns = 600_000.0;
       "single", "coef", "workload", "lap", "adc_reset": watchdog_ns = 400_000.0;
       "wptr": watchdog_ns = 800_000.0;
+      "limits": watchdog_ns = 500_000.0;
       default: watchdog_ns = 250_000.0;
     endcase
     run_started = 1'b1;
@@ -2774,6 +2861,7 @@
       "ready": test_ready();
       "lap": test_lap();
       "wptr": test_wptr();
+      "limits": test_limits();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
