#!/usr/bin/env python3
# Bank clock pulse count

import argparse
import json
import os
import shlex
import subprocess
import sys

CORE = 'zrop_tb.dut.u_core.'
BANKS = 8
FULL_COVER = 0xFFFF

CORE_SIGNALS = ['clk', 'rst', 'front', 'head_valid', 'hit', 'head_row', 'head_cover', 'head_flag', 'read_valid',
                'read_row', 'test_valid', 'test_row', 'write_valid', 'write_row', 'result_filled', 'evict_read',
                'evict_row', 'evict_flag', 'write', 'write_flag', 'fill_write_low', 'fill_write_high']
MASK_SIGNAL = 'gen_bank[{bank}].u_slice.write_mask'
CLOCK_SIGNALS = {'read': 'gen_bank[{bank}].u_bank.read_clk', 'write': 'gen_bank[{bank}].u_bank.write_clk'}
PIN_SIGNALS = ['write_enable', 'write_addr', 'write_data', 'write_mask']
PIN_SIGNAL = 'gen_bank[{bank}].u_bank.{pin}'
TEST_SIGNAL = 'u_bist_ctrl.running'

# Memory test: running rises at B, slot k reaches the banks at B + 2 + k, and running falls at B + 3077
TEST_SLOTS = 3072
TEST_BACKGROUND_SLOTS = 1408
TEST_MASK_FIRST = 2816
FULL_MASK = (1 << 64) - 1


def test_operation(slot):
    # Give 'read', 'write' or None for a slot of the test: M0 to M5 over two backgrounds, then MK
    if slot >= TEST_MASK_FIRST:
        return 'write' if (slot - TEST_MASK_FIRST) % 2 == 0 else 'read'
    index = slot % TEST_BACKGROUND_SLOTS
    if index < 128:
        return 'write'
    if index >= 1152:
        return 'read' if (index - 1152) % 2 == 0 else None
    return 'read' if (index - 128) % 2 == 0 else 'write'

# Scenarios that a run of new logic must reach, with what each counts
SCENARIOS = [
    ('source1_holds', 'quad at S1 whose covered bank is held by the matching quad in S2'),
    ('source1_lacks', 'quad at S1 whose covered bank is not held by the matching quad in S2'),
    ('source2_holds', 'the same for the matching quad in S3'),
    ('source2_lacks', 'the same, not held, S3'),
    ('source3_holds', 'the same for the matching quad in S4'),
    ('source3_lacks', 'the same, not held, S4'),
    ('source_taken', 'matching source that holds a covered bank only by taking it'),
    ('newer_takes_older_covers', 'covered bank that the newest matching source only took, and an older one covers'),
    ('zero_cover_repeat', 'quad with no covered sample on a row in flight'),
    ('single_cover_repeat', 'quad with one covered sample on a row in flight'),
    ('distance4_other_row', 'row written at the last edge, none in S2 to S4, another row in S4'),
    ('flagged_partial', 'flagged quad with some but not all samples covered'),
    ('flagged_repeat', 'flagged quad on a row in flight'),
    ('evict_partly_flagged', 'eviction of a tile with flagged and unflagged rows'),
    ('stall_s1_chain', 'front stalled by the output buffer with a hit at S1 on a row in flight'),
    ('stall_s2_chain', 'front stalled with S2 on a row also in S3, S4 or S1'),
    ('stall_s3_chain', 'back stalled with S3 on a row also in S2, S4 or S1'),
    ('stall_s4_chain', 'back stalled with S4 on a row also in S2, S3 or S1'),
    ('last_written_flagged', 'covered bank of a row whose flagged write was at the last edge, none in S2 to S4',
     'gating_model'),
    ('evict_flagged_low', 'evicted row whose newest write was flagged, with its mask in banks 0 to 3', 'gating_model'),
    ('evict_flagged_high', 'the same, with its mask in banks 4 to 7', 'gating_model'),
    ('newest_source_holds_none', 'quad covering a bank behind a newest matching source that holds none',
     'gating_model'),
    ('newer_supplied_older_flagged', 'covered bank that the newest source took instead of reading, from a flagged one',
     'gating_model'),
]


def fail(message):
    print(f'pulse_count: FAIL {message}')
    sys.exit(1)


def bank_bits(cover, bank):
    return cover >> 2 * bank & 3


