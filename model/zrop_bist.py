# Quilt-ZROP memory test model

import random
from collections import namedtuple

# Sizes
BANKS = 8
ROWS = 128
WIDTH = 64
WORD_MASK = (1 << WIDTH) - 1
EVEN_BITS = 0x5555_5555_5555_5555
ODD_BITS = 0xAAAA_AAAA_AAAA_AAAA

# Timing from the boundary edge B
FIRST_SLOT_EDGE = 2
SLOTS = 3072
SLOTS_PER_BACKGROUND = 1408
COMPARE_DELAY_LOW = 3
COMPARE_DELAY_HIGH = 4
CYCLES = 3077
CYCLE_LIMIT = 8192

# Backgrounds
SOLID = 'solid'
CHECKERBOARD = 'checkerboard'

# Operation kinds
WRITE = 'write'
READ = 'read'
IDLE = 'idle'

# Fault kinds and the fields each one takes
FAULT_FIELDS = {
    'stuck0': ('row', 'bit'),
    'stuck1': ('row', 'bit'),
    'transition': ('row', 'bit'),
    'coupling': ('row', 'row2', 'bit'),
    'decoder': ('row', 'row2'),
    'mask_never': ('bit',),
    'mask_always': ('bit',),
    'read_stuck': ('bit', 'value'),
}
FAULT_KINDS = tuple(FAULT_FIELDS)

Operation = namedtuple('Operation', 'slot element background row kind data mask')

Fault = namedtuple('Fault', 'kind bank row row2 bit value', defaults=(None, None, None, None))

Result = namedtuple('Result', 'cycles fail first_row first_bank fail_edges reads writes')


def background_word(background, row):
    # Form D(r): even bits r mod 2 and odd bits 1 - r mod 2 on the checkerboard
    if background == SOLID:
        return 0
    return EVEN_BITS if row % 2 else ODD_BITS


def element_operations(background):
    # List the March C- operations of one background as (element, row, kind, data, mask)
    ascending = range(ROWS)
    descending = range(ROWS - 1, -1, -1)
    operations = []

    # Write the background
    for row in ascending:
        operations.append(('M0', row, WRITE, background_word(background, row), WORD_MASK))

    # Read then write each row, one cycle each
    for element, rows, expect_inverse in (('M1', ascending, False), ('M2', ascending, True),
                                          ('M3', descending, False), ('M4', descending, True)):
        for row in rows:
            word = background_word(background, row)
            expected = ~word & WORD_MASK if expect_inverse else word
            operations.append((element, row, READ, expected, None))
            operations.append((element, row, WRITE, ~expected & WORD_MASK, WORD_MASK))

    # Read the background, then leave a cycle empty
    for row in ascending:
        operations.append(('M5', row, READ, background_word(background, row), None))
        operations.append(('M5', row, IDLE, None, None))
    return operations


def mask_operations():
    # Write the inverse of the checkerboard with every mask bit clear, then read the checkerboard
    operations = []
    for row in range(ROWS):
        word = background_word(CHECKERBOARD, row)
        operations.append(('MK', row, WRITE, ~word & WORD_MASK, 0))
        operations.append(('MK', row, READ, word, None))
    return operations


def schedule(leave_out=()):
    # Number the operation slots of one test, optionally without some elements
    listed = [(SOLID,) + operation for operation in element_operations(SOLID)]
    listed += [(CHECKERBOARD,) + operation for operation in element_operations(CHECKERBOARD)]
    listed += [(CHECKERBOARD,) + operation for operation in mask_operations()]
    listed = [operation for operation in listed if operation[1] not in leave_out]
    return [Operation(slot, element, background, row, kind, data, mask)
            for slot, (background, element, row, kind, data, mask) in enumerate(listed)]


def slot_edge(slot):
    # Edge after B at which a slot reaches the banks
    return FIRST_SLOT_EDGE + slot


def compare_delay(bank):
    # Banks 4 to 7 compare one cycle later
    return COMPARE_DELAY_LOW if bank < 4 else COMPARE_DELAY_HIGH


def check_fault(fault):
    # Reject a fault whose fields do not fit its kind
    if fault.kind not in FAULT_FIELDS:
        raise ValueError(f'unknown fault kind {fault.kind}')
    if not 0 <= fault.bank < BANKS:
        raise ValueError(f'fault bank {fault.bank} out of range')
    needed = FAULT_FIELDS[fault.kind]
    for name in ('row', 'row2', 'bit', 'value'):
        value = getattr(fault, name)
        if (name in needed) != (value is not None):
            raise ValueError(f'fault {fault.kind} {"needs" if name in needed else "takes no"} {name}')
    for name, limit in (('row', ROWS), ('row2', ROWS), ('bit', WIDTH), ('value', 2)):
        value = getattr(fault, name)
        if value is not None and not 0 <= value < limit:
            raise ValueError(f'fault {name} {value} out of range')
    if fault.kind == 'coupling' and abs(fault.row - fault.row2) != 1:
        raise ValueError('coupling fault needs row2 = row + 1 or row - 1')
    if fault.kind == 'decoder' and fault.row == fault.row2:
        raise ValueError('decoder fault needs two different rows')


