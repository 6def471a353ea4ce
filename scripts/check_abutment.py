#!/usr/bin/env python3
"""North and south pins of zrop must meet by abutment."""

import argparse
import re
import sys

# North pin names and their south partners
PAIRS = [("ring_in_", "ring_out_"), ("bcast_in_", "bcast_out_")]


def def_pins(path):
    """Pin shapes of a DEF, in microns: name -> [(layer, x1, y1, x2, y2)], and the die height."""
    with open(path) as handle:
        text = handle.read().replace("\\", "")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    start = re.search(r"^PINS (\d+) ;", text, re.M)
    end = text.find("\nEND PINS")
    if not units or not die or not start or end < start.end():
        missing = "units" if not units else "a rectangular die area" if not die else "PINS section"
        raise SystemExit(f"check_abutment: FAIL, {path} has no {missing} that it can read")
    dbu = float(units.group(1))
    die = [int(value) for value in die.groups()]

    # Read every pin, each with exactly one placement and its shapes
    pins = {}
    entries = [entry for entry in text[start.end():end].split(";") if entry.strip()]
    for entry in entries:
        name = re.match(r"\s*- (\S+) \+ NET", entry)
        if not name:
            raise SystemExit(f"check_abutment: FAIL, an entry of the PINS section of {path} is not read: "
                             f"{' '.join(entry.split()[:6])}")
        name = name.group(1)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        drawn = len(re.findall(r"\+ (?:LAYER|POLYGON|VIA) ", entry))
        if not shapes:
            raise SystemExit(f"check_abutment: FAIL, pin {name} in {path} has no shape that it can read")
        if len(shapes) != drawn:
            raise SystemExit(f"check_abutment: FAIL, pin {name} in {path} has a shape that it cannot read")
        if len(places) != 1 or len(re.findall(r"\+ PORT", entry)) > 1:
            raise SystemExit(f"check_abutment: FAIL, pin {name} in {path} has no single placement that it can read")
        x, y, orientation = places[0]
        if orientation != "N":
            raise SystemExit(f"check_abutment: FAIL, pin {name} in {path} is placed {orientation}, only N is read")
        pins[name] = []
        for layer, *corners in shapes:
            x1, y1, x2, y2 = (int(value) for value in corners)
            pins[name].append((layer, (int(x) + x1) / dbu, (int(y) + y1) / dbu, (int(x) + x2) / dbu, (int(y) + y2) / dbu))
    if len(pins) != int(start.group(1)):
        raise SystemExit(f"check_abutment: FAIL, {path} declares {start.group(1)} pins and {len(pins)} are read")
    return pins, (die[1] / dbu, die[3] / dbu)


def lef_pins(path):
    """Pin shapes of a macro's LEF abstract, in microns, and its height."""
    pins = {}
    height = None
    name = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise SystemExit(f"check_abutment: FAIL, {path}:{number}: size not read: {line.strip()}")
                height = (0.0, float(words[3]))
            elif words[0] in ("PIN", "OBS", "MACRO") and name:
                raise SystemExit(f"check_abutment: FAIL, pin {name} in {path} is not closed before {words[0]}")
            elif words[0] == "PIN":
                name = words[1]
                layer = None
                pins[name] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if not pins[name]:
                    raise SystemExit(f"check_abutment: FAIL, pin {name} in {path} has no shape that it can read")
                name = None
            elif words[0] == "PORT" and name:
                layer = None
            elif words[0] == "LAYER" and name:
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON", "VIA") and name:
                try:
                    if words[0] != "RECT" or layer is None:
                        raise ValueError
                    pins[name].append((layer, *(float(value) for value in words[1:5])))
                except ValueError:
                    raise SystemExit(f"check_abutment: FAIL, pin {name} in {path} has a shape that it cannot read: "
                                     f"{line.strip()}") from None
    if height is None or not pins:
        raise SystemExit(f"check_abutment: FAIL, {path} has no {'size' if height is None else 'pins'} that it can read")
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
            pair = f"{north_prefix}{bit} and {south_prefix}{bit}"
            if len(north[bit]) != 1 or len(south[bit]) != 1:
                faults.append(f"{pair} have {len(north[bit])} and {len(south[bit])} shapes, only one each is compared")
                continue
            count += 1
            n_layer, n_x1, n_y1, n_x2, n_y2 = north[bit][0]
            s_layer, s_x1, s_y1, s_x2, s_y2 = south[bit][0]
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
    if count == 0:
        faults.append("no north or south pins")
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"check_abutment: {count} pairs, {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
