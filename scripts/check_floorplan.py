#!/usr/bin/env python3
"""Floorplan and scan check of a placed zrop."""

import argparse
import math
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
                    master = {"size": None, "class": None, "pins": {}, "file": path}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise SystemExit(f"check_floorplan: FAIL, {path}: size not read: {line.strip()}")
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin] = words[1]
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    section = None
    statement = ""
    declared = {}
    read = defaultdict(int)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "ROW" and section is None:
                found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", line.strip())
                if not found:
                    raise SystemExit(f"check_floorplan: FAIL, {path}:{number}: row not read: {line.strip()}")
                x, y, count, step = (int(value) for value in found.groups())
                design["rows"].append((x, y, x + count * step))
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit(f"check_floorplan: FAIL, {path}:{number}: die area is not a rectangle: {line.strip()}")
                design["die"] = numbers
            elif words[0] == "END" and len(words) > 1:
                if section and statement.strip():
                    raise SystemExit(f"check_floorplan: FAIL, {path}: {section} ends inside an entry: {statement[:80]}")
                section = None
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                declared[section] = int(words[1])
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    if statement.split()[0] != "-":
                        raise SystemExit(f"check_floorplan: FAIL, {path}: an entry of {section} is not read: {statement[:80]}")
                    read_statement(design, section, statement.replace("\\", ""))
                    read[section] += 1
                    statement = ""

    # Stop on a file without the units, die area or a whole section
    for key, label in (("dbu", "units"), ("die", "die area")):
        if key not in design:
            raise SystemExit(f"check_floorplan: FAIL, {path} has no {label}")
    for section, count in declared.items():
        if read[section] != count:
            raise SystemExit(f"check_floorplan: FAIL, {path} declares {count} entries of {section} "
                             f"and {read[section]} are read")
    return design


