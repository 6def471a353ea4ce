# Reference model directed checks

import pytest

from model.zrop_model import (
    ALWAYS, BOUNDS_MAX, BOUNDS_MIN, CLEAR, CLEAR_DEPTH, CLEAR_STENCIL, COMMIT,
    DECR_CLAMP, DECR_WRAP, DEPTH_CTRL, DEPTH_MAX, DISCARD, EQUAL, FIELD_MASKS, FLUSH,
    GEQUAL, GREATER, INCR_CLAMP, INCR_WRAP, INVERT, KEEP, LEQUAL, LESS, NEVER,
    NOTEQUAL, REPLACE, SAMPLE_PATTERN, STATUS, STENCIL_BACK, STENCIL_BACK_OPS,
    STENCIL_FRONT, STENCIL_FRONT_OPS, WRITEBACK, ZERO, L2Memory, RenderState, ZropModel,
    clamp_depth, depth_ctrl, depths_payload, evaluate_lane, hash32,
    plane_payload, round_half_up, sample_pattern, stencil_ops, stencil_state)

ALL = 0xFFFF


def configure(model, registers):
    # Write registers and commit
    for address, value in registers.items():
        assert model.ring_write(address, value)
    model.ring_write(COMMIT, 0)


def render_state(registers):
    # Build active state from a few registers
    values = dict.fromkeys(FIELD_MASKS, 0)
    values.update(registers)
    return RenderState(values)


def paint(model, x, y, depths, stencil):
    # Store known depths and stencil in one quad
    configure(model, {
        DEPTH_CTRL: depth_ctrl(ALWAYS, test=True, write=True, stencil=True),
        STENCIL_FRONT: stencil_state(stencil, 0xFF, 0xFF, ALWAYS),
        STENCIL_FRONT_OPS: stencil_ops(KEEP, KEEP, REPLACE),
    })
    assert model.quad(x, y, 1, 0, ALL, depths_payload(depths)) == ALL


def beat_word(beat, word):
    return beat >> 32 * word & 0xFFFFFFFF


def new_model():
    return ZropModel(L2Memory())


# Interpolation

def test_round_ties_up():
    assert round_half_up(2048) == 1
    assert round_half_up(2047) == 0
    assert round_half_up(6144) == 2
    assert round_half_up(-2048) == 0
    assert round_half_up(-2049) == -1
    assert round_half_up(-6144) == -1
    assert round_half_up(-10240) == -2


def test_plane_ties_with_negative_gradient():
    model = new_model()
    configure(model, {SAMPLE_PATTERN: sample_pattern([(8, 0), (0, 0), (0, 0), (0, 0)])})

    # Check 1000 - 0.5 rounds to 1000
    depths = model.sample_depths(0, 0, 0, plane_payload(256000, -256, 0))
    assert depths[0] == 1000

    # Check 1000 - 1.5 rounds to 999
    assert depths[4] == 999


def test_z0_at_quad_corner():
    model = new_model()
    configure(model, {SAMPLE_PATTERN: sample_pattern([(8, 0), (0, 0), (0, 0), (0, 0)])})
    depths = model.sample_depths(100, 0, 0, plane_payload(256000, 256, 0))
    assert depths[0] == 1001
    assert depths[1] == 1000
    assert depths[4] == 1002
    assert depths[8] == 1001


def test_unsigned_offsets_in_y():
    model = new_model()
    configure(model, {SAMPLE_PATTERN: sample_pattern([(0, 0), (0, 4), (15, 15), (0, 0)])})
    depths = model.sample_depths(0, 0, 0, plane_payload(256000, 0, 512))

    # Check 1000 + 2 * 20/16 = 1002.5
    assert depths[9] == 1003

    # Check 1000 + 2 * 15/16 = 1001.875
    assert depths[2] == 1002


def test_clamp():
    model = new_model()
    assert model.sample_depths(0, 0, 0, plane_payload(-5 * 256, 0, 0)) == [0] * 16
    assert model.sample_depths(0, 0, 0, plane_payload(-128, 0, 0)) == [0] * 16
    assert model.sample_depths(0, 0, 0, plane_payload((DEPTH_MAX + 4) * 256, 0, 0)) == [DEPTH_MAX] * 16
    assert model.sample_depths(0, 0, 0, plane_payload(DEPTH_MAX * 256 + 128, 0, 0)) == [DEPTH_MAX] * 16
    assert model.sample_depths(0, 0, 0, plane_payload(DEPTH_MAX * 256 + 127, 0, 0)) == [DEPTH_MAX] * 16
    assert clamp_depth(-1) == 0
    assert clamp_depth(1 << 24) == DEPTH_MAX


