#!/usr/bin/env python3
"""Endpoint classes of a setup slack dump."""

import argparse
import re
import sys

# Classes in the order they are tried; the first whose rule matches takes the endpoint
CLASSES = [
    ("ports", lambda end, start: "/" not in end or "/" not in start),
    ("read-gate enables", lambda end, start: re.search(r"\.u_bank\.u_read_gate\..*/ENA$", end)),
    ("write-gate enables", lambda end, start: re.search(r"\.u_bank\.u_write_gate\..*/ENA$", end)),
    ("stall and clock-gate enables", lambda end, start: end.endswith("/ENA")),
    ("S1 address and SRAM setup", lambda end, start: re.search(r"\.u_mem/", end)),
    ("SRAM data into S2", lambda end, start: re.search(r"\.u_mem/", start) or re.search(r"\.u_slice\.test_stored", end)),
    ("S3 loop", lambda end, start: re.search(r"\.u_slice\.(write_|pass|last_)", end)),
    ("interpolator", lambda end, start: "u_interp." in end or "u_interp." in start),
    ("evict capture", lambda end, start: re.search(r"evict", end)),
]


def classify(end, start):
    for name, rule in CLASSES:
        if rule(end, start):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="lines of slack_ps endpoint startpoint")
    parser.add_argument("--near", type=float, default=20.0, help="also count endpoints below this slack in ps")
    args = parser.parse_args()

    # Read the dump
    rows = []
    with open(args.dump) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"endpoint_classes: FAIL, {args.dump}:{number} is not 'slack endpoint startpoint': {line.strip()}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"endpoint_classes: FAIL, {args.dump}:{number} has no slack: {line.strip()}")
            rows.append((slack, fields[1], fields[2]))
    if not rows:
        sys.exit(f"endpoint_classes: FAIL, {args.dump} holds no endpoint")

    # Sum each class
    names = [name for name, _ in CLASSES] + ["other"]
    table = {name: {"worst": None, "failing": 0, "tns": 0.0, "near": 0, "example": ""} for name in names}
    for slack, end, start in rows:
        entry = table[classify(end, start)]
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
            entry["example"] = f"{start} -> {end}"
        if slack < 0:
            entry["failing"] += 1
            entry["tns"] += slack
        if slack < args.near:
            entry["near"] += 1

    # Report
    print(f"{'class':30s} {'worst_ps':>9s} {'failing':>8s} {'tns_ns':>8s} {'below_' + str(int(args.near)):>9s}  worst path")
    for name in names:
        entry = table[name]
        worst = "-" if entry["worst"] is None else f"{entry['worst']:.1f}"
        print(f"{name:30s} {worst:>9s} {entry['failing']:8d} {entry['tns'] / 1000:8.2f} {entry['near']:9d}  {entry['example']}")
    failing = sum(entry["failing"] for entry in table.values())
    print(f"endpoint_classes: {len(rows)} endpoints read, {failing} failing")


if __name__ == "__main__":
    main()
