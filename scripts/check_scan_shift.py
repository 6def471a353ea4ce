#!/usr/bin/env python3
"""Scan shift simulation through every chain of a zrop netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys

INVERT = {"0": "1", "1": "0"}


def read_chains(path):
    """Chains of the stitch report: [(chain, clock, length, first, last)]."""
    chains = []
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "clock", "length", "first", "last"]:
            raise SystemExit(f"check_scan_shift: FAIL, {path}: header not read")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
                raise SystemExit(f"check_scan_shift: FAIL, {path}:{number}: line not read: {line.strip()}")
            chain, clock, length, first, last = words
            if int(chain) in {entry[0] for entry in chains}:
                raise SystemExit(f"check_scan_shift: FAIL, {path}:{number}: chain {chain} is listed twice")
            chains.append((int(chain), clock, int(length), first.replace("\\", ""), last.replace("\\", "")))
    return chains


def write_ends(chains, path):
    """Module that reads the first and last flop of each chain by their netlist names."""
    count = max(chain for chain, *_ in chains) + 1
    lines = ["// Ends of the scan chains, written by check_scan_shift.py", "",
             "module scan_chain_ends (",
             f"  output logic [{count - 1}:0] first_qn,",
             f"  output logic [{count - 1}:0] last_qn",
             ");", ""]
    for chain, _, _, first, last in chains:
        lines.append(f"  assign first_qn[{chain}] = scan_shift_tb.dut.\\{first} .QN;")
        lines.append(f"  assign last_qn[{chain}] = scan_shift_tb.dut.\\{last} .QN;")
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def shifted(sent, length, inverted):
    """What a chain of this length gives after each edge: the bit sent length edges earlier."""
    return ["x" if cycle < length - 1 else (INVERT[sent[cycle - length + 1]] if inverted else sent[cycle - length + 1])
            for cycle in range(len(sent))]


def best_match(sent, seen, start):
    """Delay and polarity that explain most of the known output, for the report."""
    best = (0, 0, False)
    for length in range(1, len(sent)):
        for inverted in (False, True):
            expected = shifted(sent, length, inverted)
            hits = sum(1 for cycle in range(start, len(sent)) if seen[cycle] == expected[cycle])
            if hits > best[0]:
                best = (hits, length, inverted)
    return best


def judge(chain, clock, length, first, last, streams):
    sent, seen, first_seen, last_seen = (streams.get(kind, "") for kind in ("sent", "seen", "first", "last"))
    cycles = len(sent)
    if not cycles or any(len(stream) != cycles for stream in (seen, first_seen, last_seen)):
        return False, [f"chain {chain}: the simulation printed no complete record"]
    inverted = length % 2 == 1
    expected = shifted(sent, length, inverted)
    window = range(length - 1, cycles)
    unknown = sum(1 for cycle in window if seen[cycle] not in "01")
    wrong = sum(1 for cycle in window if seen[cycle] in "01" and seen[cycle] != expected[cycle])
    first_wrong = sum(1 for cycle in range(cycles) if first_seen[cycle] != INVERT[sent[cycle]])
    last_wrong = sum(1 for cycle in window if last_seen[cycle] != expected[cycle])
    notes = [f"chain {chain} {clock}: {length} flops in the stitch report, {cycles} bits shifted, "
             f"{len(window)} checked at scan_out {length} edges after scan_in, "
             f"{'inverted' if inverted else 'not inverted'} by the QN outputs"]
    ok = len(window) >= length and unknown == 0 and wrong == 0 and first_wrong == 0 and last_wrong == 0
    if unknown or wrong:
        hits, delay, flipped = best_match(sent, seen, 0)
        notes.append(f"  {unknown} unknown and {wrong} wrong bits at scan_out; the best fit is {delay} edges, "
                     f"{'inverted' if flipped else 'not inverted'}, with {hits} of {cycles} bits")
    if first_wrong:
        notes.append(f"  first flop {first} missed the bit sent in {first_wrong} of {cycles} cycles")
    if last_wrong:
        notes.append(f"  last flop {last} missed the expected bit in {last_wrong} of {len(window)} cycles")
    if len(window) < length:
        notes.append(f"  too few bits shifted to pass the whole chain")
    return ok, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan chain report of the stitch")
    parser.add_argument("--simulate", required=True, help="simulator command with the bench and the cell models")
    parser.add_argument("--netlist", required=True, help="routed netlist with the scan chains")
    parser.add_argument("--work", required=True, help="folder for the chain ends and the log")
    args = parser.parse_args()

    print(f"check_scan_shift: reading {args.chains}")
    chains = read_chains(args.chains)
    if os.path.getmtime(args.netlist) < os.path.getmtime(args.chains):
        print(f"      note: the report is newer than {args.netlist}, so it may describe another run")
    if not chains:
        print("check_scan_shift: FAIL, no chain in the report")
        return 1
    os.makedirs(args.work, exist_ok=True)
    ends = os.path.join(args.work, "scan_chain_ends.sv")
    write_ends(chains, ends)

    # Shift every chain through twice its length, so that each flop holds known bits of both values
    cycles = 2 * max(length for _, _, length, _, _ in chains) + 8
    command = shlex.split(args.simulate) + [args.netlist, ends, f"+cycles={cycles}"]
    log = os.path.join(args.work, "scan_shift.log")
    print(f"check_scan_shift: simulating {len(chains)} chains of {args.netlist}, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "scan_shift: done" not in text:
        print("\n".join(text.splitlines()[-15:]))
        print(f"check_scan_shift: FAIL, the simulation ended with {result.returncode} before it was done")
        return 1

    # Compare each chain's output with its input
    records = {}
    for found in re.finditer(r"^chain (\d+) (sent|seen|first|last) ([01xzXZ]+)$", text, re.M):
        records.setdefault(int(found.group(1)), {})[found.group(2)] = found.group(3).lower()
    failures = []

    # Stop on a chain that the bench shifts and the report leaves out
    listed = {chain for chain, *_ in chains}
    for chain in sorted(set(records) - listed):
        print(f"FAIL  chain {chain}: shifted by the simulation, but not in {args.chains}")
        failures.append(f"chain {chain}")
    for chain, clock, length, first, last in chains:
        ok, notes = judge(chain, clock, length, first, last, records.get(chain, {}))
        print(f"{'PASS' if ok else 'FAIL'}  {notes[0]}")
        for note in notes[1:]:
            print(f"      {note.strip()}")
        if not ok:
            failures.append(f"chain {chain}")

    print(f"check_scan_shift: {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
