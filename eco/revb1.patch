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
