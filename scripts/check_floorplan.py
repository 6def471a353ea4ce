#!/usr/bin/env python3
"""Floorplan and scan check of a placed zrop."""

import argparse
import re
import sys
from collections import defaultdict

# Edge of each port group, by name
PIN_EDGES = [
    ("quad_", "west"), ("core_", "west"), ("ring_clk", "west"), ("ring_rst_n", "west"), ("scan_", "west"),
    ("res_", "east"), ("l2_", "east"),
    ("ring_in_", "north"), ("bcast_in_", "north"),
    ("ring_out_", "south"), ("bcast_out_", "south"),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
RESET_PINS = {"core_rst_n", "ring_rst_n"}


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin] = words[1]
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "END" and len(words) > 1:
                section = None
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    read_statement(design, section, statement.replace("\\", ""))
                    statement = ""
    return design


def read_statement(design, section, text):
    words = text.split()
    if section == "COMPONENTS" and words[0] == "-":
        found = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
        place = (int(found.group(2)), int(found.group(3)), found.group(4)) if found else None
        design["components"][words[1]] = {"master": words[2], "place": place}
    elif section == "PINS" and words[0] == "-":
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        pin = {"layer": None, "place": None, "direction": direction.group(1) if direction else None}
        if layer and place:
            pin["layer"] = layer.group(1)
            pin["place"] = (int(place.group(2)), int(place.group(3)))
        design["pins"][words[1]] = pin
    elif section == "NETS" and words[0] == "-":
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", text)
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+) ", text))