def test_late_depths():
    model = new_model()
    payload = depths_payload([0x111111, 0x222222, 0x333333, 0xABCDEF]) | 0x3F << 96
    depths = model.sample_depths(0, 0, 1, payload)
    assert depths == [0x111111] * 4 + [0x222222] * 4 + [0x333333] * 4 + [0xABCDEF] * 4


# Test lanes

@pytest.mark.parametrize('func, below, equal, above', [
    (NEVER, False, False, False),
    (LESS, True, False, False),
    (EQUAL, False, True, False),
    (LEQUAL, True, True, False),
    (GREATER, False, False, True),
    (NOTEQUAL, True, False, True),
    (GEQUAL, False, True, True),
    (ALWAYS, True, True, True),
])
def test_depth_functions(func, below, equal, above):
    state = render_state({DEPTH_CTRL: depth_ctrl(func, test=True, write=True)})
    stored = 0x7700_0064
    for source, expected in ((99, below), (100, equal), (101, above)):
        new, bits, passed = evaluate_lane(state, 0, 1, source, stored)
        assert passed == expected
        assert new == (0x7700_0000 | source if expected else stored)
        assert bits == (DEPTH_MAX if expected else 0)


def test_depth_write_rules():
    # Check test without write
    state = render_state({DEPTH_CTRL: depth_ctrl(ALWAYS, test=True)})
    assert evaluate_lane(state, 0, 1, 5, 100) == (100, 0, True)

    # Check write without test
    state = render_state({DEPTH_CTRL: depth_ctrl(NEVER, write=True)})
    assert evaluate_lane(state, 0, 1, 5, 100) == (100, 0, True)

    # Check stencil failure blocks depth write
    state = render_state({
        DEPTH_CTRL: depth_ctrl(ALWAYS, test=True, write=True, stencil=True),
        STENCIL_FRONT: stencil_state(0, 0xFF, 0, NEVER),
    })
    assert evaluate_lane(state, 0, 1, 5, 100) == (100, 0, False)

    # Check uncovered sample
    state = render_state({DEPTH_CTRL: depth_ctrl(ALWAYS, test=True, write=True)})
    assert evaluate_lane(state, 0, 0, 5, 100) == (100, 0, False)


def test_bounds_on_stored_value():
    state = render_state({
        DEPTH_CTRL: depth_ctrl(ALWAYS, test=True, write=True, bounds=True, stencil=True),
        BOUNDS_MIN: 500,
        BOUNDS_MAX: 600,
        STENCIL_FRONT: stencil_state(0, 0xFF, 0xFF, NEVER),
        STENCIL_FRONT_OPS: stencil_ops(ZERO, ZERO, ZERO),
    })

    # Check dropped samples keep stencil despite the fail op
    assert evaluate_lane(state, 0, 1, 550, 0x4400_01F3) == (0x4400_01F3, 0, False)
    assert evaluate_lane(state, 0, 1, 550, 0x4400_0259) == (0x4400_0259, 0, False)

    # Check inclusive limits reach the stencil test
    assert evaluate_lane(state, 0, 1, 9999, 0x4400_01F4) == (0x0000_01F4, 0xFF00_0000, False)
    assert evaluate_lane(state, 0, 1, 0, 0x4400_0258) == (0x0000_0258, 0xFF00_0000, False)

    # Check source depth is not bounded
    state = render_state({
        DEPTH_CTRL: depth_ctrl(ALWAYS, test=True, write=True, bounds=True),
        BOUNDS_MIN: 500,
        BOUNDS_MAX: 600,
    })
    assert evaluate_lane(state, 0, 1, 9999, 550) == (9999, DEPTH_MAX, True)
    assert evaluate_lane(state, 0, 1, 550, 700) == (700, 0, False)


@pytest.mark.parametrize('op, old, ref, write_mask, expected', [
    (KEEP, 0x5A, 0x00, 0xFF, 0x5A),
    (ZERO, 0x5A, 0x00, 0xFF, 0x00),
    (ZERO, 0x5A, 0x00, 0x0F, 0x50),
    (REPLACE, 0xF0, 0x3C, 0x0F, 0xFC),
    (REPLACE, 0xF0, 0x3C, 0xFF, 0x3C),
    (INCR_CLAMP, 0x10, 0x00, 0xFF, 0x11),
    (INCR_CLAMP, 0xFF, 0x00, 0xFF, 0xFF),
    (DECR_CLAMP, 0x10, 0x00, 0xFF, 0x0F),
    (DECR_CLAMP, 0x00, 0x00, 0xFF, 0x00),
    (INVERT, 0x5A, 0x00, 0xFF, 0xA5),
    (INVERT, 0x5A, 0x00, 0xF0, 0xAA),
    (INCR_WRAP, 0xFF, 0x00, 0xFF, 0x00),
    (INCR_WRAP, 0x1F, 0x00, 0x0F, 0x10),
    (DECR_WRAP, 0x00, 0x00, 0xFF, 0xFF),
    (DECR_WRAP, 0x00, 0x00, 0x0F, 0x0F),
])
def test_stencil_operations(op, old, ref, write_mask, expected):
    state = render_state({
        DEPTH_CTRL: depth_ctrl(NEVER, stencil=True),
        STENCIL_FRONT: stencil_state(ref, 0xFF, write_mask, ALWAYS),
        STENCIL_FRONT_OPS: stencil_ops(KEEP, KEEP, op),
    })
    new, bits, passed = evaluate_lane(state, 0, 1, 0, old << 24 | 0x123456)
    assert new == expected << 24 | 0x123456
    assert bits == write_mask << 24
    assert passed


