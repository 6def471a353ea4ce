#!/usr/bin/env python3
"""Scan chains of the clock tree stage: whole leaves, balance, ends and cover."""

import argparse
import sys
import tomllib
from collections import defaultdict

from check_floorplan import RESET_PINS, Netlist, read_def, read_lef, read_settings

CORNERS = ("slow", "fast")


def read_order(path):
    """Chains of the order report: {chain: [(flop, leaf, {corner: arrival})]} in chain order."""
    chains = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "flop", "leaf", "arrival_slow_ps", "arrival_fast_ps"]:
            raise SystemExit(f"check_scan_chains: FAIL, {path}: header not read")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            try:
                chain, position, flop, leaf, slow, fast = words
                chain, position, slow, fast = int(chain), int(position), float(slow), float(fast)
            except ValueError:
                raise SystemExit(f"check_scan_chains: FAIL, {path}:{number}: line not read: {line.strip()}") from None
            if position != len(chains[chain]):
                raise SystemExit(f"check_scan_chains: FAIL, {path}:{number}: chain {chain} has position {position} "
                                 f"where {len(chains[chain])} comes next")
            chains[chain].append((flop.replace("\\", ""), leaf.replace("\\", ""), {"slow": slow, "fast": fast}))
    if not chains:
        raise SystemExit(f"check_scan_chains: FAIL, {path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the clock tree stage")
    parser.add_argument("--order", required=True, help="order report of the chains along the tree")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, later files win")
    parser.add_argument("--limits", required=True, help="limits of the project's own checks")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)["scan"]
    try:
        count = int(settings["scan_chains"])
        ring_chain = int(settings["scan_ring_chain"])
    except (KeyError, ValueError):
        raise SystemExit("check_scan_chains: FAIL, the settings give no scan_chains and scan_ring_chain "
                         "that the check can read") from None
    masters = read_lef(args.lef)
    print(f"check_scan_chains: reading {args.def_file} and {args.order}")
    design = read_def(args.def_file)
    order = read_order(args.order)
    netlist = Netlist(design, masters)
    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    # Trace each chain in the layout from scan_in to scan_out
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    traced = {}
    problems = []
    for chain in range(count):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        end = None
        while net is not None and len(members) <= len(flops):
            stops = netlist.next_scan(net)
            if len(stops) != 1:
                end = f"{len(stops)} scan pins"
                break
            owner, pin = stops[0]
            if owner == "PIN":
                end = pin
                break
            members.append(owner)
            net = netlist.net_of.get((owner, "QN"))
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        traced[chain] = members
    listed = sorted(order)
    same = listed == list(range(count)) and all([entry[0] for entry in order[chain]] == traced[chain] for chain in traced)
    check("report", same and not problems,
          f"{count} chains traced from scan_in to scan_out, "
          + ("in the report's order" if same else "not in the report's order") + (f"; {', '.join(problems)}" if problems else ""))

    # Leaves: the net on each flop's CLK pin in the layout
    leaf_of = {flop: netlist.net_of.get((flop, "CLK")) for flop in flops}
    wrong = [(flop, leaf) for entries in order.values() for flop, leaf, _ in entries if leaf_of.get(flop) != leaf]
    check("leaf names", not wrong, "every flop's leaf as the layout clocks it"
          if not wrong else f"{len(wrong)} flops on another leaf than the report gives, such as {wrong[0][0]}")

    # Cover: every scan flop on exactly one chain
    seen = defaultdict(int)
    for members in traced.values():
        for flop in members:
            seen[flop] += 1
    missing = sorted(flops - set(seen))
    twice = sorted(flop for flop, times in seen.items() if times > 1)
    check("cover", not missing and not twice,
          f"{len(flops)} scan flops, {len(missing)} on no chain, {len(twice)} on two or more"
          + (f", such as {(missing + twice)[0]}" if missing or twice else ""))

    # Whole leaves, each one contiguous loop
    chains_of = defaultdict(set)
    runs = defaultdict(int)
    for chain, members in traced.items():
        previous = None
        for flop in members:
            leaf = leaf_of.get(flop)
            chains_of[leaf].add(chain)
            if leaf != previous:
                runs[leaf] += 1
            previous = leaf
    split = sorted(leaf for leaf, chains in chains_of.items() if len(chains) > 1)
    broken = sorted(leaf for leaf, times in runs.items() if times > 1)
    check("leaves", not split and not broken,
          f"{len(chains_of)} leaves, {len(split)} over more than one chain, {len(broken)} in more than one run"
          + (f", such as {(split + broken)[0]}" if split or broken else ""))

    # Clocks: chains 0 to 6 on core_clk, chain 7 on ring_clk alone
    wrong_clock = []
    for chain, members in traced.items():
        clock = "ring_clk" if chain == ring_chain else "core_clk"
        clocks = {netlist.clock_port(flop) for flop in members}
        if clocks - {clock}:
            wrong_clock.append(f"chain {chain} on {sorted(str(c) for c in clocks)}")
    check("clocks", not wrong_clock, f"chain {ring_chain} on ring_clk, the others on core_clk"
          + (f"; {', '.join(wrong_clock)}" if wrong_clock else ""))

    # Balance of the core_clk chains
    lengths = [len(members) for chain, members in sorted(traced.items()) if chain != ring_chain]
    mean = sum(lengths) / len(lengths) if lengths else 0.0
    bound = mean * (1 + limits["core_balance_pct"] / 100)
    check("balance", lengths and max(lengths) <= bound,
          f"core_clk chains of {', '.join(str(n) for n in lengths)} flops, longest {max(lengths or [0])} "
          f"against {bound:.1f} ({limits['core_balance_pct']}% over their mean {mean:.1f})")

    # Ends: leaves within the port register spread of the mean arrival at each corner
    arrivals = defaultdict(list)
    for chain, entries in order.items():
        clock = "ring_clk" if chain == ring_chain else "core_clk"
        for _, _, times in entries:
            arrivals[clock].append(times)
    spread = limits["end_spread_ps"]
    offsets = []
    far = []
    for chain, entries in sorted(order.items()):
        clock = "ring_clk" if chain == ring_chain else "core_clk"
        for side, (flop, leaf, times) in (("first", entries[0]), ("last", entries[-1])):
            for corner in CORNERS:
                average = sum(entry[corner] for entry in arrivals[clock]) / len(arrivals[clock])
                offset = times[corner] - average
                offsets.append(abs(offset))
                if abs(offset) > spread:
                    far.append(f"chain {chain} {side} flop {flop} on {leaf}, {offset:+.1f} ps {corner}")
    check("ends", not far, f"first and last flops within {max(offsets):.1f} ps of their clock's mean arrival, "
          f"limit {spread} ps" + (f"; {'; '.join(far[:3])}" if far else ""))

    # No chain ends on a synchronizer's first stage
    first_stages = []
    for chain, members in traced.items():
        if not members:
            continue
        clock = "ring_clk" if chain == ring_chain else "core_clk"
        last = members[-1]
        foreign = [s for s in netlist.sources(last, "D")
                   if (s[0] == "PIN" and s[1] in RESET_PINS)
                   or (s[0] != "PIN" and netlist.clock_port(s[0]) not in (clock, None))]
        if foreign:
            first_stages.append(f"chain {chain} on {last}")
    check("synchronizers", not first_stages, "no chain ends on a synchronizer's first stage"
          + (f"; {', '.join(first_stages)}" if first_stages else ""))

    print(f"check_scan_chains: {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"check_scan_chains: FAIL, {error}")
        sys.exit(1)
