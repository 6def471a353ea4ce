#!/usr/bin/env python3
"""Hand-off GDS of zrop against its abstract, read in KLayout."""

import argparse
import re
import sys

import klayout.db as db

import check_handoff_lef


def layer_map(technology):
    """{name: (layer, datatype)} from the layer map of a KLayout technology file."""
    with open(technology) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS to hand off")
    parser.add_argument("--lef", required=True, help="abstract to hand off, for the outline and the pins")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform, for its layer map")
    parser.add_argument("--top", default="zrop")
    args = parser.parse_args()

    print(f"check_handoff_gds: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    outline, _, pins, _ = check_handoff_lef.read_lef(args.lef, args.top)
    layers = layer_map(args.tech)
    faults = []

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells are {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL  no cell {args.top}")
        return 1
    box = top.dbbox()
    print(f"check_handoff_gds: top cell {top.name}, bounding box {box.left:.3f} {box.bottom:.3f} "
          f"{box.right:.3f} {box.top:.3f} um, LEF SIZE {outline[0]:.3f} BY {outline[1]:.3f}")
    if any(abs(value - wanted) > 1e-4 for value, wanted in
           zip((box.left, box.bottom, box.right, box.top), (0, 0, *outline))):
        faults.append("the bounding box differs from the LEF SIZE")

    # Name the cells that have no layout, which the chip's merge must fill
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
    print(f"check_handoff_gds: cells without layout: {', '.join(empty) if empty else 'none'}")

    # Metal and vias through the hierarchy: M1 to M7 and V1 to V6 drawn, nothing above
    def drawn(name):
        index = layout.find_layer(*layers[name]) if name in layers else None
        return index is not None and not top.bbox_per_layer(index).empty()
    wanted = [f"M{level}" for level in range(1, 8)] + [f"V{level}" for level in range(1, 7)]
    barred = [name for name in layers if re.fullmatch(r"(M[89]|V[789])(\.\w+)?", name)]
    present = [name for name in wanted if drawn(name)]
    print(f"check_handoff_gds: drawn {' '.join(present)}")
    for name in wanted:
        if name not in present:
            faults.append(f"nothing on {name} {layers.get(name)}")
    over = [name for name in barred if drawn(name)]
    print(f"check_handoff_gds: on {' '.join(barred)}: {' '.join(over) if over else 'nothing'}")
    if over:
        faults.append(f"shapes on {', '.join(over)}, which belong to the chip")

    # One label a pin, on its LEF layer, inside a pin shape of that layer
    labelled = {}
    for name, (number, datatype) in layers.items():
        if not name.endswith(".LABEL"):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        metal = name[:-len(".LABEL")]
        shape_index = layout.find_layer(*layers[f"{metal}.PIN"]) if f"{metal}.PIN" in layers else None
        pin_shapes = db.Region(top.begin_shapes_rec(shape_index)) if shape_index is not None else db.Region()
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            inside = pin_shapes.interacting(db.Region(db.Box(text.trans.disp, text.trans.disp).enlarged(1))).count() > 0
            labelled.setdefault(text.string, []).append((metal, inside))
    unlabelled = sorted(set(pins) - set(labelled))
    if unlabelled:
        faults.append(f"{len(unlabelled)} pins have no label, such as {unlabelled[0]}")
    for name in sorted(set(pins) & set(labelled)):
        lef_layers = {shape[0] for shape in pins[name]["shapes"]}
        if not any(metal in lef_layers and inside for metal, inside in labelled[name]):
            faults.append(f"label {name} is not on a pin shape of its LEF layer {sorted(lef_layers)}")
    strays = sorted(set(labelled) - set(pins))
    if strays:
        faults.append(f"{len(strays)} labels name no pin, such as {strays[0]}")
    print(f"check_handoff_gds: {len(set(pins) & set(labelled))} of {len(pins)} LEF pins labelled on their pin shapes")

    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"check_handoff_gds: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
