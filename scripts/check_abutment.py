#!/usr/bin/env python3
"""North and south pins of zrop must meet by abutment."""

import argparse
import re
import sys

# North pin names and their south partners
PAIRS = [("ring_in_", "ring_out_"), ("bcast_in_", "bcast_out_")]


def def_pins(path):
    """Pin shapes of a DEF, in microns: name -> (layer, x1, y1, x2, y2), and the die height."""
    with open(path) as handle:
        text = handle.read().replace("\\", "")
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in section.split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        shape = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (name and shape and place):
            continue
        if place.group(3) != "N":
            raise SystemExit(f"check_abutment: {name.group(1)} is placed {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        pins[name.group(1)] = (shape.group(1), (x + x1) / dbu, (y + y1) / dbu, (x + x2) / dbu, (y + y2) / dbu)
    return pins, (die[1] / dbu, die[3] / dbu)


def lef_pins(path):
    """Pin shapes of a macro's LEF abstract, in microns, and its height."""
    pins = {}
    height = None
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                height = (0.0, float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "LAYER" and name:
                layer = words[1]
            elif words[0] == "RECT" and name and name not in pins:
                pins[name] = (layer, *(float(value) for value in words[1:5]))
    return pins, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed DEF, or the macro's LEF")
    args = parser.parse_args()

    print(f"check_abutment: reading {args.layout}")
    reader = lef_pins if args.layout.endswith(".lef") else def_pins
    pins, (bottom, top) = reader(args.layout)
    faults = []
    count = 0
    for north_prefix, south_prefix in PAIRS:
        north = {name[len(north_prefix):]: shape for name, shape in pins.items() if name.startswith(north_prefix)}
        south = {name[len(south_prefix):]: shape for name, shape in pins.items() if name.startswith(south_prefix)}
        for bit in sorted(set(north) | set(south)):
            if bit not in north or bit not in south:
                faults.append(f"{north_prefix}{bit} or {south_prefix}{bit} is missing")
                continue
            count += 1
            n_layer, n_x1, n_y1, n_x2, n_y2 = north[bit]
            s_layer, s_x1, s_y1, s_x2, s_y2 = south[bit]
            pair = f"{north_prefix}{bit} and {south_prefix}{bit}"
            if abs(n_y2 - top) > 1e-6:
                faults.append(f"{north_prefix}{bit} is not on the north edge")
            if abs(s_y1 - bottom) > 1e-6:
                faults.append(f"{south_prefix}{bit} is not on the south edge")
            if n_layer != s_layer:
                faults.append(f"{pair} differ in layer ({n_layer}, {s_layer})")
            if abs(n_x1 - s_x1) > 1e-6 or abs(n_x2 - s_x2) > 1e-6:
                faults.append(f"{pair} differ in offset or width (x {n_x1:.3f}-{n_x2:.3f}, {s_x1:.3f}-{s_x2:.3f} um)")
            if abs((n_y2 - n_y1) - (s_y2 - s_y1)) > 1e-6:
                faults.append(f"{pair} differ in depth")
    for fault in faults:
        print(f"FAIL  {fault}")
    if count == 0:
        faults.append("no north or south pins")
    print(f"check_abutment: {count} pairs, {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