def test_stencil_operation_choice():
    ops = stencil_ops(INCR_WRAP, DECR_WRAP, INVERT)

    # Check stencil fail, depth fail and pass
    for stencil_func, depth_func, expected, expected_pass in (
            (NEVER, ALWAYS, 0x11, False),
            (ALWAYS, NEVER, 0x0F, False),
            (ALWAYS, ALWAYS, 0xEF, True)):
        state = render_state({
            DEPTH_CTRL: depth_ctrl(depth_func, test=True, stencil=True),
            STENCIL_FRONT: stencil_state(0, 0xFF, 0xFF, stencil_func),
            STENCIL_FRONT_OPS: ops,
        })
        new, _, passed = evaluate_lane(state, 0, 1, 7, 0x1000_0007)
        assert (new >> 24, passed) == (expected, expected_pass)


def test_stencil_read_mask():
    for func, read_mask, expected in (
            (EQUAL, 0x0F, True), (EQUAL, 0xFF, False),
            (LESS, 0xFF, True), (LESS, 0x0F, False)):
        state = render_state({
            DEPTH_CTRL: depth_ctrl(NEVER, stencil=True),
            STENCIL_FRONT: stencil_state(0x12, read_mask, 0, func),
        })
        assert evaluate_lane(state, 0, 1, 0, 0x3200_0000)[2] == expected


def test_front_and_back():
    model = new_model()
    paint(model, 0, 0, [10, 10, 10, 10], 2)
    configure(model, {
        DEPTH_CTRL: depth_ctrl(NEVER, stencil=True),
        STENCIL_FRONT: stencil_state(1, 0xFF, 0xFF, EQUAL),
        STENCIL_FRONT_OPS: stencil_ops(INCR_CLAMP, KEEP, KEEP),
        STENCIL_BACK: stencil_state(2, 0xFF, 0xFF, EQUAL),
        STENCIL_BACK_OPS: stencil_ops(KEEP, KEEP, ZERO),
    })

    # Check front fails and increments
    assert model.quad(0, 0, 1, 0, 0x000F, 0) == 0
    assert model.stored_quad(0, 0)[:5] == [0x0300_000A] * 4 + [0x0200_000A]

    # Check back passes and zeroes
    assert model.quad(0, 0, 1, 1, 0x00F0, 0) == 0x00F0
    assert model.stored_quad(0, 0)[:9] == [0x0300_000A] * 4 + [0x0000_000A] * 4 + [0x0200_000A]


# Tile cache

def test_fill_layout():
    model = new_model()

    # Check tile address {tile_y, tile_x}
    model.quad(5, 9, 1, 0, 0, 0)
    assert model.l2_log == [('read', 2 << 11 | 1)]

    # Check beat n word w of the initial tile
    beats = model.l2.read_tile(4097)
    assert beat_word(beats[12], 3) == hash32(4097 * 256 + 12 * 8 + 3)

    # Check quad 6 reads beats 12 and 13
    stored = model.stored_quad(6, 9)
    assert stored[3] == beat_word(beats[12], 3)
    assert stored[8] == beat_word(beats[13], 0)
    assert stored[15] == beat_word(beats[13], 7)


def test_dirty_victim_evict_layout():
    model = new_model()
    paint(model, 1, 1, [1, 2, 3, 4], 0x80)

    # Fill seven more tiles, then an eighth
    for tile in range(1, 9):
        model.quad(4 * tile, 0, 1, 0, 0, 0)
    assert model.l2_log[7] == ('read', 7)
    operation, address, beats = model.l2_log[8]
    assert (operation, address) == ('write', 0)
    assert model.l2_log[9] == ('read', 8)

    # Check quad 5 in beats 10 and 11
    assert [beat_word(beats[10], word) for word in range(8)] == [0x8000_0001] * 4 + [0x8000_0002] * 4
    assert [beat_word(beats[11], word) for word in range(8)] == [0x8000_0003] * 4 + [0x8000_0004] * 4

    # Check untouched quads keep their fill data
    assert beat_word(beats[12], 3) == hash32(99)
    assert model.l2.written[0] == beats


