#!/usr/bin/env python3
"""Reference netlist with the layout's unused spare flops added, for a register-paired proof."""

import argparse
import re
import sys

TIES = {"TIELOx1_ASAP7_75t_L": ("L", "1'b0"), "TIEHIx1_ASAP7_75t_L": ("H", "1'b1")}
SPARE_FLOP = re.compile(r"^\s*(SDFHx1_ASAP7_75t_L|DFFHQNx1_ASAP7_75t_L)\s+(spare_\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="flat netlist of the layout")
    parser.add_argument("--reference", required=True, help="flat netlist of the synthesis")
    parser.add_argument("--clock", required=True, help="clock port of the spare flops")
    parser.add_argument("--cell", required=True, help="register cell for the added flops (pins CLK, D, QN)")
    parser.add_argument("output", help="reference netlist to write")
    args = parser.parse_args()

    with open(args.layout) as handle:
        layout = handle.read()
    with open(args.reference) as handle:
        reference = handle.read()

    # Constant nets of the layout's tie cells
    constants = {}
    for cell, (pin, value) in TIES.items():
        for match in re.finditer(rf"^\s*{cell}\s+\S+\s*\(\s*\.{pin}\(([^)]+)\)\s*\)", layout, flags=re.M):
            constants[match.group(1).strip()] = value

    # Spare flops that the layout leaves unused, each with a tied data pin
    added = []
    for match in SPARE_FLOP.finditer(layout):
        name = match.group(2)
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(3)))
        data = pins.get("D", "").strip()
        if data not in constants:
            print(f"reference_spares: {name} has data net '{data}', which no tie cell drives")
            return 1
        if re.search(rf"^\s*\S+\s+{re.escape(name)}\s*\(", reference, flags=re.M):
            print(f"reference_spares: {name} is already an instance of the reference")
            return 1
        added.append(f"  {args.cell} {name} (.CLK({args.clock}), .D({constants[data]}), .QN());")
    if not added:
        print("reference_spares: the layout has no unused spare flop")
        return 1

    # Add them at the end of the one module, with no load on their outputs
    if reference.count("endmodule") != 1:
        print("reference_spares: the reference must hold exactly one module")
        return 1
    end = reference.rindex("endmodule")
    reference = reference[:end] + "  // unused spare flops of the layout\n" + "\n".join(added) + "\n" + reference[end:]
    with open(args.output, "w") as handle:
        handle.write(reference)
    print(f"reference_spares: {len(added)} unused spare flops added, each with no load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