class Trace:
    # Read the wanted signals of a VCD file, edge by edge of one clock

    def __init__(self, path, wanted, clock):
        if not os.path.isfile(path):
            fail(f'trace {path} is missing')
        self.path = path
        self.handle = open(path)
        self.ids = {}
        self.names = {}
        self.widths = {}
        self._header(set(wanted))
        missing = [name for name in wanted if name not in self.names]
        if missing:
            fail(f'signal {missing[0]} is not in the trace {path}' + (f' ({len(missing)} missing)' if len(missing) > 1
                                                                       else ''))
        self.clock = self.names[clock]
        self.values = {name: 'x' for name in wanted}
        self.rising = {}
        self.line_number = 0

    def _header(self, wanted):
        scope = []
        for line in self.handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scope.append(words[2])
            elif words[0] == '$upscope':
                scope.pop()
            elif words[0] == '$var':
                name = '.'.join(scope + [words[4]])
                if name in wanted:
                    self.ids.setdefault(words[3], []).append(name)
                    self.names[name] = words[3]
                    self.widths[name] = int(words[2])
            elif words[0] == '$enddefinitions':
                return
        fail(f'trace {self.path} has no end of definitions')

    def value(self, name):
        # Return the value as an integer, or None while any bit is unknown
        text = self.values[name]
        if text.strip('01'):
            return None
        return int(text, 2)

    def edges(self, on_edge, on_change):
        # Call on_edge with the values before each rising edge, and on_change for every change of a wanted signal
        ids = self.ids
        clock = self.clock
        pending = []
        time = 0
        for line in self.handle:
            head = line[0]
            if head == '#':
                self._apply(pending, time, on_edge, on_change, clock)
                pending = []
                try:
                    time = int(line[1:])
                except ValueError:
                    fail(f'line "{line.strip()}" of {self.path} is not a time')
            elif head in '01xzXZ':
                ident = line[1:].strip()
                if ident in ids:
                    pending.append((ident, head.lower()))
            elif head in 'bB':
                text, _, ident = line[1:].strip().partition(' ')
                if ident in ids:
                    pending.append((ident, text.lower()))
            elif head in 'rR':
                continue
            elif head == '$' or not line.strip():
                continue
            else:
                fail(f'line "{line.strip()}" of {self.path} is not read')
        self._apply(pending, time, on_edge, on_change, clock)

    def _apply(self, pending, time, on_edge, on_change, clock):
        if not pending:
            return
        for ident, text in pending:
            if ident == clock and text == '1' and self.values[ids_first(self.ids, ident)] == '0':
                on_edge(time)
                break
        for ident, text in pending:
            for name in self.ids[ident]:
                old = self.values[name]
                self.values[name] = text
                on_change(name, old, text, time)


def ids_first(ids, ident):
    return ids[ident][0]