def test_lru_victim_order():
    model = new_model()
    configure(model, {DEPTH_CTRL: depth_ctrl(ALWAYS, test=True, write=True)})
    for tile in range(8):
        model.quad(4 * tile, 0, 1, 0, 0xFFFF, 0)

    # Touch tiles 2 and 0 again
    model.quad(8, 0, 1, 0, 0xFFFF, 0)
    model.quad(0, 0, 1, 0, 0xFFFF, 0)

    # Miss eight times
    del model.l2_log[:]
    for tile in range(8, 16):
        model.quad(4 * tile, 0, 1, 0, 0xFFFF, 0)
    written = [entry[1] for entry in model.l2_log if entry[0] == 'write']
    read = [entry[1] for entry in model.l2_log if entry[0] == 'read']
    assert written == [1, 3, 4, 5, 6, 7, 2, 0]
    assert read == list(range(8, 16))
    assert [entry[0] for entry in model.l2_log] == ['write', 'read'] * 8


def test_tested_tile_stays_clean():
    model = new_model()
    configure(model, {DEPTH_CTRL: depth_ctrl(LESS, test=True)})
    for tile in range(8):
        model.quad(4 * tile, 0, 1, 0, 0xFFFF, 0)

    # Evict tiles that were tested but never written
    del model.l2_log[:]
    model.quad(4 * 8, 0, 1, 0, 0xFFFF, 0)
    assert [entry[0] for entry in model.l2_log] == ['read']

    # Write one tile, then evict it
    configure(model, {DEPTH_CTRL: depth_ctrl(ALWAYS, test=True, write=True)})
    model.quad(4 * 8, 0, 1, 0, 0x0001, 0)
    for tile in range(9, 17):
        model.quad(4 * tile, 0, 1, 0, 0, 0)
    assert [entry[1] for entry in model.l2_log if entry[0] == 'write'] == [8]


def test_invalid_slot_first():
    model = new_model()
    for tile in range(3):
        model.quad(4 * tile, 0, 1, 0, 0, 0)
    model.broadcast(FLUSH)

    # Check refills take slots 0 and 1 again
    model.quad(4 * 20, 0, 1, 0, 0, 0)
    model.quad(4 * 21, 0, 1, 0, 0, 0)
    assert model.resident == {20: 0, 21: 1}


def clear_setup():
    # Clear tile 0 with value 0x5A123456
    model = new_model()
    configure(model, {CLEAR_DEPTH: 0x123456, CLEAR_STENCIL: 0x5A})
    model.quad(0, 0, 1, 0, 0, 0)
    model.broadcast(CLEAR)
    return model


def test_fast_clear_in_tests():
    model = clear_setup()
    assert model.stored_quad(1, 0) == [0x5A12_3456] * 16

    # Check depth and stencil see the clear value
    configure(model, {
        DEPTH_CTRL: depth_ctrl(EQUAL, test=True, stencil=True),
        STENCIL_FRONT: stencil_state(0x5A, 0xFF, 0, EQUAL),
    })
    payload = depths_payload([0x123456, 0x123457, 0x123456, 0])
    assert model.quad(1, 0, 1, 0, ALL, payload) == 0x0F0F


def test_fast_clear_in_evictions():
    model = clear_setup()
    paint(model, 1, 0, [7, 7, 7, 7], 0x01)
    model.broadcast(FLUSH)

    # Check flagged quads carry the clear value
    operation, address, beats = model.l2_log[-1]
    assert (operation, address) == ('write', 0)
    assert all(beat_word(beats[beat], word) == 0x5A12_3456
               for beat in range(32) if beat not in (2, 3) for word in range(8))

    # Check the rewritten quad
    assert all(beat_word(beats[beat], word) == 0x0100_0007 for beat in (2, 3) for word in range(8))


def test_whole_row_written_after_clear():
    model = clear_setup()
    configure(model, {DEPTH_CTRL: depth_ctrl(ALWAYS, test=True, write=True)})
    model.quad(1, 0, 1, 0, 0x0001, depths_payload([9, 9, 9, 9]))
    assert model.stored_quad(1, 0) == [0x5A00_0009] + [0x5A12_3456] * 15
    assert model.slots[0].flags[1] is False


