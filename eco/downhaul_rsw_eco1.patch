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
 
