# Memory test model checks

import pytest

from model.zrop_bist import (
    BANKS, CHECKERBOARD, CYCLE_LIMIT, CYCLES, FAULT_KINDS, IDLE, READ, ROWS, SLOTS,
    SLOTS_PER_BACKGROUND, SOLID, WIDTH, WORD_MASK, WRITE, Fault, background_word, check_fault,
    expect_plusargs, fault_plusargs, result_word, run_test, schedule, slot_edge, start_contents)
from model.zrop_model import (
    BIST_CTRL, BIST_RESULT, CLEAR, DEPTH_CTRL, FLUSH, GREATER, STATUS, WRITEBACK, L2Memory,
    ZropModel, depth_ctrl, depths_payload, hash32)

STARTS = [('zeros', 0), ('ones', 0), ('random', 1), ('random', 2), ('random', 3)]


def check_count(operations):
    # Count slots, pulses and the edge of done
    result = run_test(operations=operations)
    assert len(operations) == SLOTS
    assert result.cycles == CYCLES
    assert result.reads == [1408] * BANKS
    assert result.writes == [1408] * BANKS


def check_clean(operations):
    # A fault-free bank must pass from any start
    for pattern, seed in STARTS:
        result = run_test(contents=start_contents(pattern, seed), operations=operations)
        assert (result.fail, result.first_row, result.first_bank) == (0, 0, 0)


def check_detected(fault, row, operations=None):
    # Exactly the faulty bank fails, first at the row worked out from the algorithm
    result = run_test(fault, operations=operations)
    assert result.fail == 1 << fault.bank
    assert result.first_bank == fault.bank
    assert result.first_row == row
    assert set(result.fail_edges) == {fault.bank}


def check_start_independent(fault, operations=None):
    # The result must not depend on the contents before the test
    results = {(result.fail, result.first_row, result.first_bank)
               for result in (run_test(fault, start_contents(pattern, seed), operations)
                              for pattern, seed in STARTS)}
    assert len(results) == 1


def expected_row(fault):
    # Work out the first failing row by hand from March C- on the solid background
    if fault.kind in ('stuck0', 'stuck1', 'transition'):
        return fault.row
    if fault.kind == 'coupling':
        return fault.row2
    if fault.kind == 'decoder':
        return max(fault.row, fault.row2)
    return 0


def sample_faults(kind):
    # Spread faults of one kind over banks, rows and bits, first and last rows included
    faults = []
    for index in range(16):
        bank = index % BANKS
        row = (index * 37) % ROWS if index > 1 else (0, ROWS - 1)[index]
        bit = (index * 23 + 5) % WIDTH
        if kind in ('stuck0', 'stuck1', 'transition'):
            faults.append(Fault(kind, bank, row=row, bit=bit))
        elif kind == 'coupling':
            row2 = row + 1 if row < ROWS - 1 and index % 2 == 0 else row - 1
            faults.append(Fault(kind, bank, row=row, row2=row2, bit=bit))
        elif kind == 'decoder':
            faults.append(Fault(kind, bank, row=row, row2=(row + 1 + index * 11) % ROWS))
        elif kind in ('mask_never', 'mask_always'):
            faults.append(Fault(kind, bank, bit=bit))
        else:
            faults.append(Fault(kind, bank, bit=bit, value=index % 2))
    return faults


# Schedule and count

def test_schedule_order():
    operations = schedule()
    assert len(operations) == SLOTS
    assert [operation.slot for operation in operations] == list(range(SLOTS))

    # Check the first write and the last read
    assert operations[0][1:5] == ('M0', SOLID, 0, WRITE)
    assert operations[0].data == 0 and operations[0].mask == WORD_MASK
    assert slot_edge(0) == 2
    assert operations[-1][1:5] == ('MK', CHECKERBOARD, 127, READ)
    assert slot_edge(SLOTS - 1) == 3073

    # Check each background takes 1,408 slots and MK 256
    for background, count in ((SOLID, SLOTS_PER_BACKGROUND), (CHECKERBOARD, SLOTS_PER_BACKGROUND + 256)):
        assert sum(operation.background == background for operation in operations) == count
    elements = [operation.element for operation in operations]
    for element, count in (('M0', 256), ('M1', 512), ('M2', 512), ('M3', 512), ('M4', 512), ('M5', 512),
                           ('MK', 256)):
        assert elements.count(element) == count