def test_commit_after_clear():
    model = clear_setup()
    configure(model, {
        CLEAR_DEPTH: 0x000111,
        CLEAR_STENCIL: 0x22,
        DEPTH_CTRL: depth_ctrl(EQUAL, test=True),
    })

    # Check tests still see the old value
    assert model.quad(2, 0, 1, 0, ALL, depths_payload([0x123456] * 4)) == ALL
    assert model.stored_quad(3, 0) == [0x5A12_3456] * 16

    # Check evictions still carry the old value
    model.broadcast(FLUSH)
    beats = model.l2_log[-1][2]
    assert beat_word(beats[6], 0) == 0x5A12_3456

    # Check a new clear takes the new value
    model.quad(0, 0, 1, 0, 0, 0)
    model.broadcast(CLEAR)
    assert model.stored_quad(0, 0) == [0x2200_0111] * 16


def test_flush_order():
    model = new_model()
    for tile in (7, 3, 5):
        paint(model, 4 * tile, 0, [tile] * 4, tile)

    # Touch slot 2, then flush in slot order
    model.quad(4 * 5, 0, 1, 0, 0, 0)
    del model.l2_log[:]
    model.broadcast(FLUSH)
    assert [entry[:2] for entry in model.l2_log] == [('write', 7), ('write', 3), ('write', 5)]
    assert all(not slot.valid for slot in model.slots)
    assert model.ring_read(STATUS) == 0x10

    # Check refill returns flushed data
    assert model.stored_quad(12, 0) == [0x0300_0003] * 16
    model.quad(12, 0, 1, 0, 0, 0)
    assert model.l2_log[-1] == ('read', 3)
    assert model.stored_quad(12, 0) == [0x0300_0003] * 16


def test_flush_before_clear():
    model = clear_setup()
    paint(model, 0, 0, [5] * 4, 0x05)

    # Check a flush pending with a clear goes first
    model.broadcast_together({CLEAR, FLUSH})
    assert beat_word(model.l2.written[0][0], 0) == 0x0500_0005
    assert model.resident == {}
    assert model.ring_read(STATUS) == 0x30


def test_core_reset_drops_dirty_data():
    model = new_model()
    configure(model, {DEPTH_CTRL: depth_ctrl(GREATER, test=True), CLEAR_DEPTH: 3})
    paint(model, 0, 0, [1, 2, 3, 4], 9)
    model.broadcast(CLEAR)
    model.core_reset()

    # Check no write and initial data on refill
    assert model.l2.written == {}
    assert model.stored_quad(0, 0)[0] == hash32(0)
    model.quad(0, 0, 1, 0, 0, 0)
    assert model.l2_log[-1] == ('read', 0)
    assert all(entry[0] == 'read' for entry in model.l2_log)

    # Check active state and count cleared, staging kept
    assert model.quad(0, 0, 1, 0, 0x1234, 0) == 0x1234
    assert model.ring_read(DEPTH_CTRL) == depth_ctrl(ALWAYS, test=True, write=True, stencil=True)
    assert model.ring_read(STATUS) == 0
    model.broadcast(CLEAR)
    assert model.stored_quad(0, 0) == [0] * 16


# Discard

def dirty_tiles(model, tiles):
    # Fill tiles from L2 and write one quad of each
    for tile in tiles:
        paint(model, 4 * tile, 0, [0x10 + tile] * 4, tile)
    assert all(model.slots[model.resident[tile]].dirty for tile in tiles)


def test_discard_drops_dirty_tiles():
    model = new_model()
    dirty_tiles(model, [1, 2, 3])
    del model.l2_log[:]
    model.broadcast(DISCARD)

    # Check nothing is written back and every slot is invalid
    assert model.l2_log == []
    assert model.l2.written == {}
    assert model.resident == {}
    assert all(not slot.valid and not slot.dirty for slot in model.slots)
    assert model.ring_read(STATUS) == 0x10

    # Check a resident tile misses and reads L2 as it was
    assert model.stored_quad(8, 0)[0] == hash32(2 * 256)
    model.quad(8, 0, 1, 0, 0, 0)
    assert model.l2_log == [('read', 2)]
    assert model.stored_quad(8, 0) == [hash32(2 * 256 + index) for index in range(16)]
    assert model.resident == {2: 0}


def test_discard_sees_written_back_tile():
    model = new_model()
    paint(model, 0, 0, [0x77] * 4, 0x33)

    # Evict tile 0 with its write, then discard the rest
    for tile in range(1, 9):
        model.quad(4 * tile, 0, 1, 0, 0, 0)
    assert 0 in model.l2.written
    paint(model, 4 * 8, 0, [5] * 4, 5)
    del model.l2_log[:]
    model.broadcast(DISCARD)
    assert model.l2_log == []

    # Check the refill of tile 0 returns the written-back data, and tile 8 its initial data
    model.quad(0, 0, 1, 0, 0, 0)
    model.quad(4 * 8, 0, 1, 0, 0, 0)
    assert model.l2_log == [('read', 0), ('read', 8)]
    assert model.stored_quad(0, 0) == [0x3300_0077] * 16
    assert model.stored_quad(4 * 8, 0)[0] == hash32(8 * 256)


