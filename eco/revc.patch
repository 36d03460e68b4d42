--- a/rtl/slice/rsw_out_fifo.sv
+++ b/rtl/slice/rsw_out_fifo.sv
@@ -18,7 +18,8 @@
   input  logic       pool_ready
 );
 
-  // Nine entries suffice because the output register holds the tenth sample that may wait between pick and transfer
+  // Nine entries were sized for a single output register. With two output
+  // registers a stalled pool holds at most eight samples here.
   localparam int ENTRIES = 9;
   localparam logic [3:0] CREDITS = 4'd10;
 
@@ -36,8 +37,16 @@
   logic [ENTRIES-1:0]   entry_clk;
   entry_t               head;
   logic                 head_occupied;
-  logic                 move;
   logic                 load;
+  entry_t [1:0]         outgoing;
+  logic [1:0]           outgoing_full;
+  logic [1:0]           outgoing_write;  // one-hot, register that the head loads into
+  logic [1:0]           loaded;
+  logic [1:0]           freed;
+  logic                 select;          // register on the port
+  logic                 moved;           // a sample left in the previous cycle
+  logic                 valid_if_held;
+  logic                 valid_if_ready;
   logic [3:0]           credit;
   logic [3:0]           credit_kept;
 
@@ -69,9 +78,8 @@
 
   assign head_occupied = (occupied & read_pointer) != '0;
 
-  // Only the load enable, pointers and credit see the late ready
-  assign move = pool_valid && pool_ready;
-  assign load = head_occupied && (!pool_valid || pool_ready);
+  // The head loads into a free register or into the one that moved freed
+  assign load = head_occupied && ((outgoing_write & ~outgoing_full) != '0 || moved);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -89,27 +97,49 @@
     end
   end
 
-  // OUTPUT REGISTER
+  // OUTPUT REGISTERS
+  assign loaded = load ? outgoing_write : 2'b00;
+  assign freed = moved ? 2'b01 << !select : 2'b00;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pool_valid <= 1'b0;
-      pool_ctx <= '0;
-      pool_epoch <= 1'b0;
-      pool_i <= '0;
-      pool_q <= '0;
+      outgoing <= '0;
+      outgoing_full <= '0;
+      outgoing_write <= 2'b01;
     end else begin
+      for (int e = 0; e < 2; e++) begin
+        if (loaded[e]) begin
+          outgoing[e] <= head;
+        end
+      end
+      outgoing_full <= (outgoing_full & ~freed) | loaded;
       if (load) begin
-        pool_valid <= 1'b1;
-        pool_ctx <= head.context_id;
-        pool_epoch <= head.epoch;
-        pool_i <= head.i;
-        pool_q <= head.q;
-      end else if (move) begin
-        pool_valid <= 1'b0;
+        outgoing_write <= {outgoing_write[0], outgoing_write[1]};
       end
     end
   end
 
+  // PORT
+  // A transfer only turns the select and sets moved, so that pool_ready reaches
+  // select, moved and pool_valid through one gate each. The emptied register is
+  // freed, and its credit returned, in the cycle after.
+  assign valid_if_held = pool_valid || loaded[select];
+  assign valid_if_ready = pool_valid ? (outgoing_full[!select] && !moved) || loaded[!select] : valid_if_held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select <= 1'b0;
+      moved <= 1'b0;
+      pool_valid <= 1'b0;
+    end else begin
+      select <= pool_ready ? select ^ pool_valid : select;
+      moved <= pool_valid && pool_ready;
+      pool_valid <= pool_ready ? valid_if_ready : valid_if_held;
+    end
+  end
+
+  assign {pool_ctx, pool_epoch, pool_i, pool_q} = outgoing[select];
+
   // CREDIT COUNTER
   assign credit_kept = credit - 4'(issue);
   assign credit_available = credit != 4'd0;
@@ -118,7 +148,7 @@
     if (!rst_n) begin
       credit <= CREDITS;
     end else begin
-      credit <= move ? credit_kept + 4'd1 : credit_kept;
+      credit <= moved ? credit_kept + 4'd1 : credit_kept;
     end
   end
 
@@ -133,9 +163,66 @@
     if (!rst_n && reset_cycles == 2'd3) checks_armed <= 1'b1;
   end
 
+  // REFERENCE QUEUE
+  // Every sample that leaves the head must reach the port in order and once. Four
+  // places let an overfilled stage show as a third sample.
+  entry_t     reference [4];
+  logic [1:0] reference_write;
+  logic [1:0] reference_read;
+  logic [1:0] reference_count;
+  logic [3:0] pipeline_count;  // issued, not yet written
+  logic       transfer;
+  logic [3:0] credit_before;
+  logic       issue_before;
+  logic [1:0] transfer_before;  // the previous two cycles
+
+  // The slice may hold ten samples, whatever the credits allow
+  localparam int HELD_LIMIT = 10;
+
+  assign transfer = pool_valid && pool_ready;
+  assign reference_count = reference_write - reference_read;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reference_write <= '0;
+      reference_read <= '0;
+      pipeline_count <= '0;
+      credit_before <= CREDITS;
+      issue_before <= 1'b0;
+      transfer_before <= '0;
+    end else begin
+      if (load) begin
+        reference_write <= reference_write + 2'd1;
+      end
+      if (transfer) begin
+        reference_read <= reference_read + 2'd1;
+      end
+      pipeline_count <= pipeline_count + 4'(issue) - 4'(write_valid);
+      credit_before <= credit;
+      issue_before <= issue;
+      transfer_before <= {transfer_before[0], transfer};
+    end
+  end
+
+  always @(posedge clk) begin
+    if (load) reference[reference_write] <= head;
+  end
+
   // CHECKS
   assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) write_valid |-> (occupied & write_pointer) == '0);
   assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) issue |-> credit != 4'd0);
   assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) credit <= CREDITS);
+  stage_holds_two: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) reference_count <= 2'd2);
+  stage_valid: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) pool_valid == (reference_count != 2'd0));
+  stage_order: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    pool_valid |-> {pool_ctx, pool_epoch, pool_i, pool_q} === reference[reference_read]);
+  offer_held: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    pool_valid && !pool_ready |=> pool_valid && $stable({pool_ctx, pool_epoch, pool_i, pool_q}));
+  credits_counted: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    5'(credit) + 5'(pipeline_count) + 5'($countones(occupied)) + 5'(reference_count) + 5'(moved) == 5'(CREDITS));
+  credit_after_transfer: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    credit == credit_before - 4'(issue_before) + 4'(transfer_before[1]));
+  ten_held: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
+    5'(pipeline_count) + 5'($countones(occupied)) + 5'(reference_count) <= 5'(HELD_LIMIT));
 
 endmodule
