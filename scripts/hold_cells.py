#!/usr/bin/env python3
"""Hold repair cells of a layout by the pins that they delay."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ("scan", "sram", "register", "other")
TITLES = {"scan": "scan shift hops (SI)", "sram": "SRAM inputs", "register": "register data (D)", "other": "other pins"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Masters of the components, and the instance pins of every net."""
    masters = {}
    nets = {}
    declared = None
    section = None
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                declared = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                read = len(masters) if section == "COMPONENTS" else len(nets)
                if read != declared:
                    raise SystemExit(f"hold_cells: FAIL, {path} declares {declared} {section.lower()} and {read} are read")
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if len(words) < 3:
                    raise SystemExit(f"hold_cells: FAIL, {path}:{number}: component not read: {line.strip()}")
                masters[words[1]] = words[2]
            elif section == "NETS" and (words[0] == "-" or name is not None):
                # A net's pins stand ahead of its first '+' or ';', over one or more lines
                if words[0] == "-":
                    name = words[1]
                    nets[name] = []
                    line = line.split(name, 1)[1]
                head = re.split(r"[+;]", line, maxsplit=1)
                nets[name] += CONNECTION.findall(head[0])
                if len(head) > 1:
                    name = None
    if not masters or not nets:
        raise SystemExit(f"hold_cells: FAIL, {path} has no components or nets that the script can read")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout DEF with its nets")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the cells' areas")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold repair's cells")
    args = parser.parse_args()

    areas = {}
    for path in args.lef:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master and len(words) == 4:
                    areas[master] = float(words[1]) * float(words[3])

    print(f"hold_cells: reading {args.def_file}")
    masters, nets = read_def(args.def_file)
    hold = {name for name in masters if name.startswith(args.prefix)}

    # Split each net's pins into hold cells' inputs and other pins
    output_net = {}
    hold_inputs = defaultdict(list)
    loads = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance not in hold:
                loads[net].append((instance, pin))
            elif pin == "Y":
                output_net[instance] = net
            else:
                hold_inputs[net].append(instance)
    missing = sorted(instance for instance in hold if instance not in output_net)
    if missing:
        print(f"hold_cells: FAIL, {len(missing)} hold cells drive no net, such as {missing[0]}")
        return 1

    # Follow each cell's output through further hold cells to the pins that it delays
    def sinks(instance, seen):
        net = output_net[instance]
        found = list(loads[net])
        for downstream in hold_inputs[net]:
            if downstream not in seen:
                seen.add(downstream)
                found += sinks(downstream, seen)
        return found

    counts = Counter()
    area = Counter()
    for instance in sorted(hold):
        kinds = set()
        for sink, pin in sinks(instance, {instance}):
            master = masters.get(sink, "")
            if sink == "PIN":
                kinds.add("other")
            elif master.startswith("SDFH") and pin == "SI":
                kinds.add("scan")
            elif master.startswith("fakeregfile"):
                kinds.add("sram")
            elif master.startswith("SDFH") and pin == "D":
                kinds.add("register")
            else:
                kinds.add("other")
        if not kinds:
            print(f"hold_cells: FAIL, {instance} delays no pin")
            return 1
        kind = next(kind for kind in CLASSES if kind in kinds)
        counts[kind] += 1
        if masters[instance] not in areas:
            print(f"hold_cells: FAIL, {masters[instance]} of {instance} has no size in the LEF")
            return 1
        area[kind] += areas[masters[instance]]

    for kind in CLASSES:
        print(f"      {TITLES[kind]:24} {counts[kind]:6} cells {area[kind]:8.1f} um2")
    print(f"hold_cells: {sum(counts.values())} cells, {sum(area.values()):.1f} um2")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"hold_cells: FAIL, {error}")
        sys.exit(1)