def test_element_rows_and_pairs():
    operations = schedule()
    solid = [operation for operation in operations if operation.background == SOLID]

    # Check row order of each element
    for element, rows in (('M1', range(ROWS)), ('M3', range(ROWS - 1, -1, -1))):
        reads = [operation.row for operation in solid if operation.element == element and operation.kind == READ]
        assert reads == list(rows)

    # Check the kind of each cycle of a row
    for element, first, second in (('M1', READ, WRITE), ('M4', READ, WRITE), ('M5', READ, IDLE),
                                   ('MK', WRITE, READ)):
        pairs = [operation for operation in operations if operation.element == element][:4]
        assert [operation.kind for operation in pairs] == [first, second] * 2
        assert pairs[0].row == pairs[1].row


def test_data_and_masks():
    operations = schedule()

    # Check D(r) of both backgrounds
    assert background_word(SOLID, 5) == 0
    assert background_word(CHECKERBOARD, 0) == 0xAAAA_AAAA_AAAA_AAAA
    assert background_word(CHECKERBOARD, 1) == 0x5555_5555_5555_5555

    # Check w1 in M1 and the expected word of r1 in M2
    m1 = [operation for operation in operations if operation.element == 'M1' and operation.background == CHECKERBOARD]
    assert m1[1].data == 0x5555_5555_5555_5555
    m2 = [operation for operation in operations if operation.element == 'M2' and operation.background == CHECKERBOARD]
    assert m2[2].row == 1 and m2[2].data == 0xAAAA_AAAA_AAAA_AAAA

    # Check MK writes the inverse with every mask bit clear, and every other write has a full mask
    for operation in operations:
        if operation.kind == WRITE:
            assert operation.mask == (0 if operation.element == 'MK' else WORD_MASK)
    mk = [operation for operation in operations if operation.element == 'MK']
    assert mk[2].data == ~background_word(CHECKERBOARD, 1) & WORD_MASK
    assert mk[3].data == background_word(CHECKERBOARD, 1)


def test_count():
    check_count(schedule())
    result = run_test()
    assert result.cycles <= CYCLE_LIMIT


def test_count_check_fails_without_a_slot():
    operations = schedule()[:-1]
    with pytest.raises(AssertionError):
        check_count(operations)


# Fault-free runs

def test_fault_free():
    check_clean(schedule())
    assert result_word(run_test()) == 1


def test_clean_check_fails_on_a_full_mask_element():
    # MK with full masks makes every good bank fail
    operations = [operation._replace(mask=WORD_MASK) if operation.element == 'MK' else operation
                  for operation in schedule()]
    with pytest.raises(AssertionError):
        check_clean(operations)


# Faults

@pytest.mark.parametrize('kind', FAULT_KINDS)
def test_each_kind_detected(kind):
    for fault in sample_faults(kind):
        check_detected(fault, expected_row(fault))


@pytest.mark.parametrize('kind', ['stuck0', 'stuck1', 'transition'])
def test_cell_faults_every_row(kind):
    for row in range(ROWS):
        check_detected(Fault(kind, row % BANKS, row=row, bit=(row * 7) % WIDTH), row)


@pytest.mark.parametrize('kind', ['mask_never', 'mask_always'])
def test_mask_faults_every_bit(kind):
    for bit in range(WIDTH):
        check_detected(Fault(kind, bit % BANKS, bit=bit), 0)


def test_fail_edges():
    # Check the compare delay of a low and a high bank at the same read
    low = run_test(Fault('stuck1', 3, row=0, bit=0))
    high = run_test(Fault('stuck1', 4, row=0, bit=0))
    read_slot = 128
    assert low.fail_edges == {3: slot_edge(read_slot) + 3}
    assert high.fail_edges == {4: slot_edge(read_slot) + 4}


def test_detection_check_fails_without_the_mask_element():
    fault = Fault('mask_always', 6, bit=40)
    check_detected(fault, 0)
    with pytest.raises(AssertionError):
        check_detected(fault, 0, schedule(leave_out={'MK'}))


def test_detection_check_fails_on_a_wrong_row():
    with pytest.raises(AssertionError):
        check_detected(Fault('coupling', 2, row=40, row2=41, bit=9), 40)


# Start contents

# A bit that never writes keeps its start value, so its first failing row depends on it.
@pytest.mark.parametrize('kind', [
    pytest.param(kind, marks=pytest.mark.xfail(strict=True, reason='first row follows the start contents'))
    if kind == 'mask_never' else kind for kind in FAULT_KINDS])
def test_result_independent_of_start(kind):
    for fault in sample_faults(kind)[:6]:
        check_start_independent(fault)


def test_mask_never_row_follows_start():
    fault = Fault('mask_never', 5, bit=17)
    for pattern, seed in STARTS:
        contents = start_contents(pattern, seed)
        result = run_test(fault, contents)
        ones = [row for row in range(ROWS) if contents[5][row] >> 17 & 1]

        # Check the fail bit never depends on the start
        assert result.fail == 1 << 5 and result.first_bank == 5

        # Check the first row is the first cell that starts at 1, else row 0 in M2
        assert result.first_row == (ones[0] if ones else 0)


