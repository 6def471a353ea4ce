#!/usr/bin/env python3
"""Power of the workload run by group, from the sign-off power check's instance table."""

import argparse
import re
import sys

# Groups by instance name and cell, first match wins
GROUPS = [
    ("SRAM banks", lambda name, cell: cell.startswith("fakeregfile_")),
    ("bank clock gates", lambda name, cell: re.search(r"\.u_bank\.u_(read|write)_gate\.", name) is not None),
    ("bank clock buffers", lambda name, cell: re.search(r"\.u_bank\.u_mem_[rw]clk$", name) is not None),
    ("register clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock tree buffers", lambda name, cell: name.startswith(("clkbuf_", "clock_"))),
    ("spare flops", lambda name, cell: name.startswith("spare_") and cell.startswith("SDFH")),
    ("spare gates and ties", lambda name, cell: name.startswith("spare_")),
    ("memory test registers", lambda name, cell: re.search(r"(^|\.)u_bist_", name) is not None
     and cell.startswith(("SDFH", "DFF"))),
    ("registers", lambda name, cell: cell.startswith(("SDFH", "DFF", "DHL", "DLL", "ASYNC"))),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("fill, decap and taps", lambda name, cell: cell.startswith(("FILLER", "DECAP", "TAPCELL"))),
    ("other logic", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    # Read every instance
    totals = {group: [0.0, 0.0, 0.0, 0] for group, _ in GROUPS}
    banks = {}
    with open(args.instances) as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_groups: FAIL, {args.instances}: header not read: {header}")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if len(words) != 6:
                sys.exit(f"power_groups: FAIL, {args.instances}:{number}: line not read: {line.strip()}")
            name, cell = words[:2]
            try:
                internal, switching, leakage, total = (float(word) for word in words[2:])
            except ValueError:
                sys.exit(f"power_groups: FAIL, {args.instances}:{number}: value not read: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                sys.exit(f"power_groups: FAIL, {args.instances}:{number}: parts do not add up to the total")
            group = next(group for group, test in GROUPS if test(name, cell))
            entry = totals[group]
            entry[0] += total - leakage
            entry[1] += leakage
            entry[2] += total
            entry[3] += 1
            found = re.match(r"u_core\.gen_bank\[(\d+)\]\.u_bank\.u_mem$", name)
            if found:
                banks[int(found.group(1))] = (internal, switching, leakage, total)

    # Report the groups
    overall = sum(entry[2] for entry in totals.values())
    print(f"power_groups: {args.instances}")
    print(f"{'group':24} {'cells':>7} {'dynamic mW':>11} {'leakage mW':>11} {'total mW':>9} {'share':>6}")
    for group, (dynamic, leakage, total, count) in totals.items():
        print(f"{group:24} {count:7d} {dynamic * 1e3:11.2f} {leakage * 1e3:11.3f} {total * 1e3:9.2f} {total / overall:6.1%}")
    print(f"{'all':24} {sum(entry[3] for entry in totals.values()):7d} {'':11} {'':11} {overall * 1e3:9.2f}")

    # Report each bank
    if sorted(banks) != list(range(8)):
        sys.exit(f"power_groups: FAIL, found banks {sorted(banks)}, expected 0 to 7")
    print(f"{'bank':6} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9}")
    for bank, (internal, switching, leakage, total) in sorted(banks.items()):
        print(f"{bank:<6} {internal * 1e3:12.3f} {switching * 1e3:13.4f} {leakage * 1e3:11.4f} {total * 1e3:9.3f}")


if __name__ == "__main__":
    main()
