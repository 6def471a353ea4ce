#!/usr/bin/env python3
"""Copy of a Liberty file whose clock gates have no conditions on their output arcs."""

import argparse
import gzip
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="Liberty file, plain or gzip")
    parser.add_argument("output")
    args = parser.parse_args()

    opener = gzip.open if args.source.endswith(".gz") else open
    with opener(args.source, "rt") as handle:
        lines = handle.readlines()

    # Drop when and sdf_cond inside the output pin of every integrated clock gate
    kept = []
    gate = False
    output = False
    dropped = 0
    gates = set()
    cell = None
    for line in lines:
        words = line.strip()
        if re.match(r"cell\s*\(", words):
            cell = words
            gate = output = False
        elif words.startswith("clock_gating_integrated_cell"):
            gate = True
            gates.add(cell)
        elif gate and re.match(r"pin\s*\(", words):
            output = False
        elif gate and words.startswith("clock_gate_out_pin"):
            output = True
        if gate and output and re.match(r"(when|sdf_cond)\s*:", words):
            dropped += 1
            continue
        kept.append(line)

    with open(args.output, "w") as handle:
        handle.writelines(kept)
    print(f"unconditional_clock_gates: {len(gates)} clock gates, {dropped} conditions dropped, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
