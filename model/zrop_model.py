# Quilt-ZROP reference model

import struct
from collections import namedtuple

from .zrop_bist import result_word, run_test

# Sizes
DEPTH_MAX = (1 << 24) - 1
SAMPLES = 16
SLOTS = 8
QUADS_PER_TILE = 16
BEATS_PER_TILE = 32
WORDS_PER_TILE = 256
PLANE_BITS = 34
PLANE_MASK = (1 << PLANE_BITS) - 1

# Register addresses
STATUS = 0x00
COMMIT = 0x01
DEPTH_CTRL = 0x02
BOUNDS_MIN = 0x03
BOUNDS_MAX = 0x04
STENCIL_FRONT = 0x05
STENCIL_FRONT_OPS = 0x06
STENCIL_BACK = 0x07
STENCIL_BACK_OPS = 0x08
CLEAR_DEPTH = 0x09
CLEAR_STENCIL = 0x0A
SAMPLE_PATTERN = 0x0B
BIST_CTRL = 0x0C
BIST_RESULT = 0x0D

# Defined bits of staging registers
FIELD_MASKS = {
    DEPTH_CTRL: 0x7F,
    BOUNDS_MIN: DEPTH_MAX,
    BOUNDS_MAX: DEPTH_MAX,
    STENCIL_FRONT: 0x7FFFFFF,
    STENCIL_FRONT_OPS: 0x1FF,
    STENCIL_BACK: 0x7FFFFFF,
    STENCIL_BACK_OPS: 0x1FF,
    CLEAR_DEPTH: DEPTH_MAX,
    CLEAR_STENCIL: 0xFF,
    SAMPLE_PATTERN: 0xFFFFFFFF,
}

# Compare functions
NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)

# Stencil operations
KEEP, ZERO, REPLACE, INCR_CLAMP, DECR_CLAMP, INVERT, INCR_WRAP, DECR_WRAP = range(8)

# Broadcast operations
FLUSH = 0
CLEAR = 1
DISCARD = 2
WRITEBACK = 3

# Order in which waiting broadcasts act
BROADCAST_ORDER = (FLUSH, CLEAR, DISCARD, WRITEBACK)

StencilState = namedtuple(
    'StencilState',
    'ref read_mask write_mask func fail_op depth_fail_op pass_op')


def hash32(value):
    # Mix initial L2 word
    value &= 0xFFFFFFFF
    value = ((value ^ (value >> 16)) * 0x045D9F3B) & 0xFFFFFFFF
    value = ((value ^ (value >> 16)) * 0x045D9F3B) & 0xFFFFFFFF
    return value ^ (value >> 16)


def check_width(name, value, bits):
    # Reject values wider than their port
    if not 0 <= value < 1 << bits:
        raise ValueError(f'{name} {value:#x} does not fit in {bits} bits')


def signed(value, bits):
    # Sign-extend field
    return value - (1 << bits) if value >> (bits - 1) else value


def tile_address(x, y):
    # Form {tile_y, tile_x}
    return (y >> 2) << 11 | (x >> 2)


def quad_in_tile(x, y):
    # Form {quad_y[1:0], quad_x[1:0]}
    return (y & 3) << 2 | (x & 3)


def words_to_beats(words):
    # Pack 256 words, word 8n+w into beat n bits [32w+31:32w]
    data = struct.pack('<256I', *words)
    return [int.from_bytes(data[32 * n:32 * n + 32], 'little') for n in range(BEATS_PER_TILE)]


def beats_to_words(beats):
    # Unpack 32 beats
    data = b''.join(beat.to_bytes(32, 'little') for beat in beats)
    return list(struct.unpack('<256I', data))


def round_half_up(accumulator):
    # Round 2^-12 LSB units to nearest, ties toward +inf
    return (accumulator + 2048) >> 12


def clamp_depth(value):
    # Clamp to D24
    return min(max(value, 0), DEPTH_MAX)


def interpolate(z0, x_term, y_term):
    # Sum, round and clamp
    return clamp_depth(round_half_up(z0 * 16 + x_term + y_term))


def compare(func, left, right):
    # Select by bit 0 less, bit 1 equal, bit 2 greater
    if left < right:
        return bool(func & 1)
    if left == right:
        return bool(func & 2)
    return bool(func & 4)


def stencil_operation(op, old, ref):
    # Apply one stencil operation
    if op == KEEP:
        return old
    if op == ZERO:
        return 0
    if op == REPLACE:
        return ref
    if op == INCR_CLAMP:
        return min(old + 1, 0xFF)
    if op == DECR_CLAMP:
        return max(old - 1, 0)
    if op == INVERT:
        return ~old & 0xFF
    if op == INCR_WRAP:
        return (old + 1) & 0xFF
    return (old - 1) & 0xFF