def read_statement(design, section, text):
    words = text.split()
    if section == "COMPONENTS" and words[0] == "-":
        found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        place = (int(found.group(2)), int(found.group(3)), found.group(4)) if found else None
        design["components"][words[1]] = {"master": words[2], "place": place,
                                          "status": found.group(1) if found else None}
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
        # Take the connections ahead of the first option, so that wiring points are not read as pins
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|RECT|POLYGON)|\+ SHIELD \S+|NEW) (\w+) ", text))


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
                    if pin not in design["pins"]:
                        raise SystemExit(f"check_floorplan: FAIL, net {net} reaches pin {pin}, which the DEF does not list")
                    if self.is_input_port(pin):
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))
                    continue
                if owner not in design["components"]:
                    raise SystemExit(f"check_floorplan: FAIL, net {net} reaches component {owner}, "
                                     "which the DEF does not list")
                master = masters[design["components"][owner]["master"]]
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
    parser.add_argument("--spares", help="the placement's list of spares, each with its master, place and orientation")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    failures = []

    def setting(name, kind=str):
        if name not in settings:
            raise SystemExit(f"check_floorplan: FAIL, the settings {', '.join(args.settings)} give no {name}")
        try:
            return kind(settings[name])
        except ValueError:
            raise SystemExit(f"check_floorplan: FAIL, setting {name} is '{settings[name]}', "
                             f"which the check cannot read as {'an integer' if kind is int else 'a number'}") from None

    def layer_range(name):
        found = re.fullmatch(r"(M\d)-(M\d)", setting(name))
        if not found or not set(found.groups()) <= set(LAYERS):
            raise SystemExit(f"check_floorplan: FAIL, setting {name} is '{settings[name]}', not a layer range such as M2-M7")
        return found.group(2)

    def read_layout(path):
        design = read_def(path)
        unknown = sorted({c["master"] for c in design["components"].values()
                          if c["master"] not in masters or masters[c["master"]]["size"] is None})
        if not design["components"] or unknown:
            raise SystemExit(f"check_floorplan: FAIL, {path} has "
                             + (f"masters without a size in the LEF, such as {unknown[0]}" if unknown else "no components"))
        return design

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    print(f"check_floorplan: reading {args.def_file}")
    design = read_layout(args.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    margin = setting("core_margin", float)
    row_height = setting("row_height", float)
    core_height = int((height - 2 * margin) / row_height + 1e-6) * row_height
    core_area = (width - 2 * margin) * core_height

    # Die and utilization
    # The width is set for the routed utilization, which the last routed run reached at
    # route_growth times the synthesized area.
    check("die height", abs(height - setting("die_height", float)) < 1e-6,
          f"{height:.3f} um, six of the chip's 24 um M8 pitches: {settings['die_height']} um")
    check("die width", abs(width - setting("frozen_die_width", float)) < 1e-6,
          f"{width:.3f} um, fixed at RTL freeze: {settings['frozen_die_width']} um")
    target = setting("utilization", float) / setting("route_growth", float)
    floorplan = read_layout(args.floorplan)
    area = 0.0
    for component in floorplan["components"].values():
        if component["master"] != setting("tap_master"):
            size = masters[component["master"]]["size"]
            area += size[0] * size[1]
    aspect = max(width, height) / min(width, height)
    check("aspect", aspect <= setting("max_aspect", float) + 1e-9,
          f"die {width:.3f} x {height:.3f} um, ratio {aspect:.2f}, limit {settings['max_aspect']}")
    utilization = area / core_area
    check("utilization", abs(utilization - target) < 0.005,
          f"synthesized cells and SRAMs fill {100 * utilization:.1f}% of the core, target {100 * target:.1f}%"
          f" for {100 * setting('utilization', float):.0f}% routed")
    placed = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in design["components"].values())
    print(f"      placed cells, taps and SRAMs fill {100 * placed / core_area:.1f}% of the core")
    unplaced = sorted(name for name, c in design["components"].items() if not c["place"])
    check("placement", not unplaced, f"{len(design['components'])} components, {len(unplaced)} without a placement"
          + (f" that the check can read, such as {unplaced[0]}" if unplaced else ""))

    # SRAM columns
    sram_master = setting("sram_master")
    if sram_master not in masters or masters[sram_master]["size"] is None:
        raise SystemExit(f"check_floorplan: FAIL, the LEF gives no size for the SRAM {sram_master}")
    srams = sorted((name, c) for name, c in design["components"].items() if c["master"] == sram_master)
    sram_width, sram_height = masters[sram_master]["size"]
    rows = setting("sram_rows", int)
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
    halo_x = setting("sram_halo_pins", float)
    halo_y = setting("sram_halo_ends", float)
    boxes = []
    for _, c in srams:
        if not c["place"]:
            continue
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
    if setting("top_layer") not in LAYERS:
        raise SystemExit(f"check_floorplan: FAIL, setting top_layer is '{settings['top_layer']}', not a layer")
    top = LAYERS.index(settings["top_layer"])
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        edge = next((side for prefix, side in PIN_EDGES if name.startswith(prefix)), None)
        if pin["place"] is None:
            wrong.append(f"{name} has no shape or placement that the check can read")
            continue
        if pin["layer"] not in LAYERS:
            wrong.append(f"{name} on the unknown layer {pin['layer']}")
            continue
        if edge is None:
            wrong.append(f"{name} belongs to no edge")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        if min(distance, key=distance.get) != edge or distance[edge] > 1.0:
            wrong.append(f"{name} not on the {edge} edge")
        elif LAYERS.index(pin["layer"]) > top:
            wrong.append(f"{name} on {pin['layer']}")
    check("pin sides", not wrong, f"{len(design['pins'])} pins" + (f", {len(wrong)} wrong: {wrong[:3]}" if wrong else ", each on its edge at or below " + settings["top_layer"]))

    # Routing layers
    top_signal = layer_range("signal_layers")
    top_clock = layer_range("clock_layers")
    unknown = sorted(layer for layer in design["special_layers"] if layer not in LAYERS)
    if not design["special_layers"] or unknown:
        raise SystemExit(f"check_floorplan: FAIL, {args.def_file} has "
                         + (f"supply wiring on the unknown layer {unknown[0]}" if unknown else "no supply wiring that the check can read"))
    high = sorted(layer for layer in design["special_layers"] if LAYERS.index(layer) > top)
    layers_ok = (settings["top_layer"] == "M7" and LAYERS.index(top_signal) <= top
                 and LAYERS.index(top_clock) <= top and not high)
    check("routing layers", layers_ok,
          f"signals to {top_signal}, clocks to {top_clock}, supplies on {sorted(design['special_layers'])}; M8 and M9 belong to the chip")

    # Spare grid
    # Each side of the SRAM column is cut into equal tiles no larger than the spare pitch, and the
    # middle of each tile holds one whole group, fixed, within its tile.
    kinds = {"INVx1": "inv", "BUFx2": "buf", "NAND2x1": "nand", "NOR2x1": "nor", "AND2x2": "and", "OR2x2": "or",
             "AO22x1": "ao", "AOI22x1": "aoi", "XOR2x1": "xor", "SDFHx1": "flop", "TIELOx1": "tielo", "TIEHIx1": "tiehi"}
    spec = setting("spare_cells").split()
    if len(spec) % 2 or any(cell not in kinds for cell in spec[0::2]) or not all(n.isdigit() for n in spec[1::2]):
        raise SystemExit(f"check_floorplan: FAIL, setting spare_cells is '{settings['spare_cells']}', "
                         "not pairs of a spare cell and a count")
    group = {}
    for cell, count in zip(spec[0::2], spec[1::2]):
        for n in range(1, int(count) + 1):
            group[f"{kinds[cell]}{n}"] = cell
    for cell in setting("spare_ties").split():
        if cell not in kinds:
            raise SystemExit(f"check_floorplan: FAIL, setting spare_ties names {cell}, which is no tie cell")
        group[f"{kinds[cell]}1"] = cell
    suffix = "_ASAP7_75t_" + setting("spare_vt")
    pitch_x = setting("spare_pitch_x", float)
    pitch_y = setting("spare_pitch_y", float)
    rows_read = floorplan["rows"]
    column = (min(b[0] for b in boxes), max(b[2] for b in boxes)) if boxes else None
    if not rows_read or column is None:
        raise SystemExit(f"check_floorplan: FAIL, {args.floorplan} has no rows or the layout no SRAM column that the check can read")
    expected = {}
    tiles = {}
    base = 0
    for side in ("west", "east"):
        spans = [r for r in rows_read if (r[2] / dbu <= column[0] + 1e-6 if side == "west" else r[0] / dbu >= column[1] - 1e-6)]
        if not spans:
            raise SystemExit(f"check_floorplan: FAIL, {args.floorplan} has no rows {side} of the SRAM column")
        x0, x1 = min(r[0] for r in spans) / dbu, max(r[2] for r in spans) / dbu
        y0, y1 = min(r[1] for r in spans) / dbu, max(r[1] for r in spans) / dbu + row_height
        columns = math.ceil((x1 - x0) / pitch_x - 1e-9)
        tiers = math.ceil((y1 - y0) / pitch_y - 1e-9)
        step_x, step_y = (x1 - x0) / columns, (y1 - y0) / tiers
        for i in range(columns):
            for j in range(tiers):
                name = f"spare_{base + i}_{j}"
                tiles[name] = (x0 + i * step_x, y0 + j * step_y, x0 + (i + 1) * step_x, y0 + (j + 1) * step_y)
                for short, cell in group.items():
                    expected[f"{name}_{short}"] = cell + suffix
        base += columns
    misses = []
    for name, master in sorted(expected.items()):
        tile = tiles[name.rsplit("_", 1)[0]]
        component = design["components"].get(name)
        if component is None:
            misses.append(f"{name} ({master}) is missing")
        elif component["master"] != master:
            misses.append(f"{name} is {component['master']}, not {master}")
        elif component["status"] != "FIXED":
            misses.append(f"{name} is {component['status'] or 'not placed'}, not FIXED")
        else:
            x, y = component["place"][0] / dbu, component["place"][1] / dbu
            w, h = masters[master]["size"]
            if x < tile[0] - 1e-6 or x + w > tile[2] + 1e-6 or y < tile[1] - 1e-6 or y + h > tile[3] + 1e-6:
                misses.append(f"{name} at ({x:.3f}, {y:.3f}) lies outside its tile")
            elif name in intruders:
                misses.append(f"{name} lies in an SRAM halo or channel")
    if args.spares:
        with open(args.spares) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split() != ["instance", "master", "x", "y", "orientation"]:
            raise SystemExit(f"check_floorplan: FAIL, {args.spares} is not a list of spares as placed")
        for number, line in enumerate(lines[1:], 2):
            words = line.split()
            if len(words) != 5:
                raise SystemExit(f"check_floorplan: FAIL, {args.spares}:{number} is not read: {line}")
            component = design["components"].get(words[0])
            if component is None or component["place"] is None:
                continue
            place = (round(float(words[2]) * dbu), round(float(words[3]) * dbu))
            if component["master"] != words[1] or component["place"][:2] != place:
                misses.append(f"{words[0]} is {component['master']} at ({component['place'][0] / dbu:.3f}, "
                              f"{component['place'][1] / dbu:.3f}), placed as {words[1]} at ({words[2]}, {words[3]})")
    strays = sorted(name for name in design["components"] if name.startswith("spare_") and name not in expected)
    misses += [f"{name} belongs to no grid point" for name in strays]
    check("spare grid", not misses,
          f"{len(tiles)} groups of {len(group)} cells expected, {len(misses)} misses"
          + (f": {'; '.join(misses[:3])}" if misses else ", each whole, fixed and within its tile"
             + (", as placed" if args.spares else "")))

    # Scan chains
    netlist = Netlist(design, masters)
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    chains = setting("scan_chains", int)
    ring_chain = setting("scan_ring_chain", int)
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
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"check_floorplan: FAIL, {error}")
        sys.exit(1)