class Netlist:
    """Drivers and loads of each net, by component pin."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terms in design["nets"].items():
            for owner, pin in terms:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    if self.is_input_port(pin):
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))
                    continue
                master = masters.get(design["components"][owner]["master"], {"pins": {}})
                if master["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def is_input_port(self, name):
        return self.design["pins"][name].get("direction") == "INPUT"

    def master(self, component):
        return self.design["components"][component]["master"]

    def is_buffer(self, component):
        return re.match(r"(BUF|INV|HB)", self.master(component)) is not None

    def clock_port(self, component):
        """Trace a clock pin back through buffers, inverters and clock gates."""
        net = self.net_of.get((component, "CLK"))
        for _ in range(64):
            owner, pin = self.driver.get(net, (None, None))
            if owner == "PIN":
                return pin
            if owner is None:
                return None
            entry = "CLK" if self.master(owner).startswith("ICG") else "A"
            net = self.net_of.get((owner, entry))
        return None

    def next_scan(self, net):
        """Follow a net through buffers and inverters to the SI pins and scan outputs that it reaches."""
        stops = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads[net]:
                if pin == "SI" or (owner == "PIN" and pin.startswith("scan_out")):
                    stops.append((owner, pin))
                elif owner != "PIN" and self.is_buffer(owner):
                    pending.append(self.net_of.get((owner, "Y")))
        return stops

    def sources(self, component, pin):
        """Registers and ports in the fan-in cone of a data pin."""
        found = set()
        seen = set()
        pending = [self.net_of.get((component, pin))]
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            owner, out = self.driver.get(net, (None, None))
            if owner is None:
                continue
            if owner == "PIN" or self.master(owner).startswith("SDFH"):
                found.add((owner, out))
                continue
            for (other, other_pin), other_net in self.net_of_items(owner):
                if other_net != net:
                    pending.append(other_net)
        return found

    def net_of_items(self, component):
        master = self.masters[self.master(component)]
        for pin, direction in master["pins"].items():
            if direction == "INPUT" and (component, pin) in self.net_of:
                yield (component, pin), self.net_of[(component, pin)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage, before scan and placement")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, later files win")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    margin = float(settings["core_margin"])
    row_height = float(settings["row_height"])
    core_height = int((height - 2 * margin) / row_height + 1e-6) * row_height
    core_area = (width - 2 * margin) * core_height

    # Die and utilization
    # The width is set for the routed utilization, which the last routed run reached at
    # route_growth times the synthesized area.
    check("die height", abs(height - float(settings["die_height"])) < 1e-6,
          f"{height:.3f} um, six of the chip's 24 um M8 pitches: {settings['die_height']} um")
    check("die width", abs(width - float(settings["frozen_die_width"])) < 1e-6,
          f"{width:.3f} um, fixed at RTL freeze: {settings['frozen_die_width']} um")
    target = float(settings["utilization"]) / float(settings["route_growth"])
    floorplan = read_def(args.floorplan)
    area = 0.0
    for component in floorplan["components"].values():
        if component["master"] != settings["tap_master"]:
            size = masters[component["master"]]["size"]
            area += size[0] * size[1]
    aspect = max(width, height) / min(width, height)
    check("aspect", aspect <= float(settings["max_aspect"]) + 1e-9,
          f"die {width:.3f} x {height:.3f} um, ratio {aspect:.2f}, limit {settings['max_aspect']}")
    utilization = area / core_area
    check("utilization", abs(utilization - target) < 0.005,
          f"synthesized cells and SRAMs fill {100 * utilization:.1f}% of the core, target {100 * target:.1f}%"
          f" for {100 * float(settings['utilization']):.0f}% routed")
    placed = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in design["components"].values())
    print(f"      placed cells, taps and SRAMs fill {100 * placed / core_area:.1f}% of the core")

    # SRAM columns
    srams = sorted((name, c) for name, c in design["components"].items() if c["master"] == settings["sram_master"])
    sram_width, sram_height = masters[settings["sram_master"]]["size"]
    rows = int(settings["sram_rows"])
    west = [c for _, c in srams if c["place"] and c["place"][2] == "N"]
    east = [c for _, c in srams if c["place"] and c["place"][2] == "FN"]
    check("sram count", len(srams) == 2 * rows, f"{len(srams)} SRAMs, {len(west)} in R0 and {len(east)} in MY")
    west_x = {c["place"][0] for c in west}
    east_x = {c["place"][0] for c in east}
    gap = (min(east_x) - min(west_x)) / dbu - sram_width if west_x and east_x else -1
    back_to_back = (len(west) == rows and len(east) == rows and len(west_x) == 1 and len(east_x) == 1
                    and 0 <= gap < 0.1)
    check("sram orientation", back_to_back,
          f"west column R0 with pins west, east column MY with pins east, {gap:.3f} um apart" if back_to_back
          else f"west x {sorted(west_x)}, east x {sorted(east_x)}")
    middle = (min(east_x) / dbu) if east_x else 0
    check("sram middle", abs(middle - width / 2) < 0.5, f"pair meets at x {middle:.3f} um, die middle {width / 2:.3f} um")

    # Find standard cells inside the SRAM halos or the channels between them
    halo_x = float(settings["sram_halo_pins"])
    halo_y = float(settings["sram_halo_ends"])
    boxes = []
    for _, c in srams:
        x, y = c["place"][0] / dbu, c["place"][1] / dbu
        boxes.append((x - halo_x, y - halo_y, x + sram_width + halo_x, y + sram_height + halo_y))
    intruders = []
    for name, c in design["components"].items():
        master = masters[c["master"]]
        if master["class"] == "BLOCK" or not c["place"]:
            continue
        x, y = c["place"][0] / dbu, c["place"][1] / dbu
        w, h = master["size"]
        for box in boxes:
            if x < box[2] - 1e-6 and x + w > box[0] + 1e-6 and y < box[3] - 1e-6 and y + h > box[1] + 1e-6:
                intruders.append(name)
                break
    check("keep-outs", not intruders,
          f"{len(intruders)} cells inside the SRAM halos ({halo_x} um at the pins, {halo_y} um at the ends)"
          + (f", such as {intruders[0]}" if intruders else ""))

    # Pin sides and layers
    wrong = []
    top = LAYERS.index(settings["top_layer"])
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        edge = next((side for prefix, side in PIN_EDGES if name.startswith(prefix)), None)
        if pin["place"] is None or edge is None:
            wrong.append(f"{name} unplaced or unknown")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        if min(distance, key=distance.get) != edge or distance[edge] > 1.0:
            wrong.append(f"{name} not on the {edge} edge")
        elif LAYERS.index(pin["layer"]) > top:
            wrong.append(f"{name} on {pin['layer']}")
    check("pin sides", not wrong, f"{len(design['pins'])} pins" + (f", {len(wrong)} wrong: {wrong[:3]}" if wrong else ", each on its edge at or below " + settings["top_layer"]))

    # Routing layers
    top_signal = settings["signal_layers"].split("-")[1]
    top_clock = settings["clock_layers"].split("-")[1]
    high = sorted(layer for layer in design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > top)
    layers_ok = (settings["top_layer"] == "M7" and LAYERS.index(top_signal) <= top
                 and LAYERS.index(top_clock) <= top and not high)
    check("routing layers", layers_ok,
          f"signals to {top_signal}, clocks to {top_clock}, supplies on {sorted(design['special_layers'])}; M8 and M9 belong to the chip")

    # Scan chains
    netlist = Netlist(design, masters)
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    chains = int(settings["scan_chains"])
    ring_chain = int(settings["scan_ring_chain"])
    on_chain = {}
    for chain in range(chains):
        clock = "ring_clk" if chain == ring_chain else "core_clk"
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        end = None
        while net is not None and len(members) <= len(flops):
            stops = netlist.next_scan(net)
            if len(stops) != 1:
                break
            owner, pin = stops[0]
            if owner == "PIN":
                end = pin
                break
            members.append(owner)
            net = netlist.net_of.get((owner, "QN"))
        clocks = {netlist.clock_port(member) for member in members}
        problems = []
        if end != f"scan_out[{chain}]":
            problems.append(f"ends at {end}")
        if clocks != {clock}:
            problems.append(f"clocks {sorted(str(c) for c in clocks)}")
        if members:
            last = members[-1]
            foreign = [s for s in netlist.sources(last, "D")
                       if (s[0] == "PIN" and s[1] in RESET_PINS)
                       or (s[0] != "PIN" and netlist.clock_port(s[0]) not in (clock, None))]
            if foreign:
                problems.append(f"ends on a synchronizer's first stage {last}")
        for member in members:
            on_chain[member] = on_chain.get(member, 0) + 1
        check(f"scan chain {chain}", not problems and members,
              f"{len(members)} flops on {clock}" + (f"; {', '.join(problems)}" if problems else ""))
    missing = sorted(flops - set(on_chain))
    twice = sorted(name for name, count in on_chain.items() if count > 1)
    check("scan cover", not missing and not twice,
          f"{len(flops)} scan flops, {len(missing)} on no chain, {len(twice)} on two")

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
