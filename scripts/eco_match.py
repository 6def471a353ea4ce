#!/usr/bin/env python3
# Functional match of two flat netlists

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
BIASES = [0.5 if bit < WIDTH // 4 else random.Random(bit).uniform(0.01, 0.99) for bit in range(WIDTH)]


def biased_word(generator):
    # Give each pattern its own chance of a one, so that wide ANDs and ORs also take both values
    word = 0
    for bit, chance in enumerate(BIASES):
        if generator.random() < chance:
            word |= 1 << bit
    return word
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of module zrop: name -> (cell, {pin: net}), and its input ports."""
    text = Path(path).read_text()
    body = text[text.index("module zrop"):]
    header, _, rest = body.partition(";")
    inputs = []
    for declaration in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", rest, re.M):
        name = clean(declaration.group(4))
        if declaration.group(1):
            high, low = int(declaration.group(2)), int(declaration.group(3))
            inputs += [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
        else:
            inputs.append(name)
    instances = {}
    for match in INSTANCE.finditer(rest):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
        instances[clean(name)] = (cell, connections)
    if not instances:
        sys.exit(f"eco_match: FAIL, no instance read from {path}")
    return instances, inputs


def to_python(function):
    # Constant outputs take every word
    if function.strip() in ("1", "0"):
        return "MASK" if function.strip() == "1" else "0"
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression).strip()


def read_cells(paths, used):
    """Output functions and input pins of the cells that the netlists use."""
    cells = {}
    for path in paths:
        library = liberty.read(path)
        for cell in library.find("cell"):
            if cell.name not in used or cell.name in cells:
                continue
            outputs = {}
            inputs = []
            for pin in cell.find("pin"):
                direction = pin.get("direction")
                if direction == "output" and pin.get("function"):
                    outputs[pin.name] = compile(to_python(pin.get("function")), cell.name, "eval")
                elif direction == "input":
                    inputs.append(pin.name)
            state = bool(cell.find("ff") or cell.find("latch") or cell.find("clock_gating_integrated_cell")
                         or cell.get("clock_gating_integrated_cell"))
            cells[cell.name] = (outputs, inputs, state)
    return cells


class Simulation:
    """Random words on inputs, register states and macro outputs; every net evaluated."""

    def __init__(self, instances, inputs, cells, seed, constants):
        self.instances = instances
        self.cells = cells
        self.values = {}
        self.driver = {}
        self.free = {}
        generator = random.Random(seed)
        names = sorted(inputs)
        for name in names:
            self.values[name] = constants.get(name, biased_word(generator)) & MASK
        for name, (cell, pins) in instances.items():
            outputs, _, state = cells.get(cell, ({}, [], True))
            if state or cell not in cells:
                # State, a clock gate or a macro: outputs are free, keyed by the instance's name
                for pin, net in pins.items():
                    if pin in ("QN", "Q", "GCLK") or cell not in cells:
                        if cell in cells and pin not in ("QN", "Q", "GCLK"):
                            continue
                        if cell.startswith("fakeregfile") and not pin.startswith("R"):
                            continue
                        key = f"{name}/{'Q' if pin in ('Q', 'QN') else pin}"
                        if key not in self.free:
                            self.free[key] = None
                        self.driver[net] = ("free", key, pin == "QN")
                continue
            for pin in outputs:
                if pin in pins:
                    self.driver[pins[pin]] = ("gate", name, pin)
        for key in sorted(self.free):
            self.free[key] = biased_word(generator)
        for net, (kind, key, inverted) in list(self.driver.items()):
            if kind == "free":
                self.values[net] = (~self.free[key] & MASK) if inverted else self.free[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            _, name, pin = driver
            cell, pins = self.instances[name]
            outputs, inputs, _ = self.cells[cell]
            missing = [pins[inp] for inp in inputs if inp in pins and pins[inp] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            bound = {inp: self.values.get(pins.get(inp), 0) for inp in inputs}
            self.values[current] = eval(outputs[pin], {"MASK": MASK}, {"pins": bound}) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--registers", required=True, help="register comparison list")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--find", nargs="*", default=[], help="nets of the new netlist to find in the old one")
    parser.add_argument("--terms", help="file of NAME = EXPRESSION lines over register states, R('name'), to find in the old netlist")
    args = parser.parse_args()

    # Read both netlists and their cells
    old, old_inputs = read_netlist(args.old)
    new, new_inputs = read_netlist(args.new)
    used = {cell for cell, _ in old.values()} | {cell for cell, _ in new.values()}
    cells = read_cells(args.lib, used)
    print(f"eco_match: {len(old)} old and {len(new)} new instances, {len(cells)} cells with functions")

    # Simulate both with the same words, scan shift off
    constants = {"scan_en": 0}
    old_sim = Simulation(old, old_inputs, cells, args.seed, constants)
    new_sim = Simulation(new, new_inputs, cells, args.seed, constants)
    shared = set(old_sim.free) & set(new_sim.free)
    for key in shared:
        new_sim.free[key] = old_sim.free[key]
    fresh = random.Random(args.seed + 7919)
    for key in sorted(set(new_sim.free) - shared):
        new_sim.free[key] = biased_word(fresh)
    new_sim.values = {name: old_sim.values.get(name, new_sim.values[name]) for name in new_inputs}
    for net, (kind, key, inverted) in new_sim.driver.items():
        if kind == "free":
            word = new_sim.free[key]
            new_sim.values[net] = (~word & MASK) if inverted else word
    only_new = sorted(set(new_sim.free) - shared)
    print(f"eco_match: {len(shared)} free points shared, new only: {' '.join(only_new) or 'none'}")

    # Index every old net by its word
    index = {}
    for net in sorted(old_sim.driver) + sorted(old_inputs):
        word = old_sim.value(net)
        index.setdefault(word, net)
    print(f"eco_match: {len(index)} distinct old net words")

    def lookup(word):
        if word in index:
            return index[word], ""
        if (~word & MASK) in index:
            return index[~word & MASK], "!"
        return None, None

    # Walk each changed register's next state back to nets that the old netlist has
    changed = []
    for line in Path(args.registers).read_text().splitlines():
        kind, _, name = line.partition(" ")
        if kind in ("changed", "added"):
            changed.append(name)
    registers = {name: pins for name, (cell, pins) in new.items() if cells.get(cell, ({}, [], False))[2]}

    def walk(net, depth, seen):
        word = new_sim.value(net)
        found, polarity = lookup(word)
        pad = "  " * depth
        if found is not None:
            print(f"{pad}{net} = {polarity}{found}")
            return
        driver = new_sim.driver.get(net)
        if driver is None or driver[0] == "free":
            print(f"{pad}{net} = free {driver[1] if driver else '?'}{' inverted' if driver and driver[2] else ''}")
            return
        _, name, pin = driver
        cell, pins = new[name]
        print(f"{pad}{net} = {cell} {name}")
        if net in seen:
            return
        seen.add(net)
        for inp in cells[cell][1]:
            if inp in pins:
                walk(pins[inp], depth + 1, seen)

    for register in changed:
        pins = registers.get(register)
        if pins is None or "D" not in pins:
            sys.exit(f"eco_match: FAIL, register {register} not found in {args.new}")
        old_pins = old.get(register, (None, {}))[1]
        print(f"\nregister {register}: new D {pins['D']}, old D {old_pins.get('D', 'none')}")
        walk(pins["D"], 1, set())

    # Find named functions of register states among the old nets
    if args.terms:
        states = {}
        for key, word in old_sim.free.items():
            states[key.rsplit("/", 1)[0].split("$")[0]] = word

        def register(name):
            if name not in states:
                sys.exit(f"eco_match: FAIL, no register {name} in {args.old}")
            return states[name]

        every = {}
        for net in sorted(old_sim.driver) + sorted(old_inputs):
            every.setdefault(old_sim.value(net), []).append(net)
        loads = {}
        for name, (cell, pins) in old.items():
            for pin, net in pins.items():
                if pin not in cells.get(cell, ({}, [], False))[0] and pin not in ("QN", "Q", "GCLK"):
                    loads[net] = loads.get(net, 0) + 1
        terms = {}
        for number, line in enumerate(Path(args.terms).read_text().splitlines(), 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            name, _, expression = line.partition("=")
            try:
                word = eval(expression, {"R": register, "MASK": MASK}, dict(terms)) & MASK
            except Exception as error:
                sys.exit(f"eco_match: FAIL, {args.terms}:{number}: {error}")
            terms[name.strip()] = word
            direct = every.get(word, [])
            inverse = every.get(~word & MASK, [])
            ones = bin(word).count("1")
            print(f"term {name.strip()} ({ones} of {WIDTH} ones): "
                  + " ".join(f"{net}/{loads.get(net, 0)}" for net in direct[:6])
                  + (" | inverted: " + " ".join(f"{net}/{loads.get(net, 0)}" for net in inverse[:6]) if inverse else ""))

    for net in args.find:
        found, polarity = lookup(new_sim.value(net))
        print(f"find {net}: {polarity}{found}")


if __name__ == "__main__":
    main()
