#!/usr/bin/env python3
"""Liberty models of zrop against flat timing of the routed macro."""

import argparse
import sys
import tomllib

import liberty


def write_context(args):
    """Write a netlist whose top has the model's ports and holds one instance of it."""
    print(f"check_liberty_agreement: reading {args.model}")
    library = liberty.read(args.model)
    cell = liberty.Cell(library, args.cell)
    types = {group.name: group for group in library.find("type")}
    ports = []
    for bus in cell.group.find("bus"):
        kind = types.get(bus.get("bus_type"))
        if kind is None or kind.get("bit_from") is None or kind.get("bit_to") is None:
            raise SystemExit(f"check_liberty_agreement: FAIL, bus {bus.name} in {args.model} has the type "
                             f"{bus.get('bus_type')}, whose bits the model does not give")
        ports.append((bus.name, bus.get("direction"), f"[{kind.get('bit_from')}:{kind.get('bit_to')}] "))
    for pin in cell.group.find("pin"):
        ports.append((pin.name, pin.get("direction"), ""))
    unknown = [name for name, direction, _ in ports if direction not in ("input", "output", "inout")]
    if unknown or not ports:
        raise SystemExit(f"check_liberty_agreement: FAIL, {args.model} gives "
                         + (f"no direction for {unknown[0]}" if unknown else f"no pins of {args.cell}"))
    with open(args.output, "w") as handle:
        handle.write(f"// Context of the {args.cell} model, written by check_liberty_agreement.py\n\n")
        handle.write(f"module {args.top} (\n")
        handle.write(",\n".join(f"  {direction} {width}{name}" for name, direction, width in ports))
        handle.write("\n);\n\n")
        handle.write(f"  {args.cell} u_macro (\n")
        handle.write(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
        handle.write("\n  );\n\nendmodule\n")
    print(f"check_liberty_agreement: {len(ports)} ports written to {args.output}")
    return 0


def read_slacks(path):
    """{(port, check): slack in ps or None}."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or words[1] not in ("setup", "hold"):
                raise SystemExit(f"check_liberty_agreement: FAIL, {path}:{number}: line not read: {line.strip()}")
            if (words[0], words[1]) in slacks:
                raise SystemExit(f"check_liberty_agreement: FAIL, {path}:{number}: {words[0]} {words[1]} given twice")
            try:
                slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
            except ValueError:
                raise SystemExit(f"check_liberty_agreement: FAIL, {path}:{number}: slack not read: {line.strip()}") from None
    if not slacks:
        raise SystemExit(f"check_liberty_agreement: FAIL, {path} has no port slacks")
    return slacks


def compare(args):
    with open(args.limits, "rb") as handle:
        limit = tomllib.load(handle)["models"]["max_difference_ps"]
    print(f"check_liberty_agreement: every port path within {limit} ps of flat timing, "
          "as worst setup and hold slack in the same constraints")
    failures = []
    for entry in args.corners:
        corner, _, paths = entry.partition("=")
        if paths.count(",") != 1:
            raise SystemExit(f"check_liberty_agreement: FAIL, '{entry}' is not CORNER=FLAT,MODEL")
        flat_path, model_path = paths.split(",")
        print(f"check_liberty_agreement: reading {flat_path} and {model_path}")
        flat = read_slacks(flat_path)
        model = read_slacks(model_path)
        if set(flat) != set(model):
            missing = sorted(set(flat) ^ set(model))
            failures.append(corner)
            print(f"FAIL  {corner}: the port lists differ, such as {' and '.join(' '.join(key) for key in missing[:2])}")
            continue

        # Compare each port path that either side times
        compared = 0
        untimed = []
        one_sided = []
        worst = (0.0, None)
        outside = []
        for key in sorted(flat):
            if flat[key] is None and model[key] is None:
                untimed.append(key)
                continue
            if flat[key] is None or model[key] is None:
                one_sided.append(key)
                continue
            compared += 1
            difference = model[key] - flat[key]
            if abs(difference) > abs(worst[0]):
                worst = (difference, key)
            if abs(difference) > limit:
                outside.append((difference, key))
        ok = compared > 0 and not one_sided and not outside
        if not ok:
            failures.append(corner)
        where = f", at {worst[1][0]} {worst[1][1]}" if worst[1] else ""
        print(f"{'PASS' if ok else 'FAIL'}  {corner}: {compared} port paths compared, {len(untimed)} untimed on both sides, "
              f"largest difference {worst[0]:+.1f} ps{where}")
        if untimed:
            print(f"      untimed on both sides, so not compared: {', '.join(' '.join(key) for key in untimed[:6])}"
                  + (f" and {len(untimed) - 6} more" if len(untimed) > 6 else ""))
        for key in one_sided[:5]:
            print(f"      {key[0]} {key[1]}: timed on one side only (flat {flat[key]}, model {model[key]})")
        for difference, key in sorted(outside, key=lambda item: -abs(item[0]))[:5]:
            print(f"      {key[0]} {key[1]}: model {model[key]:.1f} ps, flat {flat[key]:.1f} ps, {difference:+.1f} ps")
        if len(outside) > 5:
            print(f"      and {len(outside) - 5} more over {limit} ps")

    print(f"check_liberty_agreement: {'FAIL' if failures else 'PASS'}"
          + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    context = commands.add_parser("context", help="write the netlist around the model")
    context.add_argument("model", help="Liberty model")
    context.add_argument("output", help="netlist to write")
    context.add_argument("--cell", default="zrop")
    context.add_argument("--top", default="zrop_context")
    judge = commands.add_parser("compare", help="compare port slacks of the model and the flat macro")
    judge.add_argument("--limits", required=True, help="limits of the project's own checks")
    judge.add_argument("corners", nargs="+", help="CORNER=FLAT,MODEL: slack files written by port_timing.tcl")
    args = parser.parse_args()
    return write_context(args) if args.command == "context" else compare(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"check_liberty_agreement: FAIL, {error}")
        sys.exit(1)
