diff -u a/model/test_zrop_model.py b/model/test_zrop_model.py
--- a/model/test_zrop_model.py
+++ b/model/test_zrop_model.py
@@ -7,7 +7,7 @@
     DECR_CLAMP, DECR_WRAP, DEPTH_CTRL, DEPTH_MAX, DISCARD, EQUAL, FIELD_MASKS, FLUSH,
     GEQUAL, GREATER, INCR_CLAMP, INCR_WRAP, INVERT, KEEP, LEQUAL, LESS, NEVER,
     NOTEQUAL, REPLACE, SAMPLE_PATTERN, STATUS, STENCIL_BACK, STENCIL_BACK_OPS,
-    STENCIL_FRONT, STENCIL_FRONT_OPS, ZERO, L2Memory, RenderState, ZropModel,
+    STENCIL_FRONT, STENCIL_FRONT_OPS, WRITEBACK, ZERO, L2Memory, RenderState, ZropModel,
     clamp_depth, depth_ctrl, depths_payload, evaluate_lane, hash32,
     plane_payload, round_half_up, sample_pattern, stencil_ops, stencil_state)
 
@@ -549,21 +549,6 @@
     assert model.fast_clear == 0
 
 
-def test_reserved_op_ignored():
-    model = new_model()
-    dirty_tiles(model, [4, 5])
-    resident = dict(model.resident)
-    model.broadcast(3)
-
-    # Check tiles stay resident and dirty, with no count
-    assert model.resident == resident
-    assert all(model.slots[index].dirty for index in resident.values())
-    assert model.ring_read(STATUS) == 0
-    model.broadcast_together({3})
-    assert model.ring_read(STATUS) == 0
-    assert model.waiting == set()
-
-
 def test_discards_merge():
     model = new_model()
     dirty_tiles(model, [1])
@@ -631,6 +616,214 @@
     assert model.ring_read(STATUS) == 0x10
 
 
