#!/usr/bin/env python3
"""Reach of the spare cells on a patched path."""

import argparse
import gzip
import math
import re
import sys

import liberty

# Routing layers of signal nets, and the spare cells that stand one level deep on a patched path
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SPARE_LEVEL = {
    "AND2x2": ("A", "Y"),
    "OR2x2": ("A", "Y"),
    "AO22x1": ("A1", "Y"),
    "NAND2x1": ("A", "Y"),
    "INVx1": ("A", "Y"),
    "XOR2x1": ("A", "Y"),
}
DERATE = 1.05

# Cells of the release 1.1 change by function, and the ways of building each from spares alone,
# with the spare levels in series that each way puts on its path
# An inverter or a NAND2 can be a gate with inputs tied, an AND2 an AO22 with one pair tied low,
# an OR2 an AO22 with one input of each pair tied high. The XNOR takes the flop's inverted output.
CHANGE = [
    ("SDFH", 1, [({"SDFHx1": 1}, 1)]),
    ("XOR2, XNOR2", 7, [({"XOR2x1": 1}, 1), ({"AOI22x1": 1, "INVx1": 2}, 2), ({"NAND2x1": 4}, 3)]),
    ("AO22", 4, [({"AO22x1": 1}, 1), ({"AOI22x1": 1, "INVx1": 1}, 2), ({"NAND2x1": 3}, 2)]),
    ("AND4", 4, [({"AND2x2": 3}, 2), ({"NAND2x1": 2, "NOR2x1": 1}, 2)]),
    ("AND3", 4, [({"AND2x2": 2}, 2), ({"NAND2x1": 1, "NOR2x1": 1, "INVx1": 1}, 2), ({"AND2x2": 1, "AO22x1": 1}, 2)]),
    ("AND2", 19, [({"AND2x2": 1}, 1), ({"AO22x1": 1}, 1), ({"NAND2x1": 1, "INVx1": 1}, 2), ({"NOR2x1": 1, "INVx1": 2}, 2)]),
    ("OR2", 2, [({"OR2x2": 1}, 1), ({"AO22x1": 1}, 1), ({"NOR2x1": 1, "INVx1": 1}, 2)]),
    ("NAND2", 1, [({"NAND2x1": 1}, 1), ({"AOI22x1": 1}, 1)]),
    ("INVx1, INVx2", 10, [({"INVx1": 1}, 1), ({"NAND2x1": 1}, 1), ({"NOR2x1": 1}, 1), ({"XOR2x1": 1}, 1)]),
]


