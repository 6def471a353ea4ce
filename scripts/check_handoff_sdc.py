#!/usr/bin/env python3
"""Hand-off constraints of zrop read back against their source."""

import argparse
import re
import sys

START = "Readback: reading"
READ = "Readback: read "
CHECKED = "Readback: checked"


def read_slacks(path):
    """{(corner, check, paths): slack in ps or None}."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or words[1] not in ("setup", "hold"):
                raise SystemExit(f"check_handoff_sdc: {path}:{number}: line not read: {line.strip()}")
            slacks[tuple(words[:3])] = None if words[3] == "none" else float(words[3])
    return slacks


def read_log(path):
    """Lines that the session printed while it read the constraints and checked them for gaps."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    marks = [next((index for index, line in enumerate(lines) if line.startswith(mark)), None)
             for mark in (START, READ, CHECKED)]
    if None in marks:
        raise SystemExit(f"check_handoff_sdc: {path} lacks the marks of the session, which did not finish")
    return lines[marks[0] + 1:marks[1]], lines[marks[1] + 1:marks[2]]


def check_text(source_path, written_path):
    """Faults of the written constraints as text: lost comments, unexpanded words, machine paths."""
    with open(source_path) as handle:
        comments = [line.strip() for line in handle if line.strip().startswith("#")]
    with open(written_path) as handle:
        lines = handle.read().splitlines()
    faults = []

    # Every comment of the source, in its order
    written = iter(line.strip() for line in lines)
    lost = [comment for comment in comments if not any(line == comment for line in written)]
    if lost:
        faults.append(f"{len(lost)} comments of the source are lost or out of order, such as: {lost[0]}")

    # Plain commands: no variable, spread or helper outside braces, and no absolute path
    for number, line in enumerate(lines, 1):
        if line.strip().startswith("#") or not line.strip():
            continue
        bare = re.sub(r"\{[^{}]*\}", "", line)
        if "$" in bare or "source " in bare or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", bare):
            faults.append(f"{written_path}:{number}: not a plain command: {line[:80]}")
    for number, line in enumerate(lines, 1):
        if re.search(r"(^|\s)/\w", line):
            faults.append(f"{written_path}:{number}: names a path of the machine: {line[:80]}")
    print(f"check_handoff_sdc: {len(comments) - len(lost)} of {len(comments)} comments of {source_path} kept, "
          f"{sum(1 for line in lines if line.strip() and not line.strip().startswith('#'))} commands written")
    return faults


def check_periods(written_path, periods):
    """Faults of the written clock periods against the ones that are asked for, NAME=PS each."""
    with open(written_path) as handle:
        text = handle.read()
    faults = []
    for entry in periods:
        name, _, wanted = entry.partition("=")
        lines = [line for line in text.splitlines()
                 if line.startswith("create_clock ") and re.search(rf"-name\s+{re.escape(name)}(\s|$)", line)]
        found = [match.group(1) for line in lines for match in [re.search(r"-period\s+(\S+)", line)] if match]
        if len(found) != 1:
            faults.append(f"{written_path} creates clock {name} {len(found)} times, not once")
            continue
        try:
            wrong = abs(float(found[0]) - float(wanted)) > 1e-6
        except ValueError:
            faults.append(f"{name} period {found[0]} in {written_path} or {wanted} asked for is not a number")
            continue
        if wrong:
            faults.append(f"{name} period {found[0]} ps in {written_path}, {wanted} ps asked for")
        print(f"check_handoff_sdc: {name} period {found[0]} ps written, {wanted} ps asked for")
    return faults


def differs(one, other, tolerance):
    if one is None or other is None:
        return one is not other
    return abs(one - other) > tolerance


