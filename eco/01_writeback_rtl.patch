diff -u a/rtl/zrop_cache_ctrl.sv b/rtl/zrop_cache_ctrl.sv
--- a/rtl/zrop_cache_ctrl.sv
+++ b/rtl/zrop_cache_ctrl.sv
@@ -61,6 +61,9 @@
   logic flush_pending;
   logic clear_pending;
   logic discard_pending;
+  logic writeback_pending;
+  logic writeback_mode;
+  logic writeback_start;
   logic flushing;
   logic commit_wait;
   logic drained;
@@ -90,7 +93,7 @@
 
   // Close the quad port
   assign commit_wait = commit_req && !commit_ack;
-  assign accept_open = !flush_pending && !clear_pending && !discard_pending && !commit_wait;
+  assign accept_open = !flush_pending && !clear_pending && !discard_pending && !writeback_pending && !writeback_mode && !commit_wait;
 
   // Wait for a drained pipeline
   // Act only after quad_ready has been low and every accepted quad has left, so that the
@@ -104,6 +107,7 @@
   assign copy = drained && commit_wait;
   assign clear_all = drained && !commit_wait && !flush_pending && clear_pending;
   assign discard = drained && !commit_wait && !flush_pending && !clear_pending && discard_pending;
+  assign writeback_start = drained && !commit_wait && !flush_pending && !clear_pending && !discard_pending && writeback_pending;
 
   // Pick the slot
   assign chosen_slot = state == FLUSH ? flush_slot : victim_slot;
@@ -139,7 +143,7 @@
       RUN: begin
         if (miss) begin
           state_next = DRAIN;
-        end else if (drained && !commit_wait && flush_pending) begin
+        end else if (drained && !commit_wait && (flush_pending || writeback_start)) begin
           state_next = FLUSH;
         end
       end
@@ -167,7 +171,7 @@
           evict_start = 1'b1;
           state_next = EVICT;
         end else begin
-          invalidate = 1'b1;
+          invalidate = !writeback_mode;
           flush_done = 1'b1;
           state_next = RUN;
         end
@@ -235,7 +239,7 @@
       clear_pending <= 1'b0;
       discard_pending <= 1'b0;
     end else begin
-      if (flush_done) begin
+      if (flush_done && !writeback_mode) begin
         flush_pending <= 1'b0;
       end else if (bcast_seen && bcast_seen_op == zrop_pkg::BCAST_FLUSH) begin
         flush_pending <= 1'b1;
@@ -253,6 +257,30 @@
     end
   end
 
+  // Hold a write-back until its sequence starts
+  // A write-back sampled after the start is a new one, so that it waits behind a clear or discard
+  // that came before it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      writeback_pending <= 1'b0;
+    end else if (writeback_start) begin
+      writeback_pending <= 1'b0;
+    end else if (bcast_seen && bcast_seen_op == zrop_pkg::BCAST_WRITEBACK) begin
+      writeback_pending <= 1'b1;
+    end
+  end
+
+  // Mark a flush sequence as a write-back to its end
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      writeback_mode <= 1'b0;
+    end else if (writeback_start) begin
+      writeback_mode <= 1'b1;
+    end else if (flush_done) begin
+      writeback_mode <= 1'b0;
+    end
+  end
+
   // Count broadcasts in Gray code
   always_comb begin
     for (int position = 0; position < 4; position++) begin
@@ -286,7 +314,7 @@
     if (rst) begin
       busy <= 1'b0;
     end else begin
-      busy <= head_valid || !stages_empty || result_valid || !run || flush_pending || clear_pending || discard_pending || commit_wait || bcast_seen;
+      busy <= head_valid || !stages_empty || result_valid || !run || flush_pending || clear_pending || discard_pending || writeback_pending || commit_wait || bcast_seen;
     end
   end
 
diff -u a/rtl/zrop_pkg.sv b/rtl/zrop_pkg.sv
--- a/rtl/zrop_pkg.sv
+++ b/rtl/zrop_pkg.sv
@@ -67,6 +67,7 @@
   localparam logic [1:0] BCAST_FLUSH = 2'd0;
   localparam logic [1:0] BCAST_CLEAR = 2'd1;
   localparam logic [1:0] BCAST_DISCARD = 2'd2;
+  localparam logic [1:0] BCAST_WRITEBACK = 2'd3;
 
   // Active render state, copied from the staging registers at a commit
   typedef struct packed {