def decode_stencil(state, ops):
    # Split stencil state and operations
    return StencilState(
        ref=state & 0xFF,
        read_mask=state >> 8 & 0xFF,
        write_mask=state >> 16 & 0xFF,
        func=state >> 24 & 7,
        fail_op=ops & 7,
        depth_fail_op=ops >> 3 & 7,
        pass_op=ops >> 6 & 7)


def sample_offsets(pattern):
    # List offsets from the quad corner, sample i = 4p + s
    offsets = []
    for pixel in range(4):
        for sample in range(4):
            offset_x = 16 * (pixel & 1) + (pattern >> 8 * sample & 15)
            offset_y = 16 * (pixel >> 1) + (pattern >> (8 * sample + 4) & 15)
            offsets.append((offset_x, offset_y))
    return offsets


# Register encoders

def depth_ctrl(func, test=False, write=False, bounds=False, stencil=False):
    return func | test << 3 | write << 4 | bounds << 5 | stencil << 6


def stencil_state(ref, read_mask, write_mask, func):
    return ref | read_mask << 8 | write_mask << 16 | func << 24


def stencil_ops(fail_op, depth_fail_op, pass_op):
    return fail_op | depth_fail_op << 3 | pass_op << 6


def sample_pattern(offsets):
    pattern = 0
    for sample, (offset_x, offset_y) in enumerate(offsets):
        pattern |= (offset_y << 4 | offset_x) << 8 * sample
    return pattern


# Payload encoders

def plane_payload(z0, dzdx, dzdy):
    for name, value in (('z0', z0), ('dzdx', dzdx), ('dzdy', dzdy)):
        if not -(1 << (PLANE_BITS - 1)) <= value < 1 << (PLANE_BITS - 1):
            raise ValueError(f'{name} {value} does not fit in {PLANE_BITS} signed bits')
    return (dzdy & PLANE_MASK) << 68 | (dzdx & PLANE_MASK) << 34 | (z0 & PLANE_MASK)


def depths_payload(depths):
    payload = 0
    for pixel, depth in enumerate(depths):
        check_width('depth', depth, 24)
        payload |= depth << 24 * pixel
    return payload


class RenderState:

    def __init__(self, registers):
        # Decode depth control
        control = registers[DEPTH_CTRL]
        self.depth_func = control & 7
        self.depth_test = bool(control >> 3 & 1)
        self.depth_write = bool(control >> 4 & 1)
        self.bounds_enable = bool(control >> 5 & 1)
        self.stencil_enable = bool(control >> 6 & 1)

        # Decode bounds and stencil
        self.bounds_min = registers[BOUNDS_MIN]
        self.bounds_max = registers[BOUNDS_MAX]
        self.stencil = (
            decode_stencil(registers[STENCIL_FRONT], registers[STENCIL_FRONT_OPS]),
            decode_stencil(registers[STENCIL_BACK], registers[STENCIL_BACK_OPS]))

        # Decode clear value and pattern
        self.clear_value = registers[CLEAR_STENCIL] << 24 | registers[CLEAR_DEPTH]
        self.offsets = sample_offsets(registers[SAMPLE_PATTERN])


def evaluate_lane(state, face, covered, source, stored):
    # Leave uncovered sample
    if not covered:
        return stored, 0, False

    # Drop sample outside bounds
    depth = stored & DEPTH_MAX
    stencil = stored >> 24
    if state.bounds_enable and not state.bounds_min <= depth <= state.bounds_max:
        return stored, 0, False

    # Test stencil and depth
    side = state.stencil[face]
    stencil_pass = (not state.stencil_enable
                    or compare(side.func, side.ref & side.read_mask, stencil & side.read_mask))
    depth_pass = not state.depth_test or compare(state.depth_func, source, depth)

    # Update stencil
    write_bits = 0
    if state.stencil_enable:
        if not stencil_pass:
            op = side.fail_op
        elif not depth_pass:
            op = side.depth_fail_op
        else:
            op = side.pass_op
        result = stencil_operation(op, stencil, side.ref)
        stencil = stencil & ~side.write_mask | result & side.write_mask
        write_bits = side.write_mask << 24

    # Update depth
    passed = stencil_pass and depth_pass
    if state.depth_test and state.depth_write and passed:
        depth = source
        write_bits |= DEPTH_MAX

    return stencil << 24 | depth, write_bits, passed