def show(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="slacks of the layout tool reading the source constraints")
    parser.add_argument("--reread", required=True, help="slacks of the layout tool reading the written constraints")
    parser.add_argument("--source-sdc", required=True, help="source constraints")
    parser.add_argument("--written-sdc", required=True, help="standalone constraints written from them")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps, the layout tool with either constraints")
    parser.add_argument("--pin-tolerance", type=float, default=1.0,
                        help="ps, OpenSTA with either constraints: the written ones name one reference pin for "
                        "every corner, where the source picks the pin nearest the mean at each corner alone")
    parser.add_argument("--clock-period", action="append", default=[], metavar="NAME=PS",
                        help="period that the written constraints must give a clock")
    parser.add_argument("readback", nargs="+",
                        help="CORNER=SLACKS,LOG,SOURCE_SLACKS of the read-back sessions at each corner, with the "
                        "written and with the source constraints")
    args = parser.parse_args()

    print(f"check_handoff_sdc: {args.mode} mode, reading {args.source} and {args.reread}")
    source = read_slacks(args.source)
    reread = read_slacks(args.reread)
    faults = check_text(args.source_sdc, args.written_sdc)
    faults += check_periods(args.written_sdc, args.clock_period)

    # The layout tool times the written constraints exactly as the source, port paths included
    if set(source) != set(reread) or not source:
        faults.append("the layout tool's two slack files list different corners or paths")
    worst = max((abs(reread[key] - source[key]) for key in source
                 if key in reread and None not in (source[key], reread[key])), default=0.0)
    for key in sorted(source):
        if key in reread and differs(source[key], reread[key], args.tolerance):
            faults.append(f"layout tool, {' '.join(key)}: source {show(source[key])}, written {show(reread[key])} ps")
    print(f"check_handoff_sdc: layout tool, written against source constraints: {len(source)} figures, "
          f"largest difference {worst:.3f} ps")

    # The other timer reads them without a warning or a gap, and gives the worst slacks that it gives
    # with the source constraints
    for entry in args.readback:
        corner, paths = entry.split("=", 1)
        fields = paths.split(",")
        if len(fields) != 3:
            faults.append(f"read-back entry {entry} does not give the slacks, the log and the source slacks")
            continue
        slack_path, log_path, original_path = fields
        reading, checking = read_log(log_path)
        noise = [line for line in reading if line.strip()]
        gaps = [line for line in checking if line.strip()]
        for line in noise[:5]:
            faults.append(f"{corner}: reading the constraints printed: {line.strip()}")
        for line in gaps[:5]:
            faults.append(f"{corner}: check_setup found: {line.strip()}")
        readback = read_slacks(slack_path)
        original = read_slacks(original_path)
        for check in ("setup", "hold"):
            key = (corner, check, "all")
            if key not in original or key not in readback or None in (original[key], readback[key]):
                faults.append(f"{corner} {check}: no worst slack on one side")
                continue
            mark = "FAIL" if differs(original[key], readback[key], args.pin_tolerance) else "ok"
            if mark == "FAIL":
                faults.append(f"{corner} worst {check} slack {show(readback[key])} ps, source {show(original[key])} ps")
            print(f"check_handoff_sdc: {corner} worst {check} slack {show(readback[key])} ps read back, "
                  f"{show(original[key])} ps with the source constraints "
                  f"({readback[key] - original[key]:+.3f}, within {args.pin_tolerance:.1f}: {mark})")
            if key in source and source[key] is not None:
                print(f"check_handoff_sdc: {corner} worst {check} slack {show(source[key])} ps in the layout tool "
                      f"({source[key] - readback[key]:+.3f}, not judged)")

        # Port paths, which the two timers time apart where a delay has a reference pin
        for check in ("setup", "hold"):
            for group, words in (("inputs", "from the input ports"), ("outputs", "to the output ports")):
                key = (corner, check, group)
                if key in source and key in readback and None not in (source[key], readback[key]):
                    print(f"check_handoff_sdc: {corner} {check} {words} {show(readback[key])} ps read back, "
                          f"{show(source[key])} ps in the layout tool ({readback[key] - source[key]:+.3f}, not judged)")
        print(f"check_handoff_sdc: {corner} printed {len(noise)} lines while reading the constraints "
              f"and {len(gaps)} in check_setup")

    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"check_handoff_sdc: {args.mode} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