class Counter:
    # Follow the pipeline edge by edge, and count pulses by the plan's rules

    def __init__(self, trace, count_clocks):
        self.trace = trace
        self.count_clocks = count_clocks
        self.expected = {kind: [0] * BANKS for kind in ('read', 'write')}
        self.counted = {kind: [0] * BANKS for kind in ('read', 'write')}
        self.scenarios = dict.fromkeys(name for name, *_ in SCENARIOS)
        for name in self.scenarios:
            self.scenarios[name] = 0
        self.skipped = [0] * BANKS
        self.held = [None, None, None]
        self.edge_count = 0
        self.started = False
        self.counting = False
        self.reset_edges = 0
        self.last_written = None
        self.evict_rows = {}
        self.row_writes = {}
        self.clock_names = {}
        for kind, pattern in CLOCK_SIGNALS.items():
            for bank in range(BANKS):
                self.clock_names[CORE + pattern.format(bank=bank)] = (kind, bank)
        self.test_first = None
        self.tests = 0
        self.tests_cut = 0
        self.test_pulses = {kind: [0] * BANKS for kind in ('read', 'write')}
        self.misplaced = []

    def get(self, name):
        value = self.trace.value(CORE + name)
        if value is None:
            fail(f'{CORE + name} is unknown ({self.trace.values[CORE + name]}) at core_clk edge {self.edge_count}')
        return value

    def on_change(self, name, old, new, time):
        # Count a gated clock pulse once counting has started
        if not self.count_clocks or name not in self.clock_names or not self.counting:
            return
        kind, bank = self.clock_names[name]
        if new not in '01' or old not in '01':
            fail(f'{name} is unknown ({new}) at {time} ps')
        if old == '0' and new == '1':
            self.counted[kind][bank] += 1
            self.judge_test_pulse(kind, bank)

    def judge_test_pulse(self, kind, bank):
        # In a test every pulse is the operation of its slot, up to the edge at which a core reset takes effect
        if self.test_first is not None:
            slot = self.edge_count - self.test_first
            if 0 <= slot < TEST_SLOTS and test_operation(slot) == kind:
                self.test_pulses[kind][bank] += 1
            elif len(self.misplaced) < 8:
                operation = test_operation(slot) if 0 <= slot < TEST_SLOTS else None
                self.misplaced.append(f'bank {bank} {kind} clock pulsed at B + {slot + 2}, '
                                      f'which has {"a " + operation if operation else "no operation"}')

    def first_slot_written(self):
        # Check that slot 0 writes row 0 with the solid background and a full mask in every bank
        for bank in range(BANKS):
            values = [self.trace.value(CORE + PIN_SIGNAL.format(bank=bank, pin=pin)) for pin in PIN_SIGNALS]
            if values != [1, 0, 0, FULL_MASK]:
                return False
        return True

    def follow_test(self, reset):
        # The test owns the banks at every edge while its running bit is 1, from B + 1 to done at B + 3077,
        # where each edge has exactly the slot's operation; a core reset ends it
        running = self.get(TEST_SIGNAL)
        if not running:
            if self.test_first is not None:
                self.tests_cut += 1
                self.test_first = None
            return False
        if self.test_first is None:
            self.test_first = self.edge_count + 1
            self.tests += 1
        slot = self.edge_count - self.test_first
        if slot == 0 and not self.first_slot_written() and len(self.misplaced) < 8:
            self.misplaced.append('test slot 0 at B + 2 is not the write of row 0 with the solid background')
        operation = test_operation(slot) if 0 <= slot < TEST_SLOTS else None
        if operation:
            for bank in range(BANKS):
                self.expected[operation][bank] += 1
        if slot == TEST_SLOTS + 3:
            self.test_first = None
        return True

    def on_edge(self, time):
        self.edge_count += 1
        reset = self.trace.value(CORE + 'rst')

        # Start after the second edge of the first reset, when the stage registers are known
        if not self.started:
            if reset == 1:
                self.reset_edges += 1
                if self.reset_edges >= 2:
                    self.started = True
                    self.start_edge = self.edge_count + 1
            return
        self.counting = True
        reset = self.get('rst')

        # Follow a memory test, which owns the banks from B to done
        if self.follow_test(reset):
            return

        # Read the sources in S2, S3 and S4
        sources = []
        for stage, (valid, row) in enumerate((('read_valid', 'read_row'), ('test_valid', 'test_row'),
                                              ('write_valid', 'write_row'))):
            is_valid = self.get(valid)
            if bool(is_valid) != (self.held[stage] is not None):
                fail(f'the pipeline copy lost step with {CORE + valid} at core_clk edge {self.edge_count}')
            sources.append((self.get(row), self.held[stage]) if is_valid else None)

        # Take a quad at S1
        front = self.get('front')
        new_held = None
        if front:
            row = self.get('head_row')
            cover = self.get('head_cover')
            flag = self.get('head_flag')
            new_held = []
            for bank in range(BANKS):
                holders = [distance for distance, source in enumerate(sources, 1)
                           if source and source[0] == row and source[1][bank][0]]
                covered = bank_bits(cover, bank) != 0
                held = covered or flag or bool(holders)
                new_held.append((held, held and not covered and not flag, covered and not flag and bool(holders),
                                 bool(flag)))
                if covered and not flag and not holders:
                    self.expected['read'][bank] += 1
                elif covered and not flag:
                    self.skipped[bank] += 1
            self.note_quad(row, cover, flag, sources)

        # Read every bank of an unflagged evicted row
        if self.get('evict_read'):
            row = self.get('evict_row')
            flag = self.get('evict_flag')
            self.evict_rows.setdefault(row >> 4, set()).add(flag)
            if (row & 15) == 15:
                if len(self.evict_rows.pop(row >> 4)) == 2:
                    self.scenarios['evict_partly_flagged'] += 1
            banks = self.row_writes.pop(row, None)
            if banks and not flag:
                if max(banks) < BANKS // 2:
                    self.scenarios['evict_flagged_low'] += 1
                elif min(banks) >= BANKS // 2:
                    self.scenarios['evict_flagged_high'] += 1
            if not flag:
                for bank in range(BANKS):
                    self.expected['read'][bank] += 1

        # Write the banks of a quad write, a flagged row or a fill beat
        write = self.get('write')
        write_flag = self.get('write_flag') if write else 0
        masked = set()
        for bank in range(BANKS):
            mask = self.get(MASK_SIGNAL.format(bank=bank)) if write else 0
            fill = self.get('fill_write_low' if bank < BANKS // 2 else 'fill_write_high')
            if (write and (write_flag or mask)) or fill:
                self.expected['write'][bank] += 1
            if mask:
                masked.add(bank)

        # Keep the masked banks of a flagged whole-row write until a plain write of the row
        if write and write_flag:
            self.row_writes[self.get('write_row')] = masked
        elif write and masked:
            self.row_writes.pop(self.get('write_row'), None)

        # Note stalls inside a chain
        filled = self.get('result_filled')
        back = not filled >> 2 & 1
        self.note_stall(sources, filled, front)

        # Step the pipeline copy as the stage valid bits move
        if reset:
            self.held = [None, None, None]
            self.last_written = None
            self.row_writes = {}
        elif back:
            self.held = [new_held, self.held[0], self.held[1]]
        elif front or sources[0]:
            # The front stops one entry before the back, so a back stall finds S1 held and S2 empty
            fail(f'S1 advanced or S2 was full while the back stalled at core_clk edge {self.edge_count}')
        if write and not reset:
            self.last_written = (self.get('write_row'), self.edge_count, write_flag)

    def note_quad(self, row, cover, flag, sources):
        # Count the scenarios that a quad at S1 meets
        scenarios = self.scenarios
        matching = [(distance, source) for distance, source in enumerate(sources, 1) if source and source[0] == row]
        covered_banks = [bank for bank in range(BANKS) if bank_bits(cover, bank)]
        if flag:
            if 0 < bin(cover).count('1') < 16:
                scenarios['flagged_partial'] += 1
            if matching:
                scenarios['flagged_repeat'] += 1
        else:
            for distance, source in matching:
                if any(source[1][bank][0] for bank in covered_banks):
                    scenarios[f'source{distance}_holds'] += 1
                if any(not source[1][bank][0] for bank in covered_banks):
                    scenarios[f'source{distance}_lacks'] += 1
                if any(source[1][bank][1] for bank in covered_banks):
                    scenarios['source_taken'] += 1
            for bank in covered_banks:
                chain = [source[1][bank] for _, source in matching]
                if chain and chain[0][1] and any(held and not taken for held, taken, *_ in chain[1:]):
                    scenarios['newer_takes_older_covers'] += 1
                    break
            if covered_banks and matching and not any(held for held, *_ in matching[0][1][1]):
                scenarios['newest_source_holds_none'] += 1
            for bank in covered_banks:
                if matching and matching[0][1][1][bank][2] and any(source[1][bank][3] for _, source in matching[1:]):
                    scenarios['newer_supplied_older_flagged'] += 1
                    break
        if matching and cover == 0:
            scenarios['zero_cover_repeat'] += 1
        if matching and bin(cover).count('1') == 1:
            scenarios['single_cover_repeat'] += 1
        if (not matching and self.last_written and self.last_written[0] == row
                and self.last_written[1] == self.edge_count - 1 and sources[2] and sources[2][0] != row):
            scenarios['distance4_other_row'] += 1
            if self.last_written[2] and covered_banks and not flag:
                scenarios['last_written_flagged'] += 1

    def note_stall(self, sources, filled, front):
        # The back stalls on a full output buffer and the front one entry earlier, so S2 is empty in a back stall
        rows = [source[0] if source else None for source in sources]
        head = None
        if self.get('head_valid') and self.get('hit'):
            head = self.get('head_row')
        front_stalled = head is not None and not front and filled >> 1 & 1
        back_stalled = filled >> 2 & 1
        for stage, stalled in ((0, front_stalled), (1, back_stalled), (2, back_stalled)):
            others = [row for index, row in enumerate(rows) if index != stage] + [head]
            if stalled and rows[stage] is not None and rows[stage] in others:
                self.scenarios[f'stall_s{stage + 2}_chain'] += 1
        if front_stalled and head in rows:
            self.scenarios['stall_s1_chain'] += 1


def simulate(command, plusargs, vcd, log, random_start=None):
    # Run one bench run with a trace and check its verdict, from a random two-state start where the run asks for one
    line = command.format(vcd=shlex.quote(vcd), plusargs=plusargs)
    seeds = [word[len('+verilator+seed+'):] for word in plusargs.split() if word.startswith('+verilator+seed+')]
    if '+verilator+rand+reset+2' in plusargs.split() and random_start:
        if not seeds:
            fail(f'run {plusargs} asks for a random start without a seed')
        line += ' ' + random_start.format(seed=seeds[0])
    print(f'pulse_count: simulating {plusargs}, log in {log}', flush=True)
    with open(log, 'w') as handle:
        status = subprocess.run(line, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        lines = [text.strip() for text in handle if text.strip()]
    verdict = [text for text in lines if text.startswith('BENCH ')]
    if status != 0 or not verdict or verdict[-1] != 'BENCH PASS' or any(t.startswith('BENCH FAIL') for t in lines):
        for text in lines[-8:]:
            print(f'  {text}')
        fail(f'run {plusargs} did not pass in the simulator (exit {status})')
    cycles = [text.split()[-1] for text in lines if text.startswith('FIGURE cycles ')]
    return cycles[-1] if cycles else '?'


def run_name(plusargs):
    for word in plusargs.split():
        if word.startswith('+test='):
            return word[len('+test='):]
    fail(f'plusargs "{plusargs}" name no test')


def check_run(vcd, expected_only, want_scenarios, name):
    wanted = [CORE + signal for signal in CORE_SIGNALS]
    wanted += [CORE + MASK_SIGNAL.format(bank=bank) for bank in range(BANKS)]
    wanted += [CORE + PIN_SIGNAL.format(bank=bank, pin=pin) for bank in range(BANKS) for pin in PIN_SIGNALS]
    wanted += [CORE + TEST_SIGNAL]
    if not expected_only:
        wanted += [CORE + pattern.format(bank=bank) for pattern in CLOCK_SIGNALS.values() for bank in range(BANKS)]
    trace = Trace(vcd, wanted, CORE + 'clk')
    counter = Counter(trace, not expected_only)
    trace.edges(counter.on_edge, counter.on_change)
    if not counter.started:
        fail(f'{name}: the core reset never acted in the trace')

    # Print the table
    print(f'pulse_count: {name}: {counter.edge_count} core_clk edges, counted from edge {counter.start_edge}')
    if expected_only:
        print(f'  {"bank":>4} {"reads expected":>15} {"writes expected":>16}')
    else:
        print(f'  {"bank":>4} {"reads counted":>14} {"expected":>9} {"writes counted":>15} {"expected":>9}')
    differences = []
    for bank in range(BANKS):
        reads = counter.expected['read'][bank]
        writes = counter.expected['write'][bank]
        if expected_only:
            print(f'  {bank:>4} {reads:>15} {writes:>16}')
            continue
        counted_reads = counter.counted['read'][bank]
        counted_writes = counter.counted['write'][bank]
        print(f'  {bank:>4} {counted_reads:>14} {reads:>9} {counted_writes:>15} {writes:>9}')
        if counted_reads != reads:
            differences.append(f'{name}: bank {bank} read clock pulsed {counted_reads} times, expected {reads}')
        if counted_writes != writes:
            differences.append(f'{name}: bank {bank} write clock pulsed {counted_writes} times, expected {writes}')
    print(f'  total {sum(counter.expected["read"])} reads and {sum(counter.expected["write"])} writes expected '
          f'in {counter.edge_count - counter.start_edge + 1} cycles, '
          f'{sum(counter.skipped)} covered reads left to forwarding')
    if counter.tests:
        print(f'  {counter.tests} memory tests, {counter.tests_cut} ended by a core reset; test operations in bank 0: '
              f'{counter.test_pulses["read"][0]} read and {counter.test_pulses["write"][0]} write pulses')
    differences += [f'{name}: {line}' for line in counter.misplaced]

    # Print the scenarios reached
    missed = []
    if want_scenarios:
        print(f'pulse_count: {name}: scenarios reached')
        for scenario, meaning, *_ in SCENARIOS:
            count = counter.scenarios[scenario]
            print(f'  {scenario:<28} {count:>6}  {meaning}')
        missed = [scenario for scenario, *_ in SCENARIOS if counter.scenarios[scenario] == 0]
    return differences, counter.scenarios, missed


def main():
    parser = argparse.ArgumentParser(description='Count the bank clock pulses of bench runs against the plan.')
    parser.add_argument('--simulate', help='simulator command with {vcd} and {plusargs} in it')
    parser.add_argument('--run', action='append', default=[], help='plusargs of one run, e.g. "+test=workload +seed=1"')
    parser.add_argument('--runs', action='append', default=[], help='file with the plusargs of one run a line')
    parser.add_argument('--design-runs', action='store_true', help="take every run of design.json's bench")
    parser.add_argument('--design-run', action='append', default=[], help="take design.json's run of this test name")
    parser.add_argument('--vcd', help='read this trace instead of simulating (with one --run)')
    parser.add_argument('--work', default='build/pulse', help='folder for traces and logs')
    parser.add_argument('--expected-only', action='store_true', help='give the expected counts alone')
    parser.add_argument('--scenarios', action='store_true', help='print the scenarios reached, over all runs')
    parser.add_argument('--need-scenarios', action='store_true', help='fail on a scenario that no run reaches')
    parser.add_argument('--keep', action='store_true', help='keep the traces')
    parser.add_argument('--random-start', help='simulator options, with {seed}, for a run that asks for a random start')
    arguments = parser.parse_args()
    if arguments.design_runs or arguments.design_run:
        try:
            with open('design.json') as handle:
                design_runs = json.load(handle)['bench']['plusargs']
        except (OSError, KeyError, ValueError) as error:
            fail(f'design.json: bench runs not read ({error})')
        if arguments.design_runs:
            arguments.run += design_runs
        for name in arguments.design_run:
            chosen = [plusargs for plusargs in design_runs if run_name(plusargs) == name]
            if not chosen:
                fail(f'design.json has no run {name}')
            arguments.run += chosen
    for path in arguments.runs:
        if not os.path.isfile(path):
            fail(f'run list {path} is missing')
        with open(path) as handle:
            arguments.run += [line.strip() for line in handle if line.strip() and not line.startswith('#')]
    if not arguments.run:
        fail('no run given')
    if not arguments.vcd and not arguments.simulate:
        fail('give --simulate or --vcd')
    os.makedirs(arguments.work, exist_ok=True)

    differences = []
    totals = dict.fromkeys((name for name, *_ in SCENARIOS), 0)
    by_run = {}
    names = [run_name(plusargs) for plusargs in arguments.run]
    for plusargs in arguments.run:
        name = run_name(plusargs)
        if names.count(name) > 1:
            name += '_' + '_'.join(word[len('+seed='):] for word in plusargs.split() if word.startswith('+seed='))
        if arguments.vcd:
            vcd = arguments.vcd
        else:
            vcd = os.path.join(arguments.work, f'{name}.vcd')
            if os.path.exists(vcd):
                os.remove(vcd)
            cycles = simulate(arguments.simulate, plusargs, vcd, os.path.join(arguments.work, f'{name}.log'),
                              arguments.random_start)
            print(f'pulse_count: {name} passed in the simulator, FIGURE cycles {cycles}')
        found, reached, _ = check_run(vcd, arguments.expected_only, arguments.scenarios, name)
        differences += found
        by_run[name] = reached
        for scenario in totals:
            totals[scenario] += reached[scenario]
        if not arguments.vcd and not arguments.keep:
            os.remove(vcd)

    # Judge the scenarios over all runs
    if arguments.need_scenarios:
        missed = [scenario for scenario, count in totals.items() if count == 0]
        summary = ', '.join(f'{scenario} {count}' for scenario, count in totals.items())
        print(f'pulse_count: scenarios over all runs: {summary}')
        for scenario in missed:
            differences.append(f'scenario {scenario} was not reached')

        # Hold a scenario that names a run to that run alone
        for scenario, _, *run in SCENARIOS:
            if not run:
                continue
            if run[0] not in by_run:
                differences.append(f'scenario {scenario} needs run {run[0]}, which was not given')
            elif by_run[run[0]][scenario] == 0:
                differences.append(f'scenario {scenario} was not reached by run {run[0]}')

    for line in differences:
        print(f'pulse_count: FAIL {line}')
    if differences:
        sys.exit(1)
    print('pulse_count: PASS' + (' (expected counts only)' if arguments.expected_only else ''))


if __name__ == '__main__':
    main()
