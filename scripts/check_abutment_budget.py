#!/usr/bin/env python3
"""Abutment budget pair and seam hold of zrop, from its Liberty models."""

import argparse
import fnmatch
import gzip
import sys
import tomllib

import liberty

# Interfaces: north input prefix and south output prefix
PAIRS = {"bcast": ("bcast_in_", "bcast_out_"), "ring": ("ring_in_", "ring_out_")}


class Specification:
    """Port budgets, clocks, driver and load of the functional mode, from the sign-off limits."""

    def __init__(self, path):
        with open(path, "rb") as handle:
            timing = tomllib.load(handle).get("timing", {})
        if not timing.get("port") or not timing.get("clock"):
            raise SystemExit(f"check_abutment_budget: FAIL, {path} has no timing.port or timing.clock entries")
        self.ports = timing["port"]
        self.clocks = timing["clock"]

    @staticmethod
    def first(entries, name, key):
        for entry in entries:
            if key in entry and "func" in entry.get("modes", ["func"]) and fnmatch.fnmatchcase(name, entry["name"]):
                return entry[key]
        raise SystemExit(f"check_abutment_budget: FAIL, the limits give no {key} for {name}")

    def port(self, name, key):
        return self.first(self.ports, name, key)

    def clock(self, name, key):
        return self.first(self.clocks, name, key)


def driver_slew(paths, cell_name, load):
    """Rising output slew of the port driver at a load, from the first library that holds it."""
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            if f"cell ({cell_name})" not in handle.read():
                continue
        library = liberty.read(path)
        cell = liberty.Cell(library, cell_name)
        outputs = [pin for pin in cell.pins if cell.direction(pin) == "output"]
        arcs = cell.arcs(outputs[0], "combinational") if outputs else []
        table = cell.table(outputs[0], arcs[0], "rise_transition") if arcs else None
        if table is None:
            raise SystemExit(f"check_abutment_budget: FAIL, the driver {cell_name} in {path} has no output "
                             "with a rise_transition table")
        scale = liberty.time_unit_ps(library)
        return scale * table.at(input_net_transition=0.0, total_output_net_capacitance=load / liberty.load_unit_ff(library))
    raise SystemExit(f"check_abutment_budget: FAIL, no library holds the driver {cell_name}")


class Model:
    """Seam figures of one corner's model, in ps and fF."""

    def __init__(self, path):
        print(f"check_abutment_budget: reading {path}")
        self.path = path
        self.library = liberty.read(path)
        self.cell = liberty.Cell(self.library, "zrop")
        self.time = liberty.time_unit_ps(self.library)
        self.load = liberty.load_unit_ff(self.library)

    def capacitance(self, pin):
        return self.cell.capacitance(pin) * self.load

    def output(self, pin, clock, clock_slew, load):
        """Late and early clock-to-pin delay, and late and early output slew, at a load."""
        arcs = self.cell.arcs(pin, "rising_edge", clock)
        if not arcs:
            raise SystemExit(f"check_abutment_budget: FAIL, {pin} has no arc from {clock} in {self.path}")

        # Read late times from the plain groups and early ones from those with an sdf_cond
        early = [arc for arc in arcs if arc.get("sdf_cond") is not None]
        late = [arc for arc in arcs if arc.get("sdf_cond") is None]
        if not early or not late:
            raise SystemExit(f"check_abutment_budget: FAIL, {pin} in {self.path} has no "
                             f"{'early' if not early else 'late'} arc from {clock}")
        point = {"input_net_transition": clock_slew / self.time, "total_output_net_capacitance": load / self.load}

        def values(groups, kinds):
            found = []
            for arc in groups:
                for kind in kinds:
                    table = self.cell.table(pin, arc, kind)
                    if table:
                        found.append(self.time * table.at(**point))
            if not found:
                raise SystemExit(f"check_abutment_budget: FAIL, {pin} in {self.path} has no {' or '.join(kinds)} table")
            return found

        delays = ("cell_rise", "cell_fall")
        slews = ("rise_transition", "fall_transition")
        return (max(values(late, delays)), min(values(early, delays)),
                max(values(late, slews)), min(values(early, slews)))

    def constraint(self, pin, clock, kind, clock_slew, data_slew):
        """Largest setup or hold constraint of a pin against its clock."""
        arcs = self.cell.arcs(pin, kind, clock)
        if not arcs:
            raise SystemExit(f"check_abutment_budget: FAIL, {pin} has no {kind} arc from {clock} in {self.path}")
        point = {"related_pin_transition": clock_slew / self.time, "constrained_pin_transition": data_slew / self.time}
        found = []
        for arc in arcs:
            for table_kind in ("rise_constraint", "fall_constraint"):
                table = self.cell.table(pin, arc, table_kind)
                if table:
                    found.append(self.time * table.at(**point))
        if not found:
            raise SystemExit(f"check_abutment_budget: FAIL, the {kind} arc of {pin} in {self.path} has no constraint table")
        return max(found)


