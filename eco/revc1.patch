--- a/rtl/top/rsw_reg_ring_node.sv
+++ b/rtl/top/rsw_reg_ring_node.sv
@@ -24,6 +24,9 @@
   localparam logic [7:0] STATUS_UNKNOWN = 8'h03;
   localparam logic [4:0] LAST_POSITION = 5'd19;
 
+  logic        idle_seen;     // a cycle without frame since reset
+  logic        frame;         // frame bit of a frame whose byte 0 was seen
+  logic        dropped;       // a frame that was running at release
   logic [4:0]  position;      // byte number held in the output register
   logic [4:0]  in_position;   // byte number arriving now
   logic        addressed;
@@ -41,9 +44,23 @@
   logic [7:0]  status;
   logic [7:0]  read_byte;
 
+  // FRAME START
+  // A frame already running when the node leaves reset was cut by the reset, or
+  // its first bytes met the reset synchronizer. It is dropped whole: frames are
+  // taken only after a cycle without frame seen out of reset.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      idle_seen <= 1'b0;
+    end else if (!in_frame) begin
+      idle_seen <= 1'b1;
+    end
+  end
+
+  assign frame = in_frame && idle_seen;
+  assign dropped = in_frame && !idle_seen;
+
   // BYTE POSITION
-  // Byte 0 follows a cycle without frame, and the output register holds no frame
-  // after reset, so a frame already running at release starts at byte 0.
+  // Byte 0 follows a cycle without frame.
   always_comb begin
     if (!out_frame) begin
       in_position = 5'd0;
@@ -63,10 +80,10 @@
       command_read <= 1'b0;
     end else begin
       position <= in_position;
-      if (in_frame && in_position == 5'd0) begin
+      if (frame && in_position == 5'd0) begin
         addressed <= in_data == NODE_ADDRESS;
       end
-      if (in_frame && in_position == 5'd1) begin
+      if (frame && in_position == 5'd1) begin
         command_write <= in_data == COMMAND_WRITE;
         command_read <= in_data == COMMAND_READ;
       end
@@ -94,7 +111,7 @@
   // ACCESS START
   // The access starts when byte 8 arrives, so a frame that ends after byte 7
   // starts nothing.
-  assign access_start = in_frame && in_position == 5'd8 && addressed
+  assign access_start = frame && in_position == 5'd8 && addressed
                         && (command_write || command_read) && access_idle;
 
   // ANSWER
@@ -143,8 +160,8 @@
     endcase
   end
 
-  assign status_byte = in_frame && addressed && in_position == 5'd14;
-  assign data_byte = in_frame && read_answered && (in_position >= 5'd15) && (in_position <= 5'd18);
+  assign status_byte = frame && addressed && in_position == 5'd14;
+  assign data_byte = frame && read_answered && (in_position >= 5'd15) && (in_position <= 5'd18);
 
   // RING OUTPUT
   always_ff @(posedge clk or negedge rst_n) begin
@@ -152,11 +169,13 @@
       out_data <= '0;
       out_frame <= 1'b0;
     end else begin
-      out_frame <= in_frame;
+      out_frame <= frame;
       if (status_byte) begin
         out_data <= status;
       end else if (data_byte) begin
         out_data <= read_byte;
+      end else if (dropped) begin
+        out_data <= '0;
       end else begin
         out_data <= in_data;
       end