def test_start_check_fails_without_the_first_write():
    fault = Fault('stuck1', 1, row=64, bit=3)
    check_start_independent(fault)
    operations = schedule(leave_out={'M0'})
    with pytest.raises(AssertionError):
        check_clean(operations)
    with pytest.raises(AssertionError):
        check_start_independent(Fault('transition', 1, row=64, bit=3), operations)


# Fault fields and plusargs

@pytest.mark.parametrize('fault', [
    Fault('stuck0', 8, row=0, bit=0),
    Fault('stuck0', 0, row=128, bit=0),
    Fault('stuck0', 0, row=0, bit=64),
    Fault('stuck0', 0, row=0),
    Fault('mask_never', 0, row=3, bit=0),
    Fault('coupling', 0, row=5, row2=7, bit=0),
    Fault('decoder', 0, row=5, row2=5),
    Fault('read_stuck', 0, bit=3, value=2),
    Fault('bridge', 0),
])
def test_bad_faults_rejected(fault):
    with pytest.raises(ValueError):
        check_fault(fault)


def test_plusargs():
    fault = Fault('stuck0', 3, row=17, bit=5)
    assert ' '.join(fault_plusargs(fault) + expect_plusargs(run_test(fault))) == (
        '+sram_fault=stuck0 +sram_fault_bank=3 +sram_fault_row=17 +sram_fault_bit=5 '
        '+bist_expect_fail=08 +bist_expect_row=17 +bist_expect_bank=3')
    assert expect_plusargs(run_test()) == ['+bist_expect_fail=00', '+bist_expect_row=0', '+bist_expect_bank=0']


def test_result_word():
    result = run_test(Fault('coupling', 6, row=100, row2=99, bit=63))
    assert result_word(result) == 1 | 0x40 << 8 | 99 << 16 | 6 << 24
    assert result_word(result, done=False, running=True) == 2 | 0x40 << 8 | 99 << 16 | 6 << 24


# Slice

def test_slice_test_drops_tiles():
    model = ZropModel(L2Memory())
    model.ring_write(DEPTH_CTRL, depth_ctrl(GREATER, test=True, write=True))
    model.ring_write(0x01, 0)
    model.quad(0, 0, 1, 0, 0xFFFF, depths_payload([0xFFFFFF] * 4))
    assert model.slots[0].dirty

    # Check nothing is written back, the result reads done, and the count does not move
    model.ring_write(BIST_CTRL, 1)
    assert model.l2_log == [('read', 0)]
    assert model.resident == {}
    assert all(not slot.valid and not slot.dirty and not any(slot.flags) for slot in model.slots)
    assert model.ring_read(BIST_RESULT) == 1
    assert model.ring_read(BIST_CTRL) == 0
    assert model.ring_read(STATUS) == 0

    # Check the next quad misses and reads L2 as it was
    model.quad(0, 0, 1, 0, 0, 0)
    assert model.l2_log == [('read', 0), ('read', 0)]
    assert model.stored_quad(0, 0)[0] == hash32(0)


def test_slice_broadcasts_go_first():
    model = ZropModel(L2Memory())
    model.ring_write(DEPTH_CTRL, depth_ctrl(GREATER, test=True, write=True))
    model.ring_write(0x01, 0)
    model.quad(0, 0, 1, 0, 0xFFFF, depths_payload([0xFFFFFF] * 4))

    # Check a waiting write-back and clear act before the test, and each counts
    model.post_broadcast(WRITEBACK)
    model.post_broadcast(CLEAR)
    result = model.memory_test(Fault('read_stuck', 2, bit=0, value=1))
    assert model.ring_read(STATUS) == 0x20
    assert [entry[0] for entry in model.l2_log] == ['read', 'write']
    assert model.resident == {}
    assert model.ring_read(BIST_RESULT) == result_word(result)

    # Check a flush after the test writes nothing
    model.broadcast(FLUSH)
    assert [entry[0] for entry in model.l2_log] == ['read', 'write']


def test_slice_core_reset_clears_done():
    model = ZropModel(L2Memory())
    model.ring_write(BIST_CTRL, 1)
    assert model.ring_read(BIST_RESULT) & 1
    model.core_reset()
    assert model.ring_read(BIST_RESULT) == 0

    # Check a write with bit 0 clear starts nothing
    model.ring_write(BIST_CTRL, 0xFFFFFFFE)
    assert model.ring_read(BIST_RESULT) == 0

