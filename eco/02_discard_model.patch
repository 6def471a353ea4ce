diff --git a/model/test_zrop_model.py b/model/test_zrop_model.py
index ab7d28b..22250e2 100644
--- a/model/test_zrop_model.py
+++ b/model/test_zrop_model.py
@@ -4,7 +4,7 @@ import pytest
 
 from model.zrop_model import (
     ALWAYS, BOUNDS_MAX, BOUNDS_MIN, CLEAR, CLEAR_DEPTH, CLEAR_STENCIL, COMMIT,
-    DECR_CLAMP, DECR_WRAP, DEPTH_CTRL, DEPTH_MAX, EQUAL, FIELD_MASKS, FLUSH,
+    DECR_CLAMP, DECR_WRAP, DEPTH_CTRL, DEPTH_MAX, DISCARD, EQUAL, FIELD_MASKS, FLUSH,
     GEQUAL, GREATER, INCR_CLAMP, INCR_WRAP, INVERT, KEEP, LEQUAL, LESS, NEVER,
     NOTEQUAL, REPLACE, SAMPLE_PATTERN, STATUS, STENCIL_BACK, STENCIL_BACK_OPS,
     STENCIL_FRONT, STENCIL_FRONT_OPS, ZERO, L2Memory, RenderState, ZropModel,
@@ -471,6 +471,166 @@ def test_core_reset_drops_dirty_data():
     assert model.stored_quad(0, 0) == [0] * 16
 
 
+# Discard
+
+def dirty_tiles(model, tiles):
+    # Fill tiles from L2 and write one quad of each
+    for tile in tiles:
+        paint(model, 4 * tile, 0, [0x10 + tile] * 4, tile)
+    assert all(model.slots[model.resident[tile]].dirty for tile in tiles)
+
+
+def test_discard_drops_dirty_tiles():
+    model = new_model()
+    dirty_tiles(model, [1, 2, 3])
+    del model.l2_log[:]
+    model.broadcast(DISCARD)
+
+    # Check nothing is written back and every slot is invalid
+    assert model.l2_log == []
+    assert model.l2.written == {}
+    assert model.resident == {}
+    assert all(not slot.valid and not slot.dirty for slot in model.slots)
+    assert model.ring_read(STATUS) == 0x10
+
+    # Check a resident tile misses and reads L2 as it was
+    assert model.stored_quad(8, 0)[0] == hash32(2 * 256)
+    model.quad(8, 0, 1, 0, 0, 0)
+    assert model.l2_log == [('read', 2)]
+    assert model.stored_quad(8, 0) == [hash32(2 * 256 + index) for index in range(16)]
+    assert model.resident == {2: 0}
+
+
+def test_discard_sees_written_back_tile():
+    model = new_model()
+    paint(model, 0, 0, [0x77] * 4, 0x33)
+
+    # Evict tile 0 with its write, then discard the rest
+    for tile in range(1, 9):
+        model.quad(4 * tile, 0, 1, 0, 0, 0)
+    assert 0 in model.l2.written
+    paint(model, 4 * 8, 0, [5] * 4, 5)
+    del model.l2_log[:]
+    model.broadcast(DISCARD)
+    assert model.l2_log == []
+
+    # Check the refill of tile 0 returns the written-back data, and tile 8 its initial data
+    model.quad(0, 0, 1, 0, 0, 0)
+    model.quad(4 * 8, 0, 1, 0, 0, 0)
+    assert model.l2_log == [('read', 0), ('read', 8)]
+    assert model.stored_quad(0, 0) == [0x3300_0077] * 16
+    assert model.stored_quad(4 * 8, 0)[0] == hash32(8 * 256)
+
+
+def test_discard_drops_cleared_tiles():
+    model = clear_setup()
+    model.broadcast(DISCARD)
+    assert model.l2.written == {}
+
+    # Check the refill sees L2, not the fast-clear value
+    model.quad(1, 0, 1, 0, 0, 0)
+    assert model.stored_quad(1, 0)[0] == hash32(16)
+    assert model.slots[0].flags == [False] * 16
+    assert model.ring_read(STATUS) == 0x20
+
+
+def test_discard_keeps_state_and_lru():
+    model = new_model()
+    configure(model, {DEPTH_CTRL: depth_ctrl(GREATER, test=True), CLEAR_DEPTH: 9})
+    for tile in range(8):
+        model.quad(4 * tile, 0, 1, 0, 0, 0)
+    model.broadcast(DISCARD)
+
+    # Check refills take the lowest invalid slots and the active state stays
+    model.quad(4 * 20, 0, 1, 0, 0, 0)
+    model.quad(4 * 21, 0, 1, 0, 0, 0)
+    assert model.resident == {20: 0, 21: 1}
+    assert model.state.depth_func == GREATER
+    assert model.fast_clear == 0
+
+
+def test_reserved_op_ignored():
+    model = new_model()
+    dirty_tiles(model, [4, 5])
+    resident = dict(model.resident)
+    model.broadcast(3)
+
+    # Check tiles stay resident and dirty, with no count
+    assert model.resident == resident
+    assert all(model.slots[index].dirty for index in resident.values())
+    assert model.ring_read(STATUS) == 0
+    model.broadcast_together({3})
+    assert model.ring_read(STATUS) == 0
+    assert model.waiting == set()
+
+
+def test_discards_merge():
+    model = new_model()
+    dirty_tiles(model, [1])
+    for _ in range(3):
+        model.post_broadcast(DISCARD)
+    model.act_on_broadcasts()
+    assert model.ring_read(STATUS) == 0x10
+    assert model.resident == {}
+
+    # Check a discard after the first acted counts again
+    model.broadcast_together([DISCARD, DISCARD])
+    assert model.ring_read(STATUS) == 0x20
+
+
+@pytest.mark.parametrize('ops', [
+    [DISCARD, FLUSH],
+    [FLUSH, DISCARD],
+    [DISCARD, CLEAR, FLUSH],
+    [CLEAR, DISCARD, FLUSH, DISCARD],
+])
+def test_flush_before_discard(ops):
+    model = new_model()
+    dirty_tiles(model, [6, 2])
+    del model.l2_log[:]
+
+    # Check the flush writes back both tiles first, whatever the arrival order
+    model.broadcast_together(ops)
+    assert [entry[:2] for entry in model.l2_log] == [('write', 6), ('write', 2)]
+    assert model.resident == {}
+    assert model.ring_read(STATUS) == len(set(ops)) << 4
+    model.quad(4 * 6, 0, 1, 0, 0, 0)
+    assert model.stored_quad(4 * 6, 0) == [0x0600_0016] * 16
+
+
+@pytest.mark.parametrize('ops', [[DISCARD, CLEAR], [CLEAR, DISCARD]])
+def test_clear_before_discard(ops):
+    model = new_model()
+    configure(model, {CLEAR_DEPTH: 0x123456, CLEAR_STENCIL: 0x5A})
+    dirty_tiles(model, [3])
+    del model.l2_log[:]
+
+    # Check a clear ahead of a discard leaves L2 alone and loads the clear value
+    model.broadcast_together(ops)
+    assert model.l2_log == []
+    assert model.resident == {}
+    assert model.fast_clear == 0x5A12_3456
+    assert model.ring_read(STATUS) == 0x20
+
+
+def test_core_reset_drops_waiting_discard():
+    model = new_model()
+    dirty_tiles(model, [1, 2])
+    model.post_broadcast(DISCARD)
+    model.post_broadcast(FLUSH)
+    model.core_reset()
+
+    # Check nothing acts, is written or counted
+    model.act_on_broadcasts()
+    assert model.l2.written == {}
+    assert model.ring_read(STATUS) == 0
+    assert model.resident == {}
+
+    # Check a discard after the reset counts on its own
+    model.broadcast(DISCARD)
+    assert model.ring_read(STATUS) == 0x10
+
+
 # Register ring
 
 def test_ring_registers():
@@ -490,12 +650,12 @@ def test_ring_registers():
     assert model.ring_write(STATUS, 0x4)
     assert model.ring_read(STATUS) == 0
 
-    # Check completion count with reserved ops and wrap
-    model.broadcast(2)
+    # Check completion count with the reserved op and wrap
     model.broadcast(3)
     assert model.ring_read(STATUS) == 0
     for count in range(1, 18):
-        model.broadcast(count & 1)
+        model.broadcast(count % 3)
+        model.broadcast(3)
         assert model.ring_read(STATUS) == (count & 15) << 4
 
 
diff --git a/model/zrop_model.py b/model/zrop_model.py
index 54feed6..2d7265a 100644
--- a/model/zrop_model.py
+++ b/model/zrop_model.py
@@ -50,6 +50,7 @@ KEEP, ZERO, REPLACE, INCR_CLAMP, DECR_CLAMP, INVERT, INCR_WRAP, DECR_WRAP = rang
 # Broadcast operations
 FLUSH = 0
 CLEAR = 1
+DISCARD = 2
 
 StencilState = namedtuple(
     'StencilState',
@@ -362,18 +363,35 @@ class ZropModel:
                     slot.flags = [True] * QUADS_PER_TILE
                     slot.dirty = True
 
-        # Ignore reserved ops without counting a completion
+        # Invalidate every slot, dropping dirty data without a write-back
+        elif op == DISCARD:
+            for slot in self.slots:
+                self._invalidate(slot)
+
+        # Ignore the reserved op without counting a completion
         else:
             return
 
         self.completions += 1
 
-    def broadcast_together(self, ops):
-        # Run a flush before a clear, each once however often it arrived
-        for op in (FLUSH, CLEAR):
-            if op in ops:
+    def post_broadcast(self, op):
+        # Hold an op until the slice drains, merging a repeat into the waiting one
+        check_width('broadcast op', op, 2)
+        if op in (FLUSH, CLEAR, DISCARD):
+            self.waiting.add(op)
+
+    def act_on_broadcasts(self):
+        # Run waiting ops as flush, clear, discard, each once however often it arrived
+        waiting, self.waiting = self.waiting, set()
+        for op in (FLUSH, CLEAR, DISCARD):
+            if op in waiting:
                 self.broadcast(op)
 
+    def broadcast_together(self, ops):
+        for op in ops:
+            self.post_broadcast(op)
+        self.act_on_broadcasts()
+
     # Reset
 
     def core_reset(self):
@@ -387,8 +405,9 @@ class ZropModel:
         self.state = RenderState(self.active)
         self.fast_clear = 0
 
-        # Clear the count with every other core register
+        # Clear the count and drop waiting broadcasts with every other core register
         self.completions = 0
+        self.waiting = set()
 
     # Quads
 
