diff -u a/rtl/zrop_cache_ctrl.sv b/rtl/zrop_cache_ctrl.sv
--- a/rtl/zrop_cache_ctrl.sv
+++ b/rtl/zrop_cache_ctrl.sv
@@ -19,6 +19,7 @@
   output logic fill_done,
   output logic clean,
   output logic invalidate,
+  output logic writeback_end,
   output logic clear_all,
   output logic discard,
   output logic evict_start,
@@ -61,6 +62,9 @@
   logic flush_pending;
   logic clear_pending;
   logic discard_pending;
+  logic writeback_pending;
+  logic writeback_mode;
+  logic writeback_start;
   logic flushing;
   logic commit_wait;
   logic drained;
@@ -90,7 +94,7 @@
 
   // Close the quad port
   assign commit_wait = commit_req && !commit_ack;
-  assign accept_open = !flush_pending && !clear_pending && !discard_pending && !commit_wait;
+  assign accept_open = !flush_pending && !clear_pending && !discard_pending && !writeback_pending && !writeback_mode && !commit_wait;
 
   // Wait for a drained pipeline
   // Act only after quad_ready has been low and every accepted quad has left, so that the
@@ -104,6 +108,7 @@
   assign copy = drained && commit_wait;
   assign clear_all = drained && !commit_wait && !flush_pending && clear_pending;
   assign discard = drained && !commit_wait && !flush_pending && !clear_pending && discard_pending;
+  assign writeback_start = drained && !commit_wait && !flush_pending && !clear_pending && !discard_pending && writeback_pending;
 
   // Pick the slot
   assign chosen_slot = state == FLUSH ? flush_slot : victim_slot;
@@ -139,7 +144,7 @@
       RUN: begin
         if (miss) begin
           state_next = DRAIN;
-        end else if (drained && !commit_wait && flush_pending) begin
+        end else if (drained && !commit_wait && (flush_pending || writeback_start)) begin
           state_next = FLUSH;
         end
       end
@@ -175,6 +180,9 @@
     endcase
   end
 
+  // Keep the slots valid at the end of a write-back
+  assign writeback_end = flush_done && writeback_mode;
+
   // Register the state, slot and flush mode
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -235,7 +243,7 @@
       clear_pending <= 1'b0;
       discard_pending <= 1'b0;
     end else begin
-      if (flush_done) begin
+      if (flush_done && !writeback_mode) begin
         flush_pending <= 1'b0;
       end else if (bcast_seen && bcast_seen_op == zrop_pkg::BCAST_FLUSH) begin
         flush_pending <= 1'b1;
@@ -253,6 +261,30 @@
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
@@ -286,7 +318,7 @@
     if (rst) begin
       busy <= 1'b0;
     end else begin
-      busy <= head_valid || !stages_empty || result_valid || !run || flush_pending || clear_pending || discard_pending || commit_wait || bcast_seen;
+      busy <= head_valid || !stages_empty || result_valid || !run || flush_pending || clear_pending || discard_pending || writeback_pending || commit_wait || bcast_seen;
     end
   end
 
diff -u a/rtl/zrop_core.sv b/rtl/zrop_core.sv
--- a/rtl/zrop_core.sv
+++ b/rtl/zrop_core.sv
@@ -115,6 +115,7 @@
   logic fill_done;
   logic clean;
   logic invalidate;
+  logic writeback_end;
   logic clear_all;
   logic discard;
   logic [21:0] tag_addr;
@@ -188,6 +189,7 @@
     .clean(clean),
     .clean_slot(slot),
     .invalidate(invalidate),
+    .writeback_end(writeback_end),
     .clear_all(clear_all),
     .discard(discard),
     .tag_slot(chosen_slot),
@@ -404,6 +406,7 @@
     .fill_done(fill_done),
     .clean(clean),
     .invalidate(invalidate),
+    .writeback_end(writeback_end),
     .clear_all(clear_all),
     .discard(discard),
     .evict_start(evict_start),
diff -u a/rtl/zrop_lookup.sv b/rtl/zrop_lookup.sv
--- a/rtl/zrop_lookup.sv
+++ b/rtl/zrop_lookup.sv
@@ -22,6 +22,7 @@
   input  logic clean,
   input  logic [2:0] clean_slot,
   input  logic invalidate,
+  input  logic writeback_end,
   input  logic clear_all,
   input  logic discard,
   input  logic [2:0] tag_slot,
@@ -154,7 +155,7 @@
       valid <= '0;
       dirty <= '0;
     end else if (invalidate || discard) begin
-      valid <= '0;
+      valid <= writeback_end ? valid : '0;
       dirty <= '0;
     end else if (clear_all) begin
       dirty <= dirty | valid;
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
