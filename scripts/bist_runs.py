#!/usr/bin/env python3
# Runs of the bench beside design.json's

import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIRST_FAULT_SEED = 101
BEGIN = ('# Written by scripts/bist_runs.py --write-config from tests/gating_runs.txt, tests/edge_runs.txt, '
         'tests/bist_runs.txt and tests/bist_faults.txt')
END = '# End of the runs beside the acceptance bench'


def fail(message):
    print(f'bist_runs: FAIL {message}')
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f'{path} is missing')
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.lstrip().startswith('#')]


def fault_run(index, line):
    # Turn one line of the fault list into a run of bist_fault
    words = line.split()
    if not any(word.startswith('+bist_expect_fail=') for word in words):
        fail(f'fault line {index + 1} has no +bist_expect_fail: {line}')
    if any(word.startswith('+test=') or word.startswith('+seed=') for word in words):
        fail(f'fault line {index + 1} names its own test or seed: {line}')
    unknown = [word for word in words if not re.fullmatch(r'\+(sram_fault\w*|sram_start|bist_expect_\w+)=\w+', word)]
    if unknown:
        fail(f'fault line {index + 1} has a word that is no fault or expectation: {unknown[0]}')
    return f'+test=bist_fault +seed={FIRST_FAULT_SEED + index} {line}'


def runs(gating, edges, cases, faults):
    fault_runs = [fault_run(index, line) for index, line in enumerate(read_lines(faults))]
    return read_lines(gating) + read_lines(edges) + read_lines(cases) + fault_runs


def configured(config):
    # Take the plusargs of the extra bench that holds the memory test runs beside the gating runs
    with open(config, 'rb') as handle:
        benches = tomllib.load(handle).get('extra_bench', [])
    found = [bench['plusargs'] for bench in benches if any('+test=bist_' in run for run in bench.get('plusargs', []))]
    if len(found) != 1:
        fail(f'{config} has {len(found)} extra benches with memory test runs, expected 1')
    return found[0]


def write_config(config, wanted):
    with open(config) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        fail(f'{config} has no block between "{BEGIN}" and "{END}"')
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    lines = [BEGIN, '[[extra_bench]]', 'top = "zrop_tb"',
             'files = ["tb/zrop_tb_pkg.sv", "tb/zrop_tb_probe_pkg.sv", "tb/zrop_tb_handshake.sv", '
             '"tb/zrop_tb_l2.sv", "tb/zrop_tb.sv", "tb/zrop_tb_probes.sv"]',
             'plusargs = [']
    lines += [f'  "{run}",' for run in wanted]
    lines += [']', 'timescale = "1ns/1ps"', END]
    with open(config, 'w') as handle:
        handle.write(head + '\n'.join(lines) + tail)


def main():
    parser = argparse.ArgumentParser(description='List the runs beside the acceptance bench and hold the sign-off '
                                                 'extra bench to them.')
    parser.add_argument('--gating', default=os.path.join(ROOT, 'tests', 'gating_runs.txt'))
    parser.add_argument('--edges', default=os.path.join(ROOT, 'tests', 'edge_runs.txt'))
    parser.add_argument('--cases', default=os.path.join(ROOT, 'tests', 'bist_runs.txt'))
    parser.add_argument('--faults', default=os.path.join(ROOT, 'tests', 'bist_faults.txt'))
    parser.add_argument('--config', default=os.path.join(ROOT, 'signoff', 'zrop.toml'))
    parser.add_argument('--write-config', action='store_true', help='write the runs into the configuration')
    parser.add_argument('--out', help='write the memory test runs here, one a line')
    arguments = parser.parse_args()
    wanted = runs(arguments.gating, arguments.edges, arguments.cases, arguments.faults)
    gating = len(read_lines(arguments.gating))
    edges = len(read_lines(arguments.edges))
    faults = len(read_lines(arguments.faults))
    if arguments.write_config:
        write_config(arguments.config, wanted)
    have = configured(arguments.config)
    if have != wanted:
        missing = [run for run in wanted if run not in have]
        extra = [run for run in have if run not in wanted]
        fail(f'{arguments.config} differs from the run lists: {len(missing)} runs missing '
             f'({missing[0] if missing else "none"}), {len(extra)} beyond them ({extra[0] if extra else "none"})')
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('\n'.join(wanted[gating + edges:]) + '\n')
    print(f'bist_runs: {len(wanted) - gating - edges} memory test runs, {faults} of them from the fault list, beside '
          f'{gating} gating runs and {edges} edge case runs, as {os.path.relpath(arguments.config, ROOT)} holds them')


if __name__ == '__main__':
    main()
