#!/usr/bin/env python3
"""Clock insertion and skew of zrop."""

import argparse
import sys
import tomllib
from collections import defaultdict


def read_arrivals(path):
    """Clock port and sink arrivals of one corner: {clock: {"port": ps, "sinks": [(late, early, kind, name)]}},
    and the sinks that no clock reaches."""
    clocks = defaultdict(lambda: {"port": None, "sinks": []})
    unclocked = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5:
                raise SystemExit(f"check_clock_tree: FAIL, {path}:{number}: line not read: {line.strip()}")
            kind, clock, late, early, name = words
            if kind == "unclocked":
                unclocked.append(name)
                continue
            if kind not in ("port", "flop", "macro"):
                raise SystemExit(f"check_clock_tree: FAIL, {path}:{number}: unknown kind '{kind}'")
            try:
                late, early = float(late), float(early)
            except ValueError:
                raise SystemExit(f"check_clock_tree: FAIL, {path}:{number}: arrival not read: {line.strip()}") from None
            if kind == "port":
                clocks[clock]["port"] = late
            else:
                clocks[clock]["sinks"].append((late, early, kind, name))
    return clocks, unclocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="limits of the project's own checks")
    parser.add_argument("arrivals", nargs="+", help="CORNER=FILE, arrivals written by clock_tree.tcl")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)["clock_tree"]
    corners = dict(entry.partition("=")[::2] for entry in args.arrivals)
    missing = [corner for corner in limits["corners"] if corner not in corners]
    if missing:
        print(f"check_clock_tree: FAIL, no arrivals for corner {', '.join(missing)}")
        return 1

    insertion_limit = limits["max_insertion_ps"]
    skew_limit = limits["max_skew_ps"]
    print(f"check_clock_tree: insertion at most {insertion_limit} ps and skew at most {skew_limit} ps, "
          "from the late rising arrival at each flop and macro clock pin, less the arrival at the clock pin")
    failures = []
    for corner in limits["corners"]:
        print(f"check_clock_tree: reading {corners[corner]}")
        clocks, unclocked = read_arrivals(corners[corner])
        if not clocks:
            failures.append(f"{corner}: no clock")
            print(f"FAIL  {corner}: no clock in {corners[corner]}")
        if unclocked:
            failures.append(f"{corner}: unclocked sinks")
            print(f"FAIL  {corner}: clock pins that no clock reaches: {len(unclocked)}, such as {unclocked[0]}")
        for clock, data in sorted(clocks.items()):
            if data["port"] is None or not data["sinks"]:
                failures.append(f"{corner} {clock}: no clock pin or no sink")
                print(f"FAIL  {corner} {clock}: no clock pin or no sink")
                continue

            # Measure each sink from the clock pin
            sinks = sorted((late - data["port"], name, kind) for late, early, kind, name in data["sinks"])
            earliest, latest = sinks[0], sinks[-1]
            skew = latest[0] - earliest[0]
            macros = sum(1 for sink in sinks if sink[2] == "macro")
            flops = [sink[0] for sink in sinks if sink[2] == "flop"]
            mean = f"{sum(flops) / len(flops):.1f} ps" if flops else "none"
            insertion_over = f" over {insertion_limit:.0f}" if latest[0] > insertion_limit else ""
            skew_over = f" over {skew_limit:.0f}" if skew > skew_limit else ""
            ok = not insertion_over and not skew_over
            if not ok:
                failures.append(f"{corner} {clock}")
            print(f"{'PASS' if ok else 'FAIL'}  {corner} {clock}: {len(flops)} flops and {macros} macro clock pins, "
                  f"insertion {latest[0]:.1f} ps{insertion_over}, skew {skew:.1f} ps{skew_over}, flop mean {mean}")
            print(f"      latest {latest[1]} ({latest[0]:.1f} ps), earliest {earliest[1]} ({earliest[0]:.1f} ps)")

    print(f"check_clock_tree: {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"check_clock_tree: FAIL, {error}")
        sys.exit(1)
