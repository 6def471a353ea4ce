#!/usr/bin/env python3
# Write-back change: patch check, spare mapping and edit list

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_match  # noqa: E402

SPARE_KINDS = {
    "INV": ("inv", "INVx1_ASAP7_75t_L", ["A"]),
    "BUF": ("buf", "BUFx2_ASAP7_75t_L", ["A"]),
    "NAND2": ("nand", "NAND2x1_ASAP7_75t_L", ["A", "B"]),
    "NOR2": ("nor", "NOR2x1_ASAP7_75t_L", ["A", "B"]),
    "AND2": ("and", "AND2x2_ASAP7_75t_L", ["A", "B"]),
    "OR2": ("or", "OR2x2_ASAP7_75t_L", ["A", "B"]),
    "AO22": ("ao", "AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "AOI22": ("aoi", "AOI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "XOR2": ("xor", "XOR2x1_ASAP7_75t_L", ["A", "B"]),
}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")


def read_patch(path):
    """Terms, nets, flops, gates, D pin rewires and net moves of the patch table."""
    patch = {"term": [], "net": [], "flop": [], "gate": [], "d": [], "move": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        kind, _, rest = line.partition(" ")
        if kind in ("term", "net"):
            name, equals, expression = rest.partition("=")
            if not equals:
                sys.exit(f"writeback_patch: FAIL, {path}:{number}: no '=' in {line}")
            patch[kind].append((name.strip(), expression.strip(), number))
        elif kind == "flop" and len(rest.split()) == 2:
            patch["flop"].append(tuple(rest.split()) + (number,))
        elif kind == "gate" and len(rest.split()) >= 3:
            words = rest.split()
            if words[1] not in SPARE_KINDS or len(words) - 2 != len(SPARE_KINDS[words[1]][2]):
                sys.exit(f"writeback_patch: FAIL, {path}:{number}: gate not read: {line}")
            patch["gate"].append((words[0], words[1], words[2:], number))
        elif kind in ("d", "move") and len(rest.split()) == 2:
            patch[kind].append(tuple(rest.split()) + (number,))
        else:
            sys.exit(f"writeback_patch: FAIL, {path}:{number}: line not read: {line}")
    return patch


def read_def(path):
    """Instance locations in um and the DEF's units."""
    locations = {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            if "(" in words:
                at = words.index("(")
                name = words[1].replace("\\", "")
                locations[name] = (int(words[at + 1]) / units, int(words[at + 2]) / units, words[2])
    if not locations:
        sys.exit(f"writeback_patch: FAIL, no component read from {path}")
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changes", required=True, help="list of changed and added registers to write")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the start")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit list to write")
    parser.add_argument("--table", required=True, help="mapping table to write")
    parser.add_argument("--names", required=True, help="spare flop to register names, for the equivalence proof")
    parser.add_argument("--pins", required=True, help="D pins of the changed and added registers to write")
    parser.add_argument("--exclude", nargs="*", default=[], help="spare instances not to use")
    args = parser.parse_args()
    failures = []

    # Read the netlists, the patch and the layout
    old, old_inputs = eco_match.read_netlist(args.old)
    new, new_inputs = eco_match.read_netlist(args.new)
    patch = read_patch(args.patch)
    locations = read_def(args.layout)
    used = {cell for cell, _ in old.values()} | {cell for cell, _ in new.values()}
    used |= {cell for _, cell, _ in SPARE_KINDS.values()} | {"SDFHx1_ASAP7_75t_L", "TIEHIx1_ASAP7_75t_L"}
    cells = eco_match.read_cells(args.lib, used)
    print(f"writeback_patch: {len(old)} start and {len(new)} patched instances, {len(patch['gate'])} gates, "
          f"{len(patch['flop'])} flops, {len(patch['d'])} D pins, {len(patch['move'])} moved nets")

    # Simulate both netlists with the same words
    constants = {"scan_en": 0}
    old_sim = eco_match.Simulation(old, old_inputs, cells, 1, constants)
    new_sim = eco_match.Simulation(new, new_inputs, cells, 1, constants)
    for key in set(new_sim.free) & set(old_sim.free):
        new_sim.free[key] = old_sim.free[key]
    fresh = eco_match.random.Random(7919)
    for key in sorted(set(new_sim.free) - set(old_sim.free)):
        new_sim.free[key] = eco_match.biased_word(fresh)
    new_sim.values = {name: old_sim.values[name] for name in new_inputs if name in old_sim.values}
    for net, (kind, key, inverted) in new_sim.driver.items():
        if kind == "free":
            new_sim.values[net] = (~new_sim.free[key] & eco_match.MASK) if inverted else new_sim.free[key]

    # Index the start's nets by word, with their loads
    index = {}
    for net in sorted(old_sim.driver) + sorted(old_inputs):
        index.setdefault(old_sim.value(net), []).append(net)
    loads = {}
    for name, (cell, pins) in old.items():
        outputs = cells.get(cell, ({}, [], False))[0]
        for pin, net in pins.items():
            if pin not in outputs and pin not in ("QN", "Q", "GCLK"):
                loads.setdefault(net, []).append((name, pin))
    states = {key.rsplit("/", 1)[0].split("$")[0]: word for key, word in old_sim.free.items()}

    def register_word(name):
        if name not in states:
            sys.exit(f"writeback_patch: FAIL, no register {name} in {args.old}")
        return states[name]

    def any_of(words):
        total = 0
        for word in words:
            total |= word
        return total

    # Find each net of the patch table in the start netlist
    scope = {"R": register_word, "OR": any_of}
    found = {}
    for kind in ("term", "net"):
        for name, expression, number in patch[kind]:
            word = eval(expression, scope, dict(scope)) & eco_match.MASK
            scope[name] = word
            if kind == "term":
                continue
            candidates = index.get(word, [])
            if not candidates:
                failures.append(f"net {name} (line {number}) has no net in the start netlist")
                continue
            # Take a net of a buffer or inverter with the fewest loads for its drive, so that a tap of the
            # reset comes from a buffer of its tree with slew and load to spare; else the least loaded net
            def drive(net):
                driver = old_sim.driver.get(net)
                if driver is None or driver[0] != "gate":
                    return 0
                cell = old[driver[1]][0]
                match = re.match(r"(BUF|INV)x(\d+)", cell)
                return int(match.group(2)) if match else 0

            buffered = [net for net in candidates if drive(net)]
            if buffered:
                chosen = min(buffered, key=lambda net: (len(loads.get(net, [])) / drive(net), net))
            else:
                chosen = min(candidates, key=lambda net: (len(loads.get(net, [])), net))
            found[name] = chosen
            driver = old_sim.driver.get(chosen)
            source = old[driver[1]][0] if driver and driver[0] == "gate" else "a register or port"
            print(f"net {name}: {chosen} ({len(loads.get(chosen, []))} loads, driven by {source}; "
                  f"{len(candidates)} nets carry it)")

    # Registers whose next state the patched synthesis changes, and registers that it adds
    old_registers = {name.split("$")[0]: name for name, (cell, _) in old.items() if cells.get(cell, ({}, [], False))[2]}
    changed = []
    added = []
    for name, (cell, pins) in sorted(new.items()):
        if not cells.get(cell, ({}, [], False))[2] or "D" not in pins:
            continue
        short = name.split("$")[0]
        if short not in old_registers:
            added.append(short)
        elif new_sim.value(pins["D"]) != old_sim.value(old[old_registers[short]][1]["D"]):
            changed.append(short)
    Path(args.changes).write_text("".join(f"changed {name}\n" for name in changed) + "".join(f"added {name}\n" for name in added))
    print(f"writeback_patch: {len(changed)} registers changed: {' '.join(changed)}")
    print(f"writeback_patch: {len(added)} registers added: {' '.join(added)}")
    flops = {register for _, register, _ in patch["flop"]}
    if set(added) != flops:
        failures.append(f"added registers {sorted(added)} are not the patch's flops {sorted(flops)}")

    # Build the patched start netlist logically and simulate it
    register_names = {name.split("$")[0]: name for name, (cell, _) in old.items() if cells.get(cell, ({}, [], False))[2]}
    new_register_names = {name.split("$")[0]: name for name, (cell, _) in new.items() if cells.get(cell, ({}, [], False))[2]}
    patched = {name: (cell, dict(pins)) for name, (cell, pins) in old.items()}
    gate_nets = {}
    for output, _, _ in patch["flop"]:
        gate_nets[output] = f"patch_{output}"
    for name, _, _, _ in patch["gate"]:
        gate_nets[name] = f"patch_{name}"

    def resolve(reference):
        if reference in gate_nets:
            return gate_nets[reference]
        if reference in found:
            return found[reference]
        if reference == "HIGH":
            return "patch_high"
        match = re.fullmatch(r"D\((.+)\)", reference)
        if match and match.group(1) in register_names:
            return old[register_names[match.group(1)]][1]["D"]
        failures.append(f"reference {reference} not resolved")
        return "patch_missing"

    for output, register, _ in patch["flop"]:
        patched[new_register_names.get(register, register)] = ("SDFHx1_ASAP7_75t_L", {"QN": gate_nets[output]})
    patched["patch_tie_high"] = ("TIEHIx1_ASAP7_75t_L", {"H": "patch_high"})
    for name, kind, inputs, _ in patch["gate"]:
        _, cell, pins = SPARE_KINDS[kind]
        connections = {pin: resolve(reference) for pin, reference in zip(pins, inputs)}
        connections["Y"] = gate_nets[name]
        patched[f"patch_gate_{name}"] = (cell, connections)
    for register, net, _ in patch["d"]:
        instance = register_names.get(register) or new_register_names.get(register)
        if instance is None:
            failures.append(f"D pin of {register}: no such register")
            continue
        if register in register_names:
            patched[instance][1]["D"] = resolve(net)
        else:
            patched[instance][1]["D"] = resolve(net)
    for old_net, new_reference, _ in patch["move"]:
        target = resolve(new_reference)
        net = found.get(old_net)
        if net is None:
            failures.append(f"moved net {old_net} not found")
            continue
        for instance, pin in loads.get(net, []):
            patched[instance][1][pin] = target
        print(f"move {old_net}: {len(loads.get(net, []))} loads of {net} to {new_reference}")
    patched_sim = eco_match.Simulation(patched, old_inputs, cells, 1, constants)
    patched_sim.free = dict(old_sim.free)
    for key, word in new_sim.free.items():
        patched_sim.free.setdefault(key, word)
    patched_sim.values = {name: old_sim.values[name] for name in old_inputs}
    for net, (kind, key, inverted) in patched_sim.driver.items():
        if kind == "free":
            word = patched_sim.free[key]
            patched_sim.values[net] = (~word & eco_match.MASK) if inverted else word

    # Compare every register's next state and every output with the patched synthesis
    compared = 0
    differing = []
    for short, instance in sorted(new_register_names.items()):
        target = patched.get(register_names.get(short, instance))
        if target is None or "D" not in new[instance][1] or "D" not in target[1]:
            continue
        compared += 1
        difference = patched_sim.value(target[1]["D"]) ^ new_sim.value(new[instance][1]["D"])
        if difference:
            differing.append(short)
            # Show the table's terms on the first differing words
            bits = [bit for bit in range(eco_match.WIDTH) if difference >> bit & 1][:3]
            for bit in bits:
                shown = " ".join(f"{name}={scope[name] >> bit & 1}" for name, _, _ in patch["term"] + patch["net"]
                                 if not name.startswith("valid"))
                print(f"  {short} differs at word bit {bit}: {shown}")
    print(f"writeback_patch: {compared} register next states compared on {eco_match.WIDTH} random words, "
          f"{len(differing)} differ")
    for short in differing[:20]:
        failures.append(f"next state of {short} differs from the patched synthesis")
    # Map gates onto spare cells, nearest group first
    groups = {}
    for name, (x, y, cell) in locations.items():
        match = SPARE_NAME.match(name)
        if match and name not in args.exclude:
            group = (int(match.group(1)), int(match.group(2)))
            groups.setdefault(group, {}).setdefault(match.group(3), []).append(name)
    for group in groups.values():
        for kind in group:
            group[kind].sort()
    print(f"writeback_patch: {len(groups)} spare groups")

    def where(instance):
        location = locations.get(instance)
        return None if location is None else (location[0], location[1])

    def net_points(net, skip=()):
        points = []
        for instance, pin in loads.get(net, []):
            if instance not in skip and where(instance):
                points.append(where(instance))
        driver = old_sim.driver.get(net)
        if driver and driver[0] == "gate" and where(driver[1]):
            points.append(where(driver[1]))
        elif driver and driver[0] == "free":
            owner = driver[1].rsplit("/", 1)[0]
            if where(owner):
                points.append(where(owner))
        return points

    placed = {}
    table = []
    edits = []
    names = []

    def take(kind, point):
        best = None
        for group, members in groups.items():
            if not members.get(kind):
                continue
            instance = members[kind][0]
            location = where(instance)
            distance = math.hypot(location[0] - point[0], location[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, group, instance)
        if best is None:
            sys.exit(f"writeback_patch: FAIL, no spare of kind {kind} left")
        groups[best[1]][kind].remove(best[2])
        return best

    # Flops first, at the middle of what they read and drive
    for output, register, number in patch["flop"]:
        points = []
        for name, kind, inputs, _ in patch["gate"]:
            if output in inputs:
                for reference in inputs:
                    if reference in found:
                        points += net_points(found[reference])
        point = tuple(sum(value) / len(points) for value in zip(*points)) if points else (0, 0)
        distance, group, instance = take("flop", point)
        placed[output] = (instance, group)
        qn_net = old[instance][1]["QN"]
        gate_nets[output] = qn_net
        names.append(f"{instance} {new_register_names.get(register, register)}")
        table.append((output, "SDFHx1", instance, group, distance, 0))
        print(f"flop {register}: {instance} (QN {qn_net}), {distance:.1f} um from the middle of its logic")

    # Gates in the table's order, each at the middle of its connections
    level = {}
    for name, kind, inputs, number in patch["gate"]:
        points = []
        depth = 0
        for reference in inputs:
            if reference in found:
                points += net_points(found[reference])
            elif reference in placed:
                points.append(where(placed[reference][0]))
            match = re.fullmatch(r"D\((.+)\)", reference)
            if match and match.group(1) in register_names:
                points.append(where(register_names[match.group(1)]))
            depth = max(depth, level.get(reference, 0))
        level[name] = depth + 1
        for register, net, _ in patch["d"]:
            if net == name and register in register_names:
                points.append(where(register_names[register]))
        for old_net, reference, _ in patch["move"]:
            if reference == name:
                points += net_points(found[old_net])
        point = tuple(sum(value) / len(points) for value in zip(*points)) if points else (0, 0)
        spare_kind, cell, pins = SPARE_KINDS[kind]
        distance, group, instance = take(spare_kind, point)
        placed[name] = (instance, group)
        table.append((name, cell.split("_")[0], instance, group, distance, level[name]))

    # Name each gate's output net after the gate, and write the edits
    for name, kind, inputs, number in patch["gate"]:
        instance, group = placed[name]
        gate_nets[name] = f"writeback_{name}"
    high_nets = {}
    for name, kind, inputs, number in patch["gate"]:
        instance, group = placed[name]
        _, cell, pins = SPARE_KINDS[kind]
        edits.append(f"# {name} {kind}")
        for pin, reference in zip(pins, inputs):
            if reference == "HIGH":
                net = f"spare_{group[0]}_{group[1]}_high"
            else:
                net = resolve(reference)
            edits.append(f"connect {instance} {pin} {net}")
        edits.append(f"connect {instance} Y {gate_nets[name]}")
        edits.append(f"remove_net {instance}_Y")
    for register, reference, _ in patch["d"]:
        instance = register_names.get(register)
        if instance is None:
            instance = placed[[o for o, r, _ in patch["flop"] if r == register][0]][0]
        edits.append(f"# D of {register}")
        edits.append(f"connect {instance} D {resolve(reference)}")
    for old_net, reference, _ in patch["move"]:
        net = found[old_net]
        edits.append(f"# loads of {net} to {reference}")
        for instance, pin in loads.get(net, []):
            edits.append(f"connect {instance} {pin} {resolve(reference)}")

    Path(args.edits).write_text("# Write-back change, written by scripts/writeback_patch.py\n" + "\n".join(edits) + "\n")
    Path(args.names).write_text("\n".join(names) + "\n")

    # List the D pins of the changed registers and of the spare flops, named as the layout names them
    pins = [register_names[name] for name in changed] + [line.split()[0] for line in names]
    Path(args.pins).write_text("".join(name.replace("[", "\\[").replace("]", "\\]") + "/D\n" for name in pins))
    with open(args.table, "w") as handle:
        handle.write("gate\tcell\tspare\tgroup\tdistance_um\tlevel\n")
        for name, cell, instance, group, distance, depth in table:
            handle.write(f"{name}\t{cell}\t{instance}\t{group[0]}_{group[1]}\t{distance:.1f}\t{depth}\n")
    used_groups = sorted({group for _, _, _, group, _, _ in table})
    print(f"writeback_patch: {len(table)} spares in {len(used_groups)} groups, "
          f"farthest {max(row[4] for row in table):.1f} um, deepest {max(level.values())} levels")

    if failures:
        for failure in failures:
            print(f"writeback_patch: FAIL, {failure}")
        sys.exit(1)
    print("writeback_patch: PASS")


if __name__ == "__main__":
    main()
