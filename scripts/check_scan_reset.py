#!/usr/bin/env python3
"""Scan load of every flop, then the resets, on a routed zrop netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

# Cases: name, shift pattern, resets applied
# Together, both resets fall at the end of shift and the core's is released after the ring's. At their minimum,
# each lasts exactly its minimum length, so the core runs on the shifted state until its reset falls.
CASES = [
    ("ones", "ones", "together"),
    ("random", "random", "together"),
    ("zeros", "zeros", "together"),
    ("request", "request", "together"),
    ("ones_minimum", "ones", "minimum"),
    ("random_minimum", "random", "minimum"),
    ("zeros_minimum", "zeros", "minimum"),
    ("request_minimum", "request", "minimum"),
    ("core_alone", "ones", "core"),
    ("core_alone_request", "request", "core"),
]
RESETS = {
    "together": "both resets from the end of shift",
    "minimum": "both resets at their minimum length",
    "core": "core reset alone",
}
PATTERNS = {
    "ones": "every flop 1",
    "zeros": "every flop 0",
    "random": "random, seed {seed}",
    "request": "every flop 1 but the ring side's acknowledge synchronizer, so the test request stays pending",
}
RING_SIDE = "u_bist_ring."
ACK_SYNC = "u_bist_ack_sync."
SUMMARY_KEYS = ("pattern", "seed", "resets", "period_ps", "flops", "edges", "reads", "failures")


class ReadError(Exception):
    pass


def read_chains(path):
    """Chain lengths of the stitch report: {chain: length}."""
    lengths = {}
    with open(path) as handle:
        if handle.readline().split() != ["chain", "clock", "length", "first", "last"]:
            raise ReadError(f"{path}: header not read")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
                raise ReadError(f"{path}:{number}: line not read: {line.strip()}")
            if int(words[0]) in lengths:
                raise ReadError(f"{path}:{number}: chain {words[0]} is listed twice")
            lengths[int(words[0])] = int(words[2])
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        raise ReadError(f"{path}: chains are not numbered 0 to N-1")
    return lengths


def read_order(path, lengths):
    """Flops of the order report in chain order: [(chain, position, name)]."""
    flops = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "position", "flop"]:
            raise ReadError(f"{path}: header not read")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            if len(words) != len(header) or not words[0].isdigit() or not words[1].isdigit():
                raise ReadError(f"{path}:{number}: line not read: {line.strip()}")
            key = (int(words[0]), int(words[1]))
            if key in flops:
                raise ReadError(f"{path}:{number}: chain {key[0]} position {key[1]} is listed twice")
            flops[key] = words[2].replace("\\", "")
    ordered = []
    for chain, length in sorted(lengths.items()):
        for position in range(length):
            if (chain, position) not in flops:
                raise ReadError(f"{path}: chain {chain} has no flop at position {position} of {length}")
            ordered.append((chain, position, flops.pop((chain, position))))
    if flops:
        chain, position = sorted(flops)[0]
        raise ReadError(f"{path}: {len(flops)} flops lie outside the lengths of the chain report, "
                        f"the first at chain {chain} position {position}")
    return ordered


def read_netlist(path):
    """Instances of the netlist: {name: cell type}."""
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    cells = {}
    with open(path) as handle:
        for line in handle:
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                cells[found.group(2).lstrip("\\")] = found.group(1)
    if not cells:
        raise ReadError(f"{path}: no cell instance read")
    return cells


def reference(name):
    """Hierarchical reference to an instance of the device under test."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"scan_reset_tb.dut.{name}"
    return f"scan_reset_tb.dut.\\{name} "