class Bank:

    def __init__(self, contents, fault=None):
        if len(contents) != ROWS:
            raise ValueError(f'bank contents have {len(contents)} rows, not {ROWS}')
        self.cells = [word & WORD_MASK for word in contents]
        self.fault = fault
        self.reads = 0
        self.writes = 0

        # Hold a stuck cell from the start
        if fault is not None and fault.kind in ('stuck0', 'stuck1'):
            self._force(fault.row, fault.bit, fault.kind == 'stuck1')

    def _force(self, row, bit, level):
        if level:
            self.cells[row] |= 1 << bit
        else:
            self.cells[row] &= ~(1 << bit)

    def _decode(self, row):
        # Send row2 to row under a decoder fault
        fault = self.fault
        if fault is not None and fault.kind == 'decoder' and row == fault.row2:
            return fault.row
        return row

    def write(self, row, data, mask):
        self.writes += 1
        fault = self.fault
        kind = fault.kind if fault is not None else None
        row = self._decode(row)

        # Apply a broken mask bit
        if kind == 'mask_never':
            mask &= ~(1 << fault.bit)
        elif kind == 'mask_always':
            mask |= 1 << fault.bit

        old = self.cells[row]
        new = (old & ~mask | data & mask) & WORD_MASK

        # Keep a cell that cannot rise
        if kind == 'transition' and row == fault.row and not old >> fault.bit & 1:
            new &= ~(1 << fault.bit)

        # Invert the victim when the aggressor rises
        if kind == 'coupling' and row == fault.row and not old >> fault.bit & 1 and new >> fault.bit & 1:
            self.cells[fault.row2] ^= 1 << fault.bit

        self.cells[row] = new

        # Hold a stuck cell
        if kind in ('stuck0', 'stuck1') and row == fault.row:
            self._force(row, fault.bit, kind == 'stuck1')

    def read(self, row):
        self.reads += 1
        fault = self.fault
        data = self.cells[self._decode(row)]

        # Force a stuck read data bit
        if fault is not None and fault.kind == 'read_stuck':
            data = data & ~(1 << fault.bit) | fault.value << fault.bit
        return data


def start_contents(pattern, seed=0):
    # Give every bank the same kind of start contents
    if pattern == 'zeros':
        return [[0] * ROWS for _ in range(BANKS)]
    if pattern == 'ones':
        return [[WORD_MASK] * ROWS for _ in range(BANKS)]
    if pattern == 'random':
        generator = random.Random(seed)
        return [[generator.getrandbits(WIDTH) for _ in range(ROWS)] for _ in range(BANKS)]
    raise ValueError(f'unknown start pattern {pattern}')


def run_test(fault=None, contents=None, operations=None):
    # Run one memory test on eight banks and return its result
    if fault is not None:
        check_fault(fault)
    if contents is None:
        contents = start_contents('zeros')
    if operations is None:
        operations = schedule()
    banks = [Bank(contents[bank], fault if fault is not None and fault.bank == bank else None)
             for bank in range(BANKS)]

    # Apply each slot to every bank and compare every read
    fail = 0
    first_row = 0
    first_bank = 0
    fail_edges = {}
    last_compare = 0
    for operation in operations:
        if operation.kind == WRITE:
            for bank in banks:
                bank.write(operation.row, operation.data, operation.mask)
        elif operation.kind == READ:
            failing = [index for index, bank in enumerate(banks)
                       if bank.read(operation.row) != operation.data]

            # Keep the first failing read and the lowest bank at it
            if failing and not fail:
                first_row = operation.row
                first_bank = failing[0]
            for index in failing:
                if not fail >> index & 1:
                    fail |= 1 << index
                    fail_edges[index] = slot_edge(operation.slot) + compare_delay(index)
            last_compare = max(last_compare, slot_edge(operation.slot) + COMPARE_DELAY_HIGH)

    return Result(
        cycles=last_compare,
        fail=fail,
        first_row=first_row,
        first_bank=first_bank,
        fail_edges=fail_edges,
        reads=[bank.reads for bank in banks],
        writes=[bank.writes for bank in banks])


def result_word(result, done=True, running=False):
    # Pack BIST_RESULT
    return (int(done) | int(running) << 1 | result.fail << 8
            | result.first_row << 16 | result.first_bank << 24)


def fault_plusargs(fault):
    # Name a fault as the bench plusargs
    if fault is None:
        return []
    check_fault(fault)
    arguments = [f'+sram_fault={fault.kind}', f'+sram_fault_bank={fault.bank}']
    for name in ('row', 'row2', 'bit', 'value'):
        value = getattr(fault, name)
        if value is not None:
            arguments.append(f'+sram_fault_{name}={value}')
    return arguments


def expect_plusargs(result):
    # Name the expected result as the bench plusargs
    return [f'+bist_expect_fail={result.fail:02x}', f'+bist_expect_row={result.first_row}',
            f'+bist_expect_bank={result.first_bank}']