+# Write-back
+
+def cleared_words(value):
+    return [value] * 256
+
+
+def test_writeback_keeps_tiles():
+    model = new_model()
+    for tile in (7, 3, 5):
+        paint(model, 4 * tile, 0, [tile] * 4, tile)
+    model.quad(4 * 9, 0, 1, 0, 0, 0)
+    model.quad(4 * 5, 0, 1, 0, 0, 0)
+    resident = dict(model.resident)
+    ranks = list(model.ranks)
+    del model.l2_log[:]
+
+    # Check dirty slots go in slot order and every slot stays valid, clean and in its LRU place
+    model.broadcast(WRITEBACK)
+    assert [entry[:2] for entry in model.l2_log] == [('write', 7), ('write', 3), ('write', 5)]
+    assert model.resident == resident
+    assert model.ranks == ranks
+    assert all(slot.valid and not slot.dirty for slot in model.slots[:4])
+    assert model.ring_read(STATUS) == 0x10
+    assert model.l2.read_words(3)[5] == 0x0300_0003
+
+    # Check later quads hit, and a clean tile is evicted without a write
+    del model.l2_log[:]
+    assert model.stored_quad(4 * 3, 0) == [0x0300_0003] * 16
+    model.quad(4 * 3, 0, 1, 0, 0, 0)
+    assert model.l2_log == []
+    for tile in range(10, 15):
+        model.quad(4 * tile, 0, 1, 0, 0, 0)
+    assert [entry[0] for entry in model.l2_log] == ['read'] * 5
+    model.quad(4 * 15, 0, 1, 0, 0, 0)
+    assert model.l2_log[-1] == ('read', 15)
+    assert 7 not in model.resident
+    assert all(entry[0] == 'read' for entry in model.l2_log)
+
+
+def test_writeback_then_write():
+    model = new_model()
+    paint(model, 0, 0, [1] * 4, 1)
+    model.broadcast(WRITEBACK)
+
+    # Check a write after the write-back makes the slot dirty again
+    paint(model, 1, 0, [2] * 4, 2)
+    assert model.slots[0].dirty
+    del model.l2_log[:]
+    model.broadcast(WRITEBACK)
+    operation, address, beats = model.l2_log[0]
+    assert (operation, address, len(model.l2_log)) == ('write', 0, 1)
+    assert beat_word(beats[0], 0) == 0x0100_0001
+    assert beat_word(beats[2], 0) == 0x0200_0002
+    assert model.ring_read(STATUS) == 0x20
+
+
+def test_writeback_with_no_dirty_slot():
+    model = new_model()
+    configure(model, {DEPTH_CTRL: depth_ctrl(LESS, test=True)})
+    for tile in range(3):
+        model.quad(4 * tile, 0, 1, 0, ALL, 0)
+    del model.l2_log[:]
+
+    # Check the count moves with no L2 traffic
+    model.broadcast(WRITEBACK)
+    assert model.l2_log == []
+    assert model.ring_read(STATUS) == 0x10
+    model.broadcast(WRITEBACK)
+    assert model.ring_read(STATUS) == 0x20
+    assert len(model.resident) == 3
+
+
+def test_writeback_of_flagged_rows():
+    model = clear_setup()
+    paint(model, 1, 0, [7, 7, 7, 7], 0x01)
+    del model.l2_log[:]
+    model.broadcast(WRITEBACK)
+
+    # Check flagged quads go out as the clear value and the tile keeps its flags
+    operation, address, beats = model.l2_log[0]
+    assert (operation, address) == ('write', 0)
+    assert all(beat_word(beats[beat], word) == 0x5A12_3456
+               for beat in range(32) if beat not in (2, 3) for word in range(8))
+    assert all(beat_word(beats[beat], word) == 0x0100_0007 for beat in (2, 3) for word in range(8))
+    assert model.slots[0].flags == [True, False] + [True] * 14
+    assert model.stored_quad(2, 0) == [0x5A12_3456] * 16
+
+    # Check a test on a flagged row still sees the clear value, and leaves the slot clean
+    configure(model, {DEPTH_CTRL: depth_ctrl(EQUAL, test=True)})
+    payload = depths_payload([0x123456, 0x123457, 0x123456, 0])
+    assert model.quad(2, 0, 1, 0, ALL, payload) == 0x0F0F
+    assert not model.slots[0].dirty
+    del model.l2_log[:]
+    model.broadcast(FLUSH)
+    assert model.l2_log == []
+    assert model.ring_read(STATUS) == 0x30
+
+
+def test_writebacks_merge():
+    model = new_model()
+    dirty_tiles(model, [1, 2])
+    del model.l2_log[:]
+    for _ in range(3):
+        model.post_broadcast(WRITEBACK)
+    model.act_on_broadcasts()
+    assert [entry[:2] for entry in model.l2_log] == [('write', 1), ('write', 2)]
+    assert model.ring_read(STATUS) == 0x10
+
+    # Check one sampled while the first runs is counted again and finds nothing dirty
+    model.broadcast_together([WRITEBACK, WRITEBACK])
+    assert len(model.l2_log) == 2
+    assert model.ring_read(STATUS) == 0x20
+
+
+def test_writeback_after_clear_while_writeback_runs():
+    model = new_model()
+    configure(model, {CLEAR_DEPTH: 0x0C0C0C, CLEAR_STENCIL: 0xC3})
+    dirty_tiles(model, [4, 9, 6])
+    del model.l2_log[:]
+
+    # Run the first write-back, then a clear and a second write-back that arrived during it
+    model.broadcast(WRITEBACK)
+    model.broadcast_together([CLEAR, WRITEBACK])
+    assert [entry[:2] for entry in model.l2_log] == [('write', 4), ('write', 9), ('write', 6)] * 2
+    assert model.ring_read(STATUS) == 0x30
+
+    # Check L2 holds the cleared tiles and the slots keep their flags
+    for tile in (4, 9, 6):
+        assert model.l2.read_words(tile) == cleared_words(0xC30C_0C0C)
+        slot = model.slots[model.resident[tile]]
+        assert slot.valid and not slot.dirty and all(slot.flags)
+
+
+@pytest.mark.parametrize('ops', [
+    [CLEAR, DISCARD, WRITEBACK],
+    [WRITEBACK, DISCARD, CLEAR],
+    [DISCARD, WRITEBACK, CLEAR],
+])
+def test_clear_discard_writeback_together(ops):
+    model = new_model()
+    configure(model, {CLEAR_DEPTH: 0x123456, CLEAR_STENCIL: 0x5A})
+    dirty_tiles(model, [3, 8])
+    del model.l2_log[:]
+
+    # Check the discard drops what the clear flagged, so the write-back finds nothing
+    model.broadcast_together(ops)
+    assert model.l2_log == []
+    assert model.l2.written == {}
+    assert model.resident == {}
+    assert model.ring_read(STATUS) == 0x30
+
+
+@pytest.mark.parametrize('ops', [[WRITEBACK, CLEAR], [CLEAR, WRITEBACK]])
+def test_clear_before_writeback(ops):
+    model = new_model()
+    configure(model, {CLEAR_DEPTH: 0x00ABCD, CLEAR_STENCIL: 0x11})
+    dirty_tiles(model, [2])
+    model.quad(4 * 5, 0, 1, 0, 0, 0)
+    del model.l2_log[:]
+
+    # Check every valid tile reaches L2 cleared, the clean one included
+    model.broadcast_together(ops)
+    assert [entry[:2] for entry in model.l2_log] == [('write', 2), ('write', 5)]
+    assert model.l2.read_words(5) == cleared_words(0x1100_ABCD)
+    assert model.ring_read(STATUS) == 0x20
+
+
+@pytest.mark.parametrize('together', [False, True])
+def test_flush_and_writeback(together):
+    model = new_model()
+    dirty_tiles(model, [6, 2])
+    del model.l2_log[:]
+
+    # Check a flush during or beside a write-back writes each tile once and invalidates every slot
+    if together:
+        model.broadcast_together([WRITEBACK, FLUSH])
+    else:
+        model.broadcast(WRITEBACK)
+        model.broadcast(FLUSH)
+    assert [entry[:2] for entry in model.l2_log] == [('write', 6), ('write', 2)]
+    assert model.resident == {}
+    assert model.ring_read(STATUS) == 0x20
+    model.quad(4 * 6, 0, 1, 0, 0, 0)
+    assert model.stored_quad(4 * 6, 0) == [0x0600_0016] * 16
+
+
+def test_discard_before_writeback():
+    model = new_model()
+    dirty_tiles(model, [1])
+    del model.l2_log[:]
+    model.broadcast_together([WRITEBACK, DISCARD])
+    assert model.l2_log == []
+    assert model.ring_read(STATUS) == 0x20
+
+
+def test_core_reset_drops_waiting_writeback():
+    model = new_model()
+    dirty_tiles(model, [1, 2])
+    model.post_broadcast(WRITEBACK)
+    model.core_reset()
+
+    # Check nothing is written or counted
+    model.act_on_broadcasts()
+    assert model.l2.written == {}
+    assert model.ring_read(STATUS) == 0
+    assert model.resident == {}
+
+
 # Register ring
 
 def test_ring_registers():
