diff --git a/rtl/zrop_cache_ctrl.sv b/rtl/zrop_cache_ctrl.sv
index 323288f..2c7aa8c 100644
--- a/rtl/zrop_cache_ctrl.sv
+++ b/rtl/zrop_cache_ctrl.sv
@@ -20,6 +20,7 @@ module zrop_cache_ctrl (
   output logic clean,
   output logic invalidate,
   output logic clear_all,
+  output logic discard,
   output logic evict_start,
   output logic evict_read,
   output logic [6:0] evict_row,
@@ -59,6 +60,7 @@ module zrop_cache_ctrl (
   logic [1:0] bcast_seen_op;
   logic flush_pending;
   logic clear_pending;
+  logic discard_pending;
   logic flushing;
   logic commit_wait;
   logic drained;
@@ -88,7 +90,7 @@ module zrop_cache_ctrl (
 
   // Close the quad port
   assign commit_wait = commit_req && !commit_ack;
-  assign accept_open = !flush_pending && !clear_pending && !commit_wait;
+  assign accept_open = !flush_pending && !clear_pending && !discard_pending && !commit_wait;
 
   // Wait for a drained pipeline
   // Act only after quad_ready has been low and every accepted quad has left, so that the
@@ -101,6 +103,7 @@ module zrop_cache_ctrl (
   // Order the actions
   assign copy = drained && commit_wait;
   assign clear_all = drained && !commit_wait && !flush_pending && clear_pending;
+  assign discard = drained && !commit_wait && !flush_pending && !clear_pending && discard_pending;
 
   // Pick the slot
   assign chosen_slot = state == FLUSH ? flush_slot : victim_slot;
@@ -230,6 +233,7 @@ module zrop_cache_ctrl (
     if (rst) begin
       flush_pending <= 1'b0;
       clear_pending <= 1'b0;
+      discard_pending <= 1'b0;
     end else begin
       if (flush_done) begin
         flush_pending <= 1'b0;
@@ -241,6 +245,11 @@ module zrop_cache_ctrl (
       end else if (bcast_seen && bcast_seen_op == zrop_pkg::BCAST_CLEAR) begin
         clear_pending <= 1'b1;
       end
+      if (discard) begin
+        discard_pending <= 1'b0;
+      end else if (bcast_seen && bcast_seen_op == zrop_pkg::BCAST_DISCARD) begin
+        discard_pending <= 1'b1;
+      end
     end
   end
 
@@ -256,7 +265,7 @@ module zrop_cache_ctrl (
   always_ff @(posedge clk) begin
     if (rst) begin
       bcast_count_gray <= '0;
-    end else if (flush_done || clear_all) begin
+    end else if (flush_done || clear_all || discard) begin
       bcast_count_gray <= count_next ^ (count_next >> 1);
     end
   end
@@ -277,7 +286,7 @@ module zrop_cache_ctrl (
     if (rst) begin
       busy <= 1'b0;
     end else begin
-      busy <= head_valid || !stages_empty || result_valid || !run || flush_pending || clear_pending || commit_wait || bcast_seen;
+      busy <= head_valid || !stages_empty || result_valid || !run || flush_pending || clear_pending || discard_pending || commit_wait || bcast_seen;
     end
   end
 
diff --git a/rtl/zrop_core.sv b/rtl/zrop_core.sv
index 8d8be96..55dcc1d 100644
--- a/rtl/zrop_core.sv
+++ b/rtl/zrop_core.sv
@@ -111,6 +111,7 @@ module zrop_core #(
   logic clean;
   logic invalidate;
   logic clear_all;
+  logic discard;
   logic [21:0] tag_addr;
   logic evict_start;
   logic evict_read;
@@ -183,6 +184,7 @@ module zrop_core #(
     .clean_slot(slot),
     .invalidate(invalidate),
     .clear_all(clear_all),
+    .discard(discard),
     .tag_slot(chosen_slot),
     .tag_addr(tag_addr),
     .victim_slot(victim_slot),
@@ -379,6 +381,7 @@ module zrop_core #(
     .clean(clean),
     .invalidate(invalidate),
     .clear_all(clear_all),
+    .discard(discard),
     .evict_start(evict_start),
     .evict_read(evict_read),
     .evict_row(evict_row),
diff --git a/rtl/zrop_lookup.sv b/rtl/zrop_lookup.sv
index bec6ddb..4992d4e 100644
--- a/rtl/zrop_lookup.sv
+++ b/rtl/zrop_lookup.sv
@@ -23,6 +23,7 @@ module zrop_lookup (
   input  logic [2:0] clean_slot,
   input  logic invalidate,
   input  logic clear_all,
+  input  logic discard,
   input  logic [2:0] tag_slot,
   output logic [21:0] tag_addr,
   output logic [2:0] victim_slot,
@@ -152,7 +153,7 @@ module zrop_lookup (
     if (rst) begin
       valid <= '0;
       dirty <= '0;
-    end else if (invalidate) begin
+    end else if (invalidate || discard) begin
       valid <= '0;
       dirty <= '0;
     end else if (clear_all) begin
diff --git a/rtl/zrop_pkg.sv b/rtl/zrop_pkg.sv
index 28cee4c..dad40eb 100644
--- a/rtl/zrop_pkg.sv
+++ b/rtl/zrop_pkg.sv
@@ -66,6 +66,7 @@ package zrop_pkg;
   // Broadcast operations
   localparam logic [1:0] BCAST_FLUSH = 2'd0;
   localparam logic [1:0] BCAST_CLEAR = 2'd1;
+  localparam logic [1:0] BCAST_DISCARD = 2'd2;
 
   // Active render state, copied from the staging registers at a commit
   typedef struct packed {
