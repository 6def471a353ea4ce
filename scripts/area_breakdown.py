#!/usr/bin/env python3
"""Cell area of a layout by part: memory test, hold cells by class, spares and the rest."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

from hold_cells import read_def

TEST_REGISTER = re.compile(r"^\\?u_(core\.u_)?bist_|^\\?u_bist_\w+_sync\.")
REGISTER = ("SDFH", "DFF", "DHL", "DLL", "ICG")
PATTERN_TARGET = re.compile(r"u_core\.u_l2_port\.fill_beat_data\\?\[\d+\\?\]")
NOT_CELLS = ("TAPCELL", "FILLER", "DECAP", "fakeregfile")


def lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master and len(words) == 4:
                    areas[master] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout DEF with its nets")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the cells' areas")
    args = parser.parse_args()

    areas = lef_areas(args.lef)
    print(f"area_breakdown: reading {args.def_file}")
    masters, nets = read_def(args.def_file)
    unknown = sorted({master for master in masters.values() if master not in areas and not master.startswith(NOT_CELLS)})
    if unknown:
        print(f"area_breakdown: FAIL, no LEF size for {unknown[0]}")
        return 1

    # Find each cell's input nets and each net's loads
    driver = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                driver[net] = instance
            else:
                loads[net].append((instance, pin))
                inputs[instance].append(net)
    outputs = defaultdict(list)
    for net, instance in driver.items():
        outputs[instance].append(net)

    test = {name for name in masters if TEST_REGISTER.search(name)}
    if not test:
        print("area_breakdown: FAIL, no memory test register found")
        return 1

    # Take in every gate whose every load is test logic, back from the test registers' inputs
    changed = True
    while changed:
        changed = False
        for name in list(test):
            for net in inputs[name]:
                source = driver.get(net)
                if source is None or source in test or masters[source].startswith(REGISTER) \
                        or source.startswith(("hold", "spare_", "clkbuf_", "clock_")):
                    continue
                if all(load in test for output in outputs[source] for load, _ in loads[output]):
                    test.add(source)
                    changed = True

    # Add the gates that put the background into the fill beat register, behind any hold cells
    pattern = 0
    for net, pins in nets.items():
        if not any(load != "PIN" and PATTERN_TARGET.search(load) and pin == "D" for load, pin in pins):
            continue
        source = driver.get(net)
        while source and source.startswith("hold"):
            source = driver.get(inputs[source][0]) if inputs[source] else None
        if source and masters[source].startswith("AO21"):
            test.add(source)
            pattern += 1

    parts = defaultdict(lambda: [0, 0.0])
    for name, master in masters.items():
        if master.startswith(NOT_CELLS):
            continue
        if name in test:
            part = "memory test, registers" if master.startswith(REGISTER) else "memory test, gates"
        elif name.startswith("hold"):
            part = "hold cells"
        elif name.startswith("spare_"):
            part = "spares"
        else:
            part = "other cells"
        parts[part][0] += 1
        parts[part][1] += areas[master]

    total = sum(area for _, area in parts.values())
    for part in ("memory test, registers", "memory test, gates", "hold cells", "spares", "other cells"):
        count, area = parts[part]
        print(f"      {part:24s} {count:6d} cells {area:9.1f} um2")
    print(f"      {'all standard cells':24s} {sum(count for count, _ in parts.values()):6d} cells {total:9.1f} um2")
    print(f"area_breakdown: {pattern} background gates on the fill beat register; memory test gates are those "
          "whose every load is a memory test register or gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