def write_map(flops, banks, path, sources):
    """Module that reaches every scan flop, the ring side's test registers and the bank clock pins."""
    ring_side = [(index, name) for index, (_, _, name) in enumerate(flops) if name.startswith(RING_SIDE)]
    ack_sync = [(index, name) for index, (_, _, name) in enumerate(flops) if name.startswith(ACK_SYNC)]
    lines = [f"// Netlist names of the scan and reset check, written by check_scan_reset.py from {', '.join(sources)}",
             "", "module scan_reset_map (",
             f"  output logic [{len(flops) - 1}:0] flop_qn,",
             "  output logic [7:0] bank_rclk,",
             "  output logic [7:0] bank_wclk",
             ");", "",
             f"  localparam int RING_SIDE = {len(ring_side)};",
             f"  localparam int ACK_SYNC = {len(ack_sync)};", ""]
    for index, (_, _, name) in enumerate(flops):
        lines.append(f"  assign flop_qn[{index}] = {reference(name)}.QN;")
    lines.append("")
    for bank, name in sorted(banks.items()):
        lines.append(f"  assign bank_rclk[{bank}] = {reference(name)}.rclk;")
        lines.append(f"  assign bank_wclk[{bank}] = {reference(name)}.wclk;")
    lines += ["", "  function automatic int ring_side_flop(input int register);", "    case (register)"]
    lines += [f"      {register}: return {index};" for register, (index, _) in enumerate(ring_side)]
    lines += ["      default: return 0;", "    endcase", "  endfunction", "",
              "  function automatic string ring_side_name(input int register);", "    case (register)"]
    lines += [f"      {register}: return \"{name}\";" for register, (_, name) in enumerate(ring_side)]
    lines += ["      default: return \"\";", "    endcase", "  endfunction", "",
              "  function automatic int ack_sync_flop(input int register);", "    case (register)"]
    lines += [f"      {register}: return {index};" for register, (index, _) in enumerate(ack_sync)]
    lines += ["      default: return 0;", "    endcase", "  endfunction", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return [name for _, name in ring_side], [name for _, name in ack_sync]


def find_banks(cells, sram):
    """SRAM instances by bank number, taken from gen_bank[b] in their names."""
    banks = {}
    for name, cell in cells.items():
        if cell != sram:
            continue
        found = re.search(r"gen_bank\[(\d+)\]", name)
        if not found:
            raise ReadError(f"SRAM {name} has no bank number in its name")
        banks[int(found.group(1))] = name
    if sorted(banks) != list(range(8)):
        raise ReadError(f"the netlist holds SRAMs of banks {sorted(banks)}, expected 0 to 7")
    return banks


def judge_log(text, status, expected_flops):
    """Misses of one run: the bench's own lines, its summary and the simulator's end."""
    misses = [line[len("scan_reset: "):] for line in text.splitlines() if line.startswith("scan_reset: FAIL ")]
    summaries = re.findall(r"^scan_reset: summary (.*)$", text, re.M)
    verdicts = re.findall(r"^scan_reset: (PASS|FAIL)$", text, re.M)
    errors = [line for line in text.splitlines() if re.search(r"\berror\b|\bfatal\b", line, re.I)
              and not line.startswith("scan_reset: ")]
    if status != 0:
        misses.append(f"the simulator ended with {status}")
    misses += [f"simulator: {line.strip()}" for line in errors[:5]]
    if len(summaries) != 1 or len(verdicts) != 1:
        misses.append(f"{len(summaries)} summary and {len(verdicts)} verdict lines, expected one of each")
        return misses, {}
    fields = dict(pair.split("=", 1) for pair in summaries[0].split() if "=" in pair)
    if tuple(fields) != SUMMARY_KEYS or not all(fields[key].isdigit() for key in SUMMARY_KEYS
                                               if key not in ("pattern", "resets")):
        misses.append(f"summary line not read: {summaries[0]}")
        return misses, fields
    if int(fields["flops"]) != expected_flops:
        misses.append(f"the bench loaded {fields['flops']} flops, the reports list {expected_flops}")
    if int(fields["failures"]) != len([line for line in misses if line.startswith("FAIL ")]):
        misses.append(f"the summary counts {fields['failures']} failures and the log shows another number")
    if verdicts[0] != ("PASS" if not misses else "FAIL"):
        misses.append(f"the verdict {verdicts[0]} disagrees with the lines above it")
    return misses, fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="scan chain report of the stitch")
    parser.add_argument("--order", required=True, help="scan order report of the stitch")
    parser.add_argument("--netlist", required=True, help="routed netlist with the scan chains")
    parser.add_argument("--simulate", required=True, help="simulator command with the bench and the cell models")
    parser.add_argument("--work", required=True, help="folder for the name map and the logs")
    parser.add_argument("--periods", nargs="+", type=int, required=True, help="core_clk periods in ps")
    parser.add_argument("--seed", type=int, default=4099, help="seed of the random pattern")
    parser.add_argument("--cases", nargs="+", default=[name for name, _, _ in CASES],
                        choices=[name for name, _, _ in CASES])
    parser.add_argument("--sram", default="fakeregfile_128x64", help="cell name of the banks")
    args = parser.parse_args()

    # Read the chains and the netlist
    try:
        print(f"check_scan_reset: reading {args.chains} and {args.order}")
        lengths = read_chains(args.chains)
        flops = read_order(args.order, lengths)
        print(f"check_scan_reset: {len(lengths)} chains, {len(flops)} flops; reading {args.netlist}")
        cells = read_netlist(args.netlist)
        flop_types = {cells.get(name) for _, _, name in flops}
        if None in flop_types:
            missing = next(name for _, _, name in flops if name not in cells)
            raise ReadError(f"{missing} of the order report is not in {args.netlist}")
        chained = {name for _, _, name in flops}
        unchained = sorted(name for name, cell in cells.items() if cell in flop_types and name not in chained)
        if unchained:
            raise ReadError(f"{len(unchained)} flops of {args.netlist} are on no chain, the first {unchained[0]}")
        banks = find_banks(cells, args.sram)
    except (OSError, ReadError) as error:
        print(f"check_scan_reset: FAIL, {error}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    names = os.path.join(args.work, "scan_reset_map.sv")
    ring_side, ack_sync = write_map(flops, banks, names, [args.order, args.netlist])
    if not any(name.startswith(RING_SIDE + "request") for name in ring_side) or len(ack_sync) != 2:
        print(f"check_scan_reset: FAIL, the chains hold no {RING_SIDE}request flop, or {len(ack_sync)} "
              f"{ACK_SYNC} flops where the synchronizer has 2")
        return 1
    print(f"check_scan_reset: {len(flop_types)} flop types, 8 banks, {len(ring_side)} ring side test registers "
          f"({', '.join(sorted({name.split('$')[0].split('[')[0] for name in ring_side}))})")

    # Run every case at every period
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    failed = []
    for period in args.periods:
        for name, pattern, resets in (case for case in CASES if case[0] in args.cases):
            run = f"{name}_{period}"
            log = os.path.join(args.work, f"{run}.log")
            command = shlex.split(args.simulate) + [args.netlist, names, f"+pattern={pattern}", f"+resets={resets}",
                                                   f"+period_ps={period}", f"+seed={args.seed}"] + plusargs
            print(f"check_scan_reset: {run}: pattern {PATTERNS[pattern].format(seed=args.seed)}, "
                  f"{RESETS[resets]}, core_clk {period} ps, log in {log}",
                  flush=True)
            start = time.monotonic()
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
            seconds = time.monotonic() - start
            with open(log) as handle:
                text = handle.read()
            misses, fields = judge_log(text, result.returncode, len(flops))
            # Echo the bench's progress, with the ring side registers after the load in one line
            held = re.findall(r"^scan_reset: (\S+) holds ([01xz]) after the load \(chain", text, re.M)
            for line in text.splitlines():
                if re.match(r"scan_reset: \S+ holds [01xz] after the load \(chain", line):
                    if line.startswith(f"scan_reset: {held[0][0]} "):
                        values = "".join(value for _, value in held)
                        request = "".join(value for name, value in held if name.startswith(RING_SIDE + "request"))
                        print(f"      {len(held)} ring side test registers after the load hold {values}, "
                              f"the request {request}")
                elif line.startswith("scan_reset: ") and not line.startswith(("scan_reset: summary", "scan_reset: PASS",
                                                                             "scan_reset: FAIL")):
                    print(f"      {line[len('scan_reset: '):]}")
            for miss in misses:
                flop = re.match(r"FAIL flop (\d+) ", miss)
                name = flops[int(flop.group(1))][2] if flop and int(flop.group(1)) < len(flops) else ""
                print(f"      {miss}" + (f" [{name}]" if name else ""))
            if misses:
                print("\n".join(f"      | {line}" for line in text.splitlines()[-8:]))
            print(f"{'FAIL' if misses else 'PASS'}  {run} in {seconds:.0f} s", flush=True)
            if misses:
                failed.append(run)

    print(f"check_scan_reset: {'FAIL' if failed else 'PASS'}" + (f" ({', '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
