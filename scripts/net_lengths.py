#!/usr/bin/env python3
# Routed length of nets in a DEF

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def lengths(path, wanted):
    """Manhattan length in um of each wanted net's routed wires."""
    found = {}
    units = 1000
    inside = False
    name = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                name = start.group(1)
                continue
            if name not in wanted or ("ROUTED" not in line and "NEW" not in line):
                continue
            points = POINT.findall(line)
            previous = None
            total = found.setdefault(name, 0.0)
            for x, y in points:
                if previous is not None:
                    px, py = previous
                    x = px if x == "*" else int(x)
                    y = py if y == "*" else int(y)
                    total += (abs(x - px) + abs(y - py)) / units
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
            found[name] = total
    return found


def main():
    path, names = sys.argv[1], sys.argv[2:]
    found = lengths(path, set(names))
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"net_lengths: FAIL, no routed wire for {', '.join(missing[:5])} in {path}")
    for name in names:
        print(f"{name} {found[name]:.2f}")


if __name__ == "__main__":
    main()
