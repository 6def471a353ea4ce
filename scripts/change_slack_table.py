#!/usr/bin/env python3
# Slack table of a change's pins, before and after

import sys


def read(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3:
            sys.exit(f"change_slack_table: FAIL, {path}:{number}: line not read: {line.strip()}")
        rows[words[0]] = (float(words[1]), float(words[2]))
    return rows


def main():
    before_slow, after_slow, before_fast, after_fast = (read(path) for path in sys.argv[1:5])
    print(f"{'pin':60} {'setup SS before':>16} {'after':>8} {'hold FF before':>15} {'after':>8}")
    for pin in sorted(after_slow):
        if pin not in after_fast:
            sys.exit(f"change_slack_table: FAIL, {pin} has no fast-corner slack")

        def shown(rows, index):
            return f"{rows[pin][index]:.1f}" if pin in rows else "-"

        print(f"{pin:60} {shown(before_slow, 0):>16} {shown(after_slow, 0):>8} {shown(before_fast, 1):>15} "
              f"{shown(after_fast, 1):>8}")
    worst_setup = min(value[0] for value in after_slow.values())
    worst_hold = min(value[1] for value in after_fast.values())
    print(f"change_slack_table: {len(after_slow)} pins, worst setup {worst_setup:.1f} ps at SS, worst hold {worst_hold:.1f} ps at FF")


if __name__ == "__main__":
    main()