def test_discard_drops_cleared_tiles():
    model = clear_setup()
    model.broadcast(DISCARD)
    assert model.l2.written == {}

    # Check the refill sees L2, not the fast-clear value
    model.quad(1, 0, 1, 0, 0, 0)
    assert model.stored_quad(1, 0)[0] == hash32(16)
    assert model.slots[0].flags == [False] * 16
    assert model.ring_read(STATUS) == 0x20


def test_discard_keeps_state_and_lru():
    model = new_model()
    configure(model, {DEPTH_CTRL: depth_ctrl(GREATER, test=True), CLEAR_DEPTH: 9})
    for tile in range(8):
        model.quad(4 * tile, 0, 1, 0, 0, 0)
    model.broadcast(DISCARD)

    # Check refills take the lowest invalid slots and the active state stays
    model.quad(4 * 20, 0, 1, 0, 0, 0)
    model.quad(4 * 21, 0, 1, 0, 0, 0)
    assert model.resident == {20: 0, 21: 1}
    assert model.state.depth_func == GREATER
    assert model.fast_clear == 0


def test_discards_merge():
    model = new_model()
    dirty_tiles(model, [1])
    for _ in range(3):
        model.post_broadcast(DISCARD)
    model.act_on_broadcasts()
    assert model.ring_read(STATUS) == 0x10
    assert model.resident == {}

    # Check a discard after the first acted counts again
    model.broadcast_together([DISCARD, DISCARD])
    assert model.ring_read(STATUS) == 0x20


@pytest.mark.parametrize('ops', [
    [DISCARD, FLUSH],
    [FLUSH, DISCARD],
    [DISCARD, CLEAR, FLUSH],
    [CLEAR, DISCARD, FLUSH, DISCARD],
])
def test_flush_before_discard(ops):
    model = new_model()
    dirty_tiles(model, [6, 2])
    del model.l2_log[:]

    # Check the flush writes back both tiles first, whatever the arrival order
    model.broadcast_together(ops)
    assert [entry[:2] for entry in model.l2_log] == [('write', 6), ('write', 2)]
    assert model.resident == {}
    assert model.ring_read(STATUS) == len(set(ops)) << 4
    model.quad(4 * 6, 0, 1, 0, 0, 0)
    assert model.stored_quad(4 * 6, 0) == [0x0600_0016] * 16


@pytest.mark.parametrize('ops', [[DISCARD, CLEAR], [CLEAR, DISCARD]])
def test_clear_before_discard(ops):
    model = new_model()
    configure(model, {CLEAR_DEPTH: 0x123456, CLEAR_STENCIL: 0x5A})
    dirty_tiles(model, [3])
    del model.l2_log[:]

    # Check a clear ahead of a discard leaves L2 alone and loads the clear value
    model.broadcast_together(ops)
    assert model.l2_log == []
    assert model.resident == {}
    assert model.fast_clear == 0x5A12_3456
    assert model.ring_read(STATUS) == 0x20


def test_core_reset_drops_waiting_discard():
    model = new_model()
    dirty_tiles(model, [1, 2])
    model.post_broadcast(DISCARD)
    model.post_broadcast(FLUSH)
    model.core_reset()

    # Check nothing acts, is written or counted
    model.act_on_broadcasts()
    assert model.l2.written == {}
    assert model.ring_read(STATUS) == 0
    assert model.resident == {}

    # Check a discard after the reset counts on its own
    model.broadcast(DISCARD)
    assert model.ring_read(STATUS) == 0x10


# Write-back

def cleared_words(value):
    return [value] * 256