def mean_register_arrival(path, clock):
    """Mean late arrival at the flops of a clock, less the arrival at its pin."""
    port = None
    flops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or words[0] not in ("port", "flop", "macro", "unclocked"):
                raise SystemExit(f"check_abutment_budget: FAIL, {path}:{number}: line not read: {line.strip()}")
            if words[1] != clock:
                continue
            try:
                late = float(words[2])
            except ValueError:
                raise SystemExit(f"check_abutment_budget: FAIL, {path}:{number}: arrival not read: {line.strip()}") from None
            if words[0] == "port":
                port = late
            elif words[0] == "flop":
                flops.append(late)
    if port is None or not flops:
        raise SystemExit(f"check_abutment_budget: FAIL, {path} has no flop arrivals of {clock}")
    return sum(flops) / len(flops) - port


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="slow-corner Liberty model")
    parser.add_argument("--fast", required=True, help="fast-corner Liberty model")
    parser.add_argument("--slow-cells", nargs="+", required=True, help="slow-corner cell libraries, for the port driver")
    parser.add_argument("--fast-cells", nargs="+", required=True, help="fast-corner cell libraries, for the port driver")
    parser.add_argument("--arrivals", required=True, help="slow-corner clock arrivals written by clock_tree.tcl")
    parser.add_argument("--specification", required=True, help="sign-off limits: budgets, clocks, driver, load")
    parser.add_argument("--limits", required=True, help="limits of the project's own checks")
    args = parser.parse_args()

    specification = Specification(args.specification)
    with open(args.limits, "rb") as handle:
        neighbour_skew = tomllib.load(handle)["abutment"]["neighbour_skew_ps"]
    driver = specification.port("*", "driver")
    failures = []
    corners = {"slow": (Model(args.slow), args.slow_cells), "fast": (Model(args.fast), args.fast_cells)}

    # Pair each south output with the north input that it meets in the next instance
    slow = corners["slow"][0]
    pairs = []
    for interface, (north_prefix, south_prefix) in PAIRS.items():
        souths = {name[len(south_prefix):] for name in slow.cell.pins if name.startswith(south_prefix)}
        norths = {name[len(north_prefix):] for name in slow.cell.pins if name.startswith(north_prefix)}
        if not souths and not norths:
            failures.append(f"no {interface} pins")
            print(f"FAIL  the slow model has no {north_prefix} or {south_prefix} pins")
            continue
        for bit in sorted(souths | norths):
            south, north = south_prefix + bit, north_prefix + bit
            if bit not in norths or bit not in souths:
                lone, side = (south, "north") if bit in souths else (north, "south")
                failures.append(f"{lone} has no partner")
                print(f"FAIL  {lone} has no {side} partner in the slow model")
                continue
            arcs = slow.cell.arcs(south, "rising_edge")
            if not arcs or arcs[0].get("related_pin") is None:
                raise SystemExit(f"check_abutment_budget: FAIL, {south} has no clock arc in {args.slow}")
            for model, _ in corners.values():
                model.cell.pin(south)
                model.cell.pin(north)
            pairs.append((interface, south, north, arcs[0].get("related_pin")))
    if not pairs:
        print("check_abutment_budget: FAIL, no south and north pins in the model")
        return 1
    print(f"check_abutment_budget: {len(pairs)} seams, each a south output driving the next instance's north input, "
          f"with up to {neighbour_skew:.0f} ps of clock difference between neighbours")

    # Find the clock edge that the port driver gives each clock pin
    clocks = sorted({clock for *_, clock in pairs})
    clock_slews = {}
    for corner, (model, cells) in corners.items():
        for clock in clocks:
            clock_slews[(corner, clock)] = driver_slew(cells, driver, model.capacitance(clock))
            print(f"      {corner} {clock}: {driver} gives the clock pin a {clock_slews[(corner, clock)]:.1f} ps edge")
    means = {clock: mean_register_arrival(args.arrivals, clock) for clock in clocks}

    # Measure both halves of each seam at the slow corner, from the mean flop arrival
    for interface in PAIRS:
        outs, ins, seams = [], [], []
        for name, south, north, clock in pairs:
            if name != interface:
                continue
            clock_slew = clock_slews[("slow", clock)]
            late, _, late_slew, _ = slow.output(south, clock, clock_slew, slow.capacitance(north))
            setup = slow.constraint(north, clock, "setup_rising", clock_slew, late_slew)
            outs.append((late - means[clock], specification.port(south, "output_ns")[1] * 1000, south, clock))
            ins.append((setup + means[clock], specification.port(north, "input_ns")[1] * 1000, north, clock))
            period = specification.clock(clock, "period_ns") * 1000
            uncertainty = specification.clock(clock, "uncertainty_ns")[1] * 1000
            seams.append((period - uncertainty - neighbour_skew - late - setup, south))
        if not outs:
            failures.append(f"slow {interface} unmeasured")
            print(f"FAIL  slow {interface}: no seam measured")
            continue
        for label, paths in (("register to south output", outs), ("north input to register, setup included", ins)):
            worst = max(paths, key=lambda item: item[0] - item[1])
            over = [item for item in paths if item[0] > item[1]]
            failures += [f"{interface} {label}"] if over else []
            print(f"{'FAIL' if over else 'PASS'}  slow {interface} {label}: worst {worst[0]:.1f} ps at {worst[2]}, "
                  f"budget {worst[1]:.0f} ps, counted from the mean flop arrival {means[worst[3]]:.1f} ps")
            for path, budget, pin, _ in over[:5]:
                print(f"      {pin}: {path:.1f} ps over {budget:.0f} ps")
        seam = min(seams)
        print(f"      slow {interface} seam setup slack {seam[0]:.1f} ps at {seam[1]}, "
              "after uncertainty and the neighbour difference")

    # Sum the minimum delays across each seam at both corners, hold included
    for corner, (model, _) in corners.items():
        for interface in PAIRS:
            margins = []
            for name, south, north, clock in pairs:
                if name != interface:
                    continue
                clock_slew = clock_slews[(corner, clock)]
                _, early, _, early_slew = model.output(south, clock, clock_slew, model.capacitance(north))
                hold = model.constraint(north, clock, "hold_rising", clock_slew, early_slew)
                required = neighbour_skew + specification.clock(clock, "uncertainty_ns")[0] * 1000
                margins.append((early - hold, required, south, early, hold))
            if not margins:
                failures.append(f"{corner} {interface} hold unmeasured")
                print(f"FAIL  {corner} {interface} seam hold: no seam measured")
                continue
            worst = min(margins, key=lambda item: item[0] - item[1])
            short = [item for item in margins if item[0] <= item[1]]
            failures += [f"{corner} {interface} seam hold"] if short else []
            print(f"{'FAIL' if short else 'PASS'}  {corner} {interface} seam hold: worst {worst[0]:.1f} ps at {worst[2]} "
                  f"(clock to pin {worst[3]:.1f} ps, less hold {worst[4]:.1f} ps), must exceed {worst[1]:.0f} ps "
                  "for the neighbour difference and hold uncertainty")

    print(f"check_abutment_budget: {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"check_abutment_budget: FAIL, {error}")
        sys.exit(1)