def read_routes(path):
    """Routed length of each net and on each layer, in um, from the NETS section of a DEF."""
    lengths = {}
    layers = {}
    dbu = None
    with open(path) as handle:
        section = False
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "NETS":
                section = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            elif section and words[0] == "-":
                net = words[1].replace("\\", "")
                lengths[net] = 0.0
            elif section and net and ("ROUTED" in words or "NEW" in words):
                found = re.search(r"(?:ROUTED|NEW) (\w+) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", line)
                if not found or found.group(1) not in LAYERS:
                    continue
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", found.group(2))
                x0, y0 = points[0]
                for x1, y1 in points[1:]:
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / dbu
                    lengths[net] += length
                    layers[found.group(1)] = layers.get(found.group(1), 0.0) + length
                    x0, y0 = x1, y1
    if dbu is None or not lengths:
        raise SystemExit(f"spare_reach: FAIL, {path} has no units or no routed nets")
    return lengths, layers


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of each net."""
    names = {}
    nets = {}
    scale_c = scale_r = None
    with open(path) as handle:
        net = None
        section = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale_c = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2]]
            elif words[0] == "*R_UNIT":
                scale_r = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2]]
            elif len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit() and net is None:
                names[words[0]] = words[1].replace("\\", "")
            elif words[0] == "*D_NET":
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]) * scale_c, 0.0]
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net = section = None
            elif section == "*RES" and net:
                nets[net][1] += float(words[3]) * scale_r
    if scale_c is None or scale_r is None or not nets:
        raise SystemExit(f"spare_reach: FAIL, {path} has no units or no nets")
    return nets


def cell_delay(cell, input_pin, output_pin, slew, load):
    """Mean of the rise and fall delay, in ps, at an input slew (ps) and a load (fF)."""
    delays = []
    for timing in cell.arcs(output_pin, "combinational", input_pin) + cell.arcs(output_pin, "negative_unate", input_pin):
        for kind in ("cell_rise", "cell_fall"):
            table = cell.table(output_pin, timing, kind)
            if table:
                delays.append(table.at(input_net_transition=slew, total_output_net_capacitance=load))
    if not delays:
        for timing in cell.pin(output_pin).find("timing"):
            if timing.get("related_pin") != input_pin:
                continue
            for kind in ("cell_rise", "cell_fall"):
                table = cell.table(output_pin, timing, kind)
                if table:
                    delays.append(table.at(input_net_transition=slew, total_output_net_capacitance=load))
    if not delays:
        raise SystemExit(f"spare_reach: FAIL, {cell.name} has no arc from {input_pin} to {output_pin}")
    return sum(delays) / len(delays)


def split(count, ways):
    """Every way of sharing count cells among the ways of building them."""
    if ways == 1:
        yield (count,)
        return
    for first in range(count, -1, -1):
        for rest in split(count - first, ways - 1):
            yield (first,) + rest


def fewest_groups(group):
    """Fewest groups whose cells build the whole change, and how each function is built."""
    for groups in range(1, 100):
        room = {cell: count * groups for cell, count in group.items()}
        chosen = []

        def search(index, used):
            if index == len(CHANGE):
                return True
            _, count, ways = CHANGE[index]
            for shares in split(count, len(ways)):
                total = dict(used)
                for share, (cells, _) in zip(shares, ways):
                    for cell, number in cells.items():
                        total[cell] = total.get(cell, 0) + share * number
                if all(total[cell] <= room.get(cell, 0) for cell in total):
                    chosen.append(shares)
                    if search(index + 1, total):
                        return True
                    chosen.pop()
            return False

        if search(0, {}):
            return groups, chosen
    raise SystemExit("spare_reach: FAIL, no number of groups builds the change")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--slacks", required=True, help="register, setup slack (ps), x and y (um) of each patched D pin, with levels")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow corner Liberty files of the standard cells")
    parser.add_argument("--vt", default="L", help="threshold flavour of the spares (L, R or SL)")
    parser.add_argument("--group", nargs="+", required=True, help="cells of one group, as pairs of a cell and a count")
    parser.add_argument("--region", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="standard-cell area on each side of the SRAM column, um")
    parser.add_argument("--slew", type=float, default=30.0, help="input slew at a spare, ps")
    parser.add_argument("--load", type=float, default=0.6, help="pin load at a spare's output, fF")
    args = parser.parse_args()

    # Map the release 1.1 change onto the spares alone
    if len(args.group) % 2:
        raise SystemExit("spare_reach: FAIL, --group takes pairs of a cell and a count")
    group = {cell: int(count) for cell, count in zip(args.group[0::2], args.group[1::2])}
    groups, chosen = fewest_groups(group)
    used = {}
    print(f"{'function':14s} {'cells':>5s}   built from spares")
    for (function, count, ways), shares in zip(CHANGE, chosen):
        parts = []
        for share, (cells, levels) in zip(shares, ways):
            if share:
                parts.append(f"{share} x " + " + ".join(f"{n} {cell}" for cell, n in cells.items()) + f" ({levels} level{'s' * (levels > 1)})")
                for cell, n in cells.items():
                    used[cell] = used.get(cell, 0) + share * n
        print(f"{function:14s} {count:5d}   " + "; ".join(parts))
    print(f"\nfewest groups: {groups}")
    print(f"{'spare':10s} {'a group':>7s} {'used':>5s} {'of':>5s}")
    for cell, count in group.items():
        print(f"{cell:10s} {count:7d} {used.get(cell, 0):5d} {count * groups:5d}")
    args.groups = groups

    # Wire capacitance and resistance per um of routed signal nets
    print(f"spare_reach: reading {args.def_file} and {args.spef}")
    lengths, layers = read_routes(args.def_file)
    parasitics = read_spef(args.spef)
    short = [(lengths[n], parasitics[n][0], parasitics[n][1]) for n in lengths
             if n in parasitics and 2.0 <= lengths[n] <= 40.0 and not n.startswith("clock")]
    if len(short) < 100:
        raise SystemExit(f"spare_reach: FAIL, only {len(short)} routed nets of 2 to 40 um match the parasitics")
    total_length = sum(item[0] for item in short)
    c_um = sum(item[1] for item in short) / total_length
    r_um = sum(item[2] for item in short) / total_length
    total = sum(layers.values())
    print(f"nets of 2 to 40 um: {len(short)}, {total_length:.0f} um, {c_um:.3f} fF/um, {r_um:.1f} ohm/um")
    print("signal wire by layer: " + ", ".join(f"{layer} {100 * layers.get(layer, 0) / total:.1f}%" for layer in LAYERS))

    # Delay of each spare one level deep, and the delay that a um of detour adds through a spare's drive
    cells = {}
    for path in args.liberty:
        library = liberty.read(path)
        for base in SPARE_LEVEL:
            name = f"{base}_ASAP7_75t_{args.vt}"
            if library.find("cell", name):
                cells[base] = liberty.Cell(library, name)
    missing = sorted(set(SPARE_LEVEL) - set(cells))
    if missing:
        raise SystemExit(f"spare_reach: FAIL, the Liberty files have no {missing[0]}_ASAP7_75t_{args.vt}")
    print(f"\nspare at SS, {args.vt}VT, input slew {args.slew:.0f} ps    delay at {args.load} fF   ps per fF   ps per um")
    slope = {}
    for base, (input_pin, output_pin) in SPARE_LEVEL.items():
        low = cell_delay(cells[base], input_pin, output_pin, args.slew, args.load)
        high = cell_delay(cells[base], input_pin, output_pin, args.slew, args.load + 4.0)
        slope[base] = (high - low) / 4.0
        print(f"  {base:8s} {low:34.1f} {slope[base]:11.2f} {slope[base] * c_um:11.2f}")

    # Reach of each patched path: its slack pays the spare levels and twice the distance, out along
    # the old D net and back on the spare's output, each driven at the weaker x1 drive
    drive = max(slope[base] for base in ("AND2x2", "AO22x1", "OR2x2", "NAND2x1", "INVx1"))
    print(f"\nwire at the weakest spare drive: {drive * c_um:.2f} ps/um, plus {r_um * c_um / 1000:.5f} ps/um2 along the wire")
    print(f"\n{'register':55s} {'slack':>7s} {'levels':>6s} {'spares':>7s} {'reach':>7s}")
    reaches = []
    with open(args.slacks) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6:
                raise SystemExit(f"spare_reach: FAIL, {args.slacks}:{number} is not 'register slack x y levels cell'")
            name, slack, x, y, levels, base = words[0], float(words[1]), float(words[2]), float(words[3]), int(words[4]), words[5]
            if base not in cells:
                raise SystemExit(f"spare_reach: FAIL, {args.slacks}:{number} names the cell {base}, which is no spare level")
            spares = levels * cell_delay(cells[base], SPARE_LEVEL[base][0], SPARE_LEVEL[base][1], args.slew, args.load)
            room = slack / DERATE - spares
            # Solve 2 * drive * c * d + r * c * d^2 = room for d
            a = r_um * c_um / 1000.0
            b = 2 * drive * c_um
            reach = (-b + math.sqrt(b * b + 4 * a * room)) / (2 * a) if room > 0 else 0.0
            reaches.append((reach, name, x, y))
            print(f"{name:55s} {slack:7.1f} {levels:6d} {spares:7.1f} {reach:7.1f}")
    if not reaches:
        raise SystemExit(f"spare_reach: FAIL, {args.slacks} names no patched register")
    reach, name, _, _ = min(reaches)
    print(f"\nshortest reach: {reach:.1f} um, at {name}")

    # Grid over each side of the SRAM column: the fewest groups at which every point in the open sees
    # the groups within reach, whatever its offset from the grid, and of those the squarest
    width, height = args.region
    print(f"\n{args.groups} groups within a Manhattan distance of {reach:.1f} um, sides of {width:.2f} x {height:.2f} um")
    print(f"{'columns':>8s} {'rows':>5s} {'pitch x':>8s} {'pitch y':>8s} {'fewest in reach':>16s} {'groups':>7s}")
    best = None
    for columns in range(1, 9):
        pitch_x = width / columns
        for rows in range(1, 40):
            pitch_y = height / rows
            fewest = worst_count(pitch_x, pitch_y, reach)
            if fewest >= args.groups:
                print(f"{columns:8d} {rows:5d} {pitch_x:8.2f} {pitch_y:8.2f} {fewest:16d} {2 * columns * rows:7d}")
                shape = abs(math.log(pitch_x / pitch_y))
                if best is None or (columns * rows, shape) < (best[0] * best[1], best[4]):
                    best = (columns, rows, pitch_x, pitch_y, shape)
                break
    if best is None:
        raise SystemExit("spare_reach: FAIL, no grid puts the groups within reach")
    columns, rows, pitch_x, pitch_y, _ = best
    print(f"\ngrid: {columns} columns and {rows} rows a side, pitch {pitch_x:.2f} x {pitch_y:.2f} um, {2 * columns * rows} groups")
    return 0


def worst_count(pitch_x, pitch_y, reach):
    """Fewest grid points within a Manhattan distance of a point, over its offsets from the grid."""
    fewest = None
    span_x = int(reach / pitch_x) + 2
    span_y = int(reach / pitch_y) + 2
    for i in range(8):
        for j in range(8):
            offset_x, offset_y = pitch_x * i / 8, pitch_y * j / 8
            count = 0
            for column in range(-span_x, span_x + 1):
                for row in range(-span_y, span_y + 1):
                    if abs(column * pitch_x - offset_x) + abs(row * pitch_y - offset_y) <= reach:
                        count += 1
            fewest = count if fewest is None else min(fewest, count)
    return fewest


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, KeyError) as error:
        print(f"spare_reach: FAIL, {error}")
        sys.exit(1)