def test_writeback_keeps_tiles():
    model = new_model()
    for tile in (7, 3, 5):
        paint(model, 4 * tile, 0, [tile] * 4, tile)
    model.quad(4 * 9, 0, 1, 0, 0, 0)
    model.quad(4 * 5, 0, 1, 0, 0, 0)
    resident = dict(model.resident)
    ranks = list(model.ranks)
    del model.l2_log[:]

    # Check dirty slots go in slot order and every slot stays valid, clean and in its LRU place
    model.broadcast(WRITEBACK)
    assert [entry[:2] for entry in model.l2_log] == [('write', 7), ('write', 3), ('write', 5)]
    assert model.resident == resident
    assert model.ranks == ranks
    assert all(slot.valid and not slot.dirty for slot in model.slots[:4])
    assert model.ring_read(STATUS) == 0x10
    assert model.l2.read_words(3)[5] == 0x0300_0003

    # Check later quads hit, and a clean tile is evicted without a write
    del model.l2_log[:]
    assert model.stored_quad(4 * 3, 0) == [0x0300_0003] * 16
    model.quad(4 * 3, 0, 1, 0, 0, 0)
    assert model.l2_log == []
    for tile in range(10, 15):
        model.quad(4 * tile, 0, 1, 0, 0, 0)
    assert [entry[0] for entry in model.l2_log] == ['read'] * 5
    model.quad(4 * 15, 0, 1, 0, 0, 0)
    assert model.l2_log[-1] == ('read', 15)
    assert 7 not in model.resident
    assert all(entry[0] == 'read' for entry in model.l2_log)


def test_writeback_then_write():
    model = new_model()
    paint(model, 0, 0, [1] * 4, 1)
    model.broadcast(WRITEBACK)

    # Check a write after the write-back makes the slot dirty again
    paint(model, 1, 0, [2] * 4, 2)
    assert model.slots[0].dirty
    del model.l2_log[:]
    model.broadcast(WRITEBACK)
    operation, address, beats = model.l2_log[0]
    assert (operation, address, len(model.l2_log)) == ('write', 0, 1)
    assert beat_word(beats[0], 0) == 0x0100_0001
    assert beat_word(beats[2], 0) == 0x0200_0002
    assert model.ring_read(STATUS) == 0x20


def test_writeback_with_no_dirty_slot():
    model = new_model()
    configure(model, {DEPTH_CTRL: depth_ctrl(LESS, test=True)})
    for tile in range(3):
        model.quad(4 * tile, 0, 1, 0, ALL, 0)
    del model.l2_log[:]

    # Check the count moves with no L2 traffic
    model.broadcast(WRITEBACK)
    assert model.l2_log == []
    assert model.ring_read(STATUS) == 0x10
    model.broadcast(WRITEBACK)
    assert model.ring_read(STATUS) == 0x20
    assert len(model.resident) == 3


def test_writeback_of_flagged_rows():
    model = clear_setup()
    paint(model, 1, 0, [7, 7, 7, 7], 0x01)
    del model.l2_log[:]
    model.broadcast(WRITEBACK)

    # Check flagged quads go out as the clear value and the tile keeps its flags
    operation, address, beats = model.l2_log[0]
    assert (operation, address) == ('write', 0)
    assert all(beat_word(beats[beat], word) == 0x5A12_3456
               for beat in range(32) if beat not in (2, 3) for word in range(8))
    assert all(beat_word(beats[beat], word) == 0x0100_0007 for beat in (2, 3) for word in range(8))
    assert model.slots[0].flags == [True, False] + [True] * 14
    assert model.stored_quad(2, 0) == [0x5A12_3456] * 16

    # Check a test on a flagged row still sees the clear value, and leaves the slot clean
    configure(model, {DEPTH_CTRL: depth_ctrl(EQUAL, test=True)})
    payload = depths_payload([0x123456, 0x123457, 0x123456, 0])
    assert model.quad(2, 0, 1, 0, ALL, payload) == 0x0F0F
    assert not model.slots[0].dirty
    del model.l2_log[:]
    model.broadcast(FLUSH)
    assert model.l2_log == []
    assert model.ring_read(STATUS) == 0x30


def test_writebacks_merge():
    model = new_model()
    dirty_tiles(model, [1, 2])
    del model.l2_log[:]
    for _ in range(3):
        model.post_broadcast(WRITEBACK)
    model.act_on_broadcasts()
    assert [entry[:2] for entry in model.l2_log] == [('write', 1), ('write', 2)]
    assert model.ring_read(STATUS) == 0x10

    # Check one sampled while the first runs is counted again and finds nothing dirty
    model.broadcast_together([WRITEBACK, WRITEBACK])
    assert len(model.l2_log) == 2
    assert model.ring_read(STATUS) == 0x20


def test_writeback_after_clear_while_writeback_runs():
    model = new_model()
    configure(model, {CLEAR_DEPTH: 0x0C0C0C, CLEAR_STENCIL: 0xC3})
    dirty_tiles(model, [4, 9, 6])
    del model.l2_log[:]

    # Run the first write-back, then a clear and a second write-back that arrived during it
    model.broadcast(WRITEBACK)
    model.broadcast_together([CLEAR, WRITEBACK])
    assert [entry[:2] for entry in model.l2_log] == [('write', 4), ('write', 9), ('write', 6)] * 2
    assert model.ring_read(STATUS) == 0x30

    # Check L2 holds the cleared tiles and the slots keep their flags
    for tile in (4, 9, 6):
        assert model.l2.read_words(tile) == cleared_words(0xC30C_0C0C)
        slot = model.slots[model.resident[tile]]
        assert slot.valid and not slot.dirty and all(slot.flags)


