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
            timing = tomllib.load(handle)["timing"]
        self.ports = timing.get("port", [])
        self.clocks = timing.get("clock", [])

    @staticmethod
    def first(entries, name, key):
        for entry in entries:
            if key in entry and "func" in entry.get("modes", ["func"]) and fnmatch.fnmatchcase(name, entry["name"]):
                return entry[key]
        raise SystemExit(f"check_abutment_budget: the limits give no {key} for {name}")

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
        output = next(pin for pin in cell.pins if cell.direction(pin) == "output")
        timing = cell.arcs(output, "combinational")[0]
        table = cell.table(timing, "rise_transition")
        scale = liberty.time_unit_ps(library)
        return scale * table.at(input_net_transition=0.0, total_output_net_capacitance=load / liberty.load_unit_ff(library))
    raise SystemExit(f"check_abutment_budget: no library holds the driver {cell_name}")


class Model:
    """Seam figures of one corner's model, in ps and fF."""

    def __init__(self, path):
        print(f"check_abutment_budget: reading {path}")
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
            raise SystemExit(f"check_abutment_budget: {pin} has no arc from {clock}")

        # Read late times from the plain groups and early ones from those with an sdf_cond
        early = [arc for arc in arcs if arc.get("sdf_cond") is not None] or arcs
        late = [arc for arc in arcs if arc.get("sdf_cond") is None] or arcs
        point = {"input_net_transition": clock_slew / self.time, "total_output_net_capacitance": load / self.load}

        def values(groups, kinds):
            found = []
            for arc in groups:
                for kind in kinds:
                    table = self.cell.table(arc, kind)
                    if table:
                        found.append(self.time * table.at(**point))
            if not found:
                raise SystemExit(f"check_abutment_budget: {pin} has no {' or '.join(kinds)} table")
            return found

        delays = ("cell_rise", "cell_fall")
        slews = ("rise_transition", "fall_transition")
        return (max(values(late, delays)), min(values(early, delays)),
                max(values(late, slews)), min(values(early, slews)))

    def constraint(self, pin, clock, kind, clock_slew, data_slew):
        """Largest setup or hold constraint of a pin against its clock."""
        arcs = self.cell.arcs(pin, kind, clock)
        if not arcs:
            raise SystemExit(f"check_abutment_budget: {pin} has no {kind} arc from {clock}")
        point = {"related_pin_transition": clock_slew / self.time, "constrained_pin_transition": data_slew / self.time}
        found = []
        for arc in arcs:
            for table_kind in ("rise_constraint", "fall_constraint"):
                table = self.cell.table(arc, table_kind)
                if table:
                    found.append(self.time * table.at(**point))
        return max(found)


def mean_register_arrival(path, clock):
    """Mean late arrival at the flops of a clock, less the arrival at its pin."""
    port = None
    flops = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[1] != clock:
                continue
            if words[0] == "port":
                port = float(words[2])
            elif words[0] == "flop":
                flops.append(float(words[2]))
    if port is None or not flops:
        raise SystemExit(f"check_abutment_budget: {path} has no flop arrivals of {clock}")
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
        for south in sorted(slow.cell.pins):
            if not south.startswith(south_prefix):
                continue
            north = north_prefix + south[len(south_prefix):]
            if north not in slow.cell.pins:
                failures.append(f"{south} has no north partner")
                continue
            clock = slow.cell.arcs(south, "rising_edge")[0].get("related_pin")
            pairs.append((interface, south, north, clock))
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
    sys.exit(main())