class L2Memory:

    def __init__(self):
        self.written = {}

    def read_tile(self, address):
        # Return written beats or initial content
        if address in self.written:
            return list(self.written[address])
        return words_to_beats(self.read_words(address))

    def write_tile(self, address, beats):
        # Store beats as written
        check_width('tile address', address, 22)
        if len(beats) != BEATS_PER_TILE:
            raise ValueError(f'tile write has {len(beats)} beats, not {BEATS_PER_TILE}')
        self.written[address] = list(beats)

    def read_words(self, address):
        # Return 256 words, word 16q + i = sample i of quad q
        check_width('tile address', address, 22)
        if address in self.written:
            return beats_to_words(self.written[address])
        base = address * WORDS_PER_TILE
        return [hash32(base + index) for index in range(WORDS_PER_TILE)]


class Slot:

    def __init__(self):
        self.valid = False
        self.dirty = False
        self.tile = 0
        self.flags = [False] * QUADS_PER_TILE
        self.rows = [[0] * SAMPLES for _ in range(QUADS_PER_TILE)]


class ZropModel:

    def __init__(self, l2):
        self.l2 = l2
        self.l2_log = []

        # Start staging registers at zero, where the hardware has no reset value
        self.staging = dict.fromkeys(FIELD_MASKS, 0)
        self.core_reset()

    # Register ring

    def ring_write(self, address, data):
        check_width('ring address', address, 6)
        check_width('ring data', data, 32)

        # Commit at once, as the model is always drained
        if address == COMMIT:
            self.commit()

        # Run a fault-free memory test at once
        elif address == BIST_CTRL:
            if data & 1:
                self.memory_test()

        # Store defined bits only
        elif address in FIELD_MASKS:
            self.staging[address] = data & FIELD_MASKS[address]

        # Accept every write, so STATUS bit 2 is never set
        return True

    def ring_read(self, address):
        check_width('ring address', address, 6)

        # Report idle status with completion count
        if address == STATUS:
            return (self.completions & 15) << 4

        # Report a test that ended since the last core reset
        # Fields read with done = 0 have no defined value, so the model gives 0 for all of them.
        if address == BIST_RESULT:
            return 0 if self.bist_result is None else result_word(self.bist_result)

        return self.staging.get(address, 0)

    def commit(self):
        # Copy staging to active
        self.active = dict(self.staging)
        self.state = RenderState(self.active)

    # Broadcasts

    def broadcast(self, op):
        check_width('broadcast op', op, 2)

        # Flush dirty slots in slot order, then invalidate all
        if op == FLUSH:
            for index, slot in enumerate(self.slots):
                if slot.valid and slot.dirty:
                    self._evict(index)
            for slot in self.slots:
                self._invalidate(slot)

        # Flag every row of every valid slot
        elif op == CLEAR:
            self.fast_clear = self.state.clear_value
            for slot in self.slots:
                if slot.valid:
                    slot.flags = [True] * QUADS_PER_TILE
                    slot.dirty = True

        # Invalidate every slot, dropping dirty data without a write-back
        elif op == DISCARD:
            for slot in self.slots:
                self._invalidate(slot)

        # Write back dirty slots in slot order and keep them resident, flags and LRU order included
        else:
            for index, slot in enumerate(self.slots):
                if slot.valid and slot.dirty:
                    self._evict(index)
                    slot.dirty = False

        self.completions += 1

    def post_broadcast(self, op):
        # Hold an op until the slice drains, merging a repeat into the waiting one
        check_width('broadcast op', op, 2)
        self.waiting.add(op)

    def act_on_broadcasts(self):
        # Run waiting ops as flush, clear, discard, write-back, each once however often it arrived
        waiting, self.waiting = self.waiting, set()
        for op in BROADCAST_ORDER:
            if op in waiting:
                self.broadcast(op)

    def broadcast_together(self, ops):
        for op in ops:
            self.post_broadcast(op)
        self.act_on_broadcasts()

    # Memory test

    def memory_test(self, fault=None, contents=None):
        # Carry out waiting broadcasts first, each counted
        self.act_on_broadcasts()

        # Drop every tile without a write-back, as the test overwrites every row
        for slot in self.slots:
            self._invalidate(slot)

        # Keep the result for BIST_RESULT; the test is not counted in STATUS
        self.bist_result = run_test(fault, contents)
        return self.bist_result

    # Reset

    def core_reset(self):
        # Drop every slot with its dirty data
        self.slots = [Slot() for _ in range(SLOTS)]
        self.ranks = list(range(SLOTS))
        self.resident = {}

        # Clear active state and fast-clear value
        self.active = dict.fromkeys(FIELD_MASKS, 0)
        self.state = RenderState(self.active)
        self.fast_clear = 0

        # Clear the count and drop waiting broadcasts with every other core register
        self.completions = 0
        self.waiting = set()

        # Clear the test's done bit
        self.bist_result = None

    # Quads

    def sample_depths(self, x, y, late, payload):
        # Ignore position, as z0 is given at the quad corner
        check_width('payload', payload, 102)

        # Repeat each pixel depth over its samples
        if late:
            return [payload >> 24 * (index >> 2) & DEPTH_MAX for index in range(SAMPLES)]

        # Interpolate plane at each sample
        z0 = signed(payload & PLANE_MASK, PLANE_BITS)
        dzdx = signed(payload >> 34 & PLANE_MASK, PLANE_BITS)
        dzdy = signed(payload >> 68 & PLANE_MASK, PLANE_BITS)
        return [interpolate(z0, dzdx * offset_x, dzdy * offset_y)
                for offset_x, offset_y in self.state.offsets]

    def quad(self, x, y, late, face, cover, payload):
        check_width('quad x', x, 13)
        check_width('quad y', y, 13)
        check_width('quad late', late, 1)
        check_width('quad face', face, 1)
        check_width('quad cover', cover, 16)
        depths = self.sample_depths(x, y, late, payload)

        # Find tile, filling on a miss
        slot = self._lookup(tile_address(x, y))
        row_index = quad_in_tile(x, y)
        row = slot.rows[row_index]

        # Write a flagged row whole, even with nothing covered
        if slot.flags[row_index]:
            row[:] = [self.fast_clear] * SAMPLES
            slot.flags[row_index] = False

        # Test samples
        mask = 0
        written = False
        for index in range(SAMPLES):
            row[index], bits, passed = evaluate_lane(
                self.state, face, cover >> index & 1, depths[index], row[index])
            mask |= passed << index
            written = written or bits != 0

        # Mark the slot dirty only when a sample bit is written
        if written:
            slot.dirty = True
        return mask

    def stored_quad(self, x, y):
        # Return the 16 stored samples a quad would see
        address = tile_address(x, y)
        row_index = quad_in_tile(x, y)
        index = self.resident.get(address)
        if index is None:
            words = self.l2.read_words(address)
            return words[SAMPLES * row_index:SAMPLES * (row_index + 1)]
        slot = self.slots[index]
        if slot.flags[row_index]:
            return [self.fast_clear] * SAMPLES
        return list(slot.rows[row_index])

    # Cache

    def _lookup(self, address):
        # Fill on a miss, then count a hit
        index = self.resident.get(address)
        if index is None:
            index = self._victim()
            victim = self.slots[index]
            if victim.valid and victim.dirty:
                self._evict(index)
            self._invalidate(victim)
            self._fill(index, address)
        self._touch(index)
        return self.slots[index]

    def _victim(self):
        # Take lowest invalid slot, else rank 7
        for index, slot in enumerate(self.slots):
            if not slot.valid:
                return index
        return self.ranks.index(SLOTS - 1)

    def _touch(self, index):
        # Move slot to rank 0
        rank = self.ranks[index]
        for other in range(SLOTS):
            if self.ranks[other] < rank:
                self.ranks[other] += 1
        self.ranks[index] = 0

    def _invalidate(self, slot):
        # Drop tag, leaving LRU ranks as they are
        if slot.valid:
            del self.resident[slot.tile]
        slot.valid = False
        slot.dirty = False
        slot.flags = [False] * QUADS_PER_TILE

    def _evict(self, index):
        # Send rows, fast-clear value in flagged rows
        slot = self.slots[index]
        words = []
        for row_index in range(QUADS_PER_TILE):
            if slot.flags[row_index]:
                words.extend([self.fast_clear] * SAMPLES)
            else:
                words.extend(slot.rows[row_index])
        beats = words_to_beats(words)
        self.l2.write_tile(slot.tile, beats)
        self.l2_log.append(('write', slot.tile, beats))

    def _fill(self, index, address):
        # Read tile into rows
        words = self.l2.read_words(address)
        self.l2_log.append(('read', address))
        slot = self.slots[index]
        slot.rows = [words[SAMPLES * row:SAMPLES * (row + 1)] for row in range(QUADS_PER_TILE)]

        # Validate tag and rank
        slot.valid = True
        slot.dirty = False
        slot.tile = address
        self.resident[address] = index
        self._touch(index)