@pytest.mark.parametrize('ops', [
    [CLEAR, DISCARD, WRITEBACK],
    [WRITEBACK, DISCARD, CLEAR],
    [DISCARD, WRITEBACK, CLEAR],
])
def test_clear_discard_writeback_together(ops):
    model = new_model()
    configure(model, {CLEAR_DEPTH: 0x123456, CLEAR_STENCIL: 0x5A})
    dirty_tiles(model, [3, 8])
    del model.l2_log[:]

    # Check the discard drops what the clear flagged, so the write-back finds nothing
    model.broadcast_together(ops)
    assert model.l2_log == []
    assert model.l2.written == {}
    assert model.resident == {}
    assert model.ring_read(STATUS) == 0x30


@pytest.mark.parametrize('ops', [[WRITEBACK, CLEAR], [CLEAR, WRITEBACK]])
def test_clear_before_writeback(ops):
    model = new_model()
    configure(model, {CLEAR_DEPTH: 0x00ABCD, CLEAR_STENCIL: 0x11})
    dirty_tiles(model, [2])
    model.quad(4 * 5, 0, 1, 0, 0, 0)
    del model.l2_log[:]

    # Check every valid tile reaches L2 cleared, the clean one included
    model.broadcast_together(ops)
    assert [entry[:2] for entry in model.l2_log] == [('write', 2), ('write', 5)]
    assert model.l2.read_words(5) == cleared_words(0x1100_ABCD)
    assert model.ring_read(STATUS) == 0x20


@pytest.mark.parametrize('together', [False, True])
def test_flush_and_writeback(together):
    model = new_model()
    dirty_tiles(model, [6, 2])
    del model.l2_log[:]

    # Check a flush during or beside a write-back writes each tile once and invalidates every slot
    if together:
        model.broadcast_together([WRITEBACK, FLUSH])
    else:
        model.broadcast(WRITEBACK)
        model.broadcast(FLUSH)
    assert [entry[:2] for entry in model.l2_log] == [('write', 6), ('write', 2)]
    assert model.resident == {}
    assert model.ring_read(STATUS) == 0x20
    model.quad(4 * 6, 0, 1, 0, 0, 0)
    assert model.stored_quad(4 * 6, 0) == [0x0600_0016] * 16


def test_discard_before_writeback():
    model = new_model()
    dirty_tiles(model, [1])
    del model.l2_log[:]
    model.broadcast_together([WRITEBACK, DISCARD])
    assert model.l2_log == []
    assert model.ring_read(STATUS) == 0x20


def test_core_reset_drops_waiting_writeback():
    model = new_model()
    dirty_tiles(model, [1, 2])
    model.post_broadcast(WRITEBACK)
    model.core_reset()

    # Check nothing is written or counted
    model.act_on_broadcasts()
    assert model.l2.written == {}
    assert model.ring_read(STATUS) == 0
    assert model.resident == {}


# Register ring

def test_ring_registers():
    model = new_model()

    # Check defined bits only
    for address, mask in ((DEPTH_CTRL, 0x7F), (BOUNDS_MIN, 0xFFFFFF), (STENCIL_FRONT, 0x7FFFFFF),
                          (STENCIL_BACK_OPS, 0x1FF), (CLEAR_STENCIL, 0xFF),
                          (SAMPLE_PATTERN, 0xFFFFFFFF)):
        assert model.ring_write(address, 0xFFFFFFFF)
        assert model.ring_read(address) == mask

    # Check unmapped, COMMIT and STATUS reads
    assert model.ring_write(0x20, 0x1234)
    assert model.ring_read(0x20) == 0
    assert model.ring_read(COMMIT) == 0
    assert model.ring_write(STATUS, 0x4)
    assert model.ring_read(STATUS) == 0

    # Check completion count over every op and its wrap
    for count in range(1, 18):
        model.broadcast(count % 4)
        assert model.ring_read(STATUS) == (count & 15) << 4


def test_port_widths():
    model = new_model()
    with pytest.raises(ValueError):
        model.quad(1 << 13, 0, 0, 0, 0, 0)
    with pytest.raises(ValueError):
        model.quad(0, 0, 0, 0, 1 << 16, 0)
    with pytest.raises(ValueError):
        model.ring_write(64, 0)
    with pytest.raises(ValueError):
        plane_payload(1 << 33, 0, 0)