@@ -650,12 +843,9 @@
     assert model.ring_write(STATUS, 0x4)
     assert model.ring_read(STATUS) == 0
 
-    # Check completion count with the reserved op and wrap
-    model.broadcast(3)
-    assert model.ring_read(STATUS) == 0
+    # Check completion count over every op and its wrap
     for count in range(1, 18):
-        model.broadcast(count % 3)
-        model.broadcast(3)
+        model.broadcast(count % 4)
         assert model.ring_read(STATUS) == (count & 15) << 4
 
 
diff -u a/model/zrop_model.py b/model/zrop_model.py
--- a/model/zrop_model.py
+++ b/model/zrop_model.py
@@ -51,6 +51,10 @@
 FLUSH = 0
 CLEAR = 1
 DISCARD = 2
+WRITEBACK = 3
+
+# Order in which waiting broadcasts act
+BROADCAST_ORDER = (FLUSH, CLEAR, DISCARD, WRITEBACK)
 
 StencilState = namedtuple(
     'StencilState',
@@ -368,22 +372,24 @@
             for slot in self.slots:
                 self._invalidate(slot)
 
-        # Ignore the reserved op without counting a completion
+        # Write back dirty slots in slot order and keep them resident, flags and LRU order included
         else:
-            return
+            for index, slot in enumerate(self.slots):
+                if slot.valid and slot.dirty:
+                    self._evict(index)
+                    slot.dirty = False
 
         self.completions += 1
 
     def post_broadcast(self, op):
         # Hold an op until the slice drains, merging a repeat into the waiting one
         check_width('broadcast op', op, 2)
-        if op in (FLUSH, CLEAR, DISCARD):
-            self.waiting.add(op)
+        self.waiting.add(op)
 
     def act_on_broadcasts(self):
-        # Run waiting ops as flush, clear, discard, each once however often it arrived
+        # Run waiting ops as flush, clear, discard, write-back, each once however often it arrived
         waiting, self.waiting = self.waiting, set()
-        for op in (FLUSH, CLEAR, DISCARD):
+        for op in BROADCAST_ORDER:
             if op in waiting:
                 self.broadcast(op)
 
