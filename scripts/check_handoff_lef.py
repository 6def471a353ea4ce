#!/usr/bin/env python3
"""Hand-off abstract of zrop against the routed layout."""

import argparse
import re
import sys

import check_abutment

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M7"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_lef(path, macro):
    """Size, pins ({name: {direction, use, shapes}}) and obstruction layers of one macro."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise SystemExit(f"check_handoff_lef: no macro {macro} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    kind = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin)
        use = re.search(r"USE\s+(\S+)\s*;", pin)
        shapes = []
        layer = None
        for words in (line.replace(";", " ").split() for line in pin.splitlines()):
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT":
                shapes.append((layer, *(round(float(value), 4) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructed = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    outline = (float(size.group(1)), float(size.group(2))) if size else None
    return outline, kind.group(1) if kind else None, pins, obstructed


def read_def(path):
    """Die size, pins ({name: direction}) and the M7 stripes of each supply net, in microns."""
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if name:
            pins[name.group(1).replace("\\", "")] = direction.group(1) if direction else None
    stripes = {}
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for net in re.split(r"\n\s*- ", special)[1:]:
        name = net.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                rf"{SUPPLY_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", net):
            if x2 == "*" or int(x1) == int(x2):
                half = int(width) / 2
                stripes.setdefault(name, set()).add(
                    (round((int(x1) - half) / dbu, 4), round((int(x1) + half) / dbu, 4)))
    return (die[2] - die[0], die[3] - die[1]), pins, stripes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to hand off")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--macro", default="zrop")
    args = parser.parse_args()

    print(f"check_handoff_lef: reading {args.lef} and {args.def_file}")
    outline, kind, pins, obstructed = read_lef(args.lef, args.macro)
    die, layout_pins, stripes = read_def(args.def_file)
    faults = []

    # Outline
    if outline is None or any(abs(lef - layout) > 1e-4 for lef, layout in zip(outline, die)):
        faults.append(f"SIZE {outline} differs from the die {die[0]:.3f} x {die[1]:.3f} um")
    if kind != "BLOCK":
        faults.append(f"CLASS is {kind}, not BLOCK")
    print(f"check_handoff_lef: {args.macro} CLASS {kind} SIZE {outline[0]:.3f} BY {outline[1]:.3f} um, "
          f"die {die[0]:.3f} x {die[1]:.3f} um")

    # Signal pins, each with the layout's shape and direction
    shapes, _ = check_abutment.def_pins(args.def_file)
    signals = {name for name in layout_pins if name not in SUPPLIES}
    missing = sorted(signals - set(pins))
    extra = sorted(set(pins) - signals - set(SUPPLIES))
    if missing:
        faults.append(f"{len(missing)} pins of the layout are missing, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins are not in the layout, such as {extra[0]}")
    for name in sorted(signals & set(pins)):
        pin = pins[name]
        if not pin["shapes"] or any(shape[0] not in SIGNAL_LAYERS for shape in pin["shapes"]):
            faults.append(f"pin {name} has no shape, or one off M1 to M7")
        drawn = shapes.get(name) or []
        lacking = [shape for shape in drawn if (shape[0], *(round(value, 4) for value in shape[1:])) not in pin["shapes"]]
        if not drawn or lacking:
            faults.append(f"pin {name} lacks the layout's shape {lacking[0] if lacking else None}")
        if pin["direction"] != layout_pins[name]:
            faults.append(f"pin {name} is {pin['direction']}, the layout's is {layout_pins[name]}")
    print(f"check_handoff_lef: {len(signals & set(pins))} of {len(signals)} signal pins of the layout, "
          f"{sum(1 for fault in faults if fault.startswith('pin '))} differing in shape, layer or direction")

    # Supply pins, with every M7 stripe of the layout's grid
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"supply pin {name} is missing")
            continue
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}, not {use}")
        layers = {shape[0] for shape in pin["shapes"]}
        spans = {(x1, x2) for layer, x1, y1, x2, y2 in pin["shapes"]
                 if layer == SUPPLY_LAYER and abs(y1) < 1e-4 and abs(y2 - outline[1]) < 1e-4}
        wanted = stripes.get(name, set())
        if not wanted:
            faults.append(f"the layout has no {SUPPLY_LAYER} stripe of {name}")
        if layers != {SUPPLY_LAYER}:
            faults.append(f"{name} has shapes on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        if wanted - spans:
            faults.append(f"{name} lacks {len(wanted - spans)} of the layout's {len(wanted)} {SUPPLY_LAYER} stripes")
        print(f"check_handoff_lef: {name} USE {pin['use']}, {len(spans & wanted)} of the layout's "
              f"{len(wanted)} full-height {SUPPLY_LAYER} stripes")

    # Obstructions on every signal layer and nothing above them
    unblocked = [layer for layer in SIGNAL_LAYERS if layer not in obstructed]
    if unblocked:
        faults.append(f"no obstruction on {', '.join(unblocked)}")
    above = sorted(layer for layer in obstructed | {shape[0] for pin in pins.values() for shape in pin["shapes"]}
                   if re.fullmatch(r"M([89]|\d\d)|V([789]|\d\d)", layer))
    if above:
        faults.append(f"shapes on {', '.join(above)}, which belong to the chip")
    print(f"check_handoff_lef: obstructions on {', '.join(layer for layer in SIGNAL_LAYERS if layer in obstructed)}")

    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"check_handoff_lef: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
