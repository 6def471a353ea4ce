#!/usr/bin/env python3
"""Utilization and SLVT share of the routed zrop."""

import argparse
import re
import sys
import tomllib
from collections import Counter

# Threshold voltage by the ASAP7 cell name's last field
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_lef(paths):
    """Size and class of each master and site."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and not line[0].isspace():
                    name = words[1]
                    masters[name] = {"height": None, "area": None, "class": None, "file": path}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise SystemExit(f"check_cell_mix: FAIL, {path}: size of {name} not read: {line.strip()}")
                    masters[name]["height"] = float(words[3])
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:])
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def read_def(path):
    """Masters of the components and of the hold repair's cells, the row box in DEF units, and the units."""
    masters = Counter()
    hold = Counter()
    rows = []
    units = None
    declared = None
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                # Rows run east in one line of sites: ROW name site x y orient DO count BY 1 STEP step 0
                found = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;$", line.strip())
                if not found:
                    raise SystemExit(f"check_cell_mix: FAIL, {path}:{number}: row not read: {line.strip()}")
                site, x, y, count, step = found.group(1), *(int(value) for value in found.groups()[1:])
                rows.append((site, x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                in_components = True
                declared = int(words[1])
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif in_components and words[0] == "-":
                if len(words) < 3 or words[2].startswith("+"):
                    raise SystemExit(f"check_cell_mix: FAIL, {path}:{number}: component not read: {line.strip()}")
                masters[words[2]] += 1
                if words[1].startswith("hold"):
                    hold[words[2]] += 1
    read = sum(masters.values())
    if declared is not None and read != declared:
        raise SystemExit(f"check_cell_mix: FAIL, {path} declares {declared} components and {read} are read")
    return masters, hold, rows, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF")
    parser.add_argument("--limits", required=True, help="limits of the project's own checks")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    lef = read_lef(args.lef)
    print(f"check_cell_mix: reading {args.def_file}")
    masters, hold, rows, units = read_def(args.def_file)
    if not masters or not rows or not units:
        print("check_cell_mix: FAIL, the DEF has no components, rows or units")
        return 1
    unknown = sorted(name for name in masters if name not in lef)
    if unknown:
        print(f"check_cell_mix: FAIL, {len(unknown)} masters missing from the LEF, such as {unknown[0]}")
        return 1
    sites = {row[0] for row in rows}
    if not sites <= set(lef):
        print(f"check_cell_mix: FAIL, row sites {sorted(sites - set(lef))} missing from the LEF")
        return 1
    for name in sorted(set(masters) | sites):
        if lef[name]["area"] is None or (name in masters and lef[name]["class"] is None):
            print(f"check_cell_mix: FAIL, {name} in {lef[name]['file']} has no "
                  f"{'SIZE' if lef[name]['area'] is None else 'CLASS'}")
            return 1

    # Measure the core from the rows
    left = min(row[1] for row in rows) / units
    right = max(row[3] for row in rows) / units
    bottom = min(row[2] for row in rows) / units
    top = max(row[2] / units + lef[row[0]]["height"] for row in rows)
    core = (right - left) * (top - bottom)

    # Sort the components: fill, taps, macros and standard cells
    area = Counter()
    count = Counter()
    flavors = Counter()
    for name, instances in masters.items():
        kind = lef[name]["class"]
        if "SPACER" in kind:
            group = "fill"
        elif "WELLTAP" in kind or "ENDCAP" in kind:
            group = "tap"
        elif kind.startswith("BLOCK"):
            group = "macro"
        else:
            group = "cell"
            flavors[FLAVORS.get(name.rsplit("_", 1)[-1], "other")] += instances
        area[group] += lef[name]["area"] * instances
        count[group] += instances

    failures = []
    utilization = 100 * (area["cell"] + area["tap"] + area["macro"]) / core
    target = limits["utilization"]["target_pct"]
    tolerance = limits["utilization"]["tolerance_pct"]
    ok = abs(utilization - target) <= tolerance
    failures += [] if ok else ["utilization"]
    print(f"      core {right - left:.3f} x {top - bottom:.3f} um = {core:.1f} um2")
    print(f"      cells {area['cell']:.1f} um2 ({count['cell']}), taps {area['tap']:.1f} um2 ({count['tap']}), "
          f"SRAMs {area['macro']:.1f} um2 ({count['macro']}), fill {area['fill']:.1f} um2 ({count['fill']}, left out)")
    hold_area = sum(lef[name]["area"] * instances for name, instances in hold.items())
    room = core * (target + tolerance) / 100 - (area["cell"] + area["tap"] + area["macro"])
    print(f"      hold cells {sum(hold.values())}, {hold_area:.1f} um2 (named hold by the hold repair); "
          f"{room:.1f} um2 below {target + tolerance:.1f}%")
    print(f"{'PASS' if ok else 'FAIL'}  utilization: {utilization:.2f}% of the core, target {target:.0f}% "
          f"within {tolerance} points")

    share = 100 * flavors["SLVT"] / count["cell"] if count["cell"] else 100.0
    ok = count["cell"] > 0 and flavors["other"] == 0 and share <= limits["slvt"]["max_cells_pct"]
    failures += [] if ok else ["slvt"]
    mix = ", ".join(f"{flavor} {flavors[flavor]}" for flavor in ("LVT", "RVT", "SLVT", "other") if flavors[flavor])
    print(f"{'PASS' if ok else 'FAIL'}  slvt: {share:.1f}% of {count['cell']} standard cells ({mix}), "
          f"limit {limits['slvt']['max_cells_pct']:.0f}%")

    print(f"check_cell_mix: {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"check_cell_mix: FAIL, {error}")
        sys.exit(1)
