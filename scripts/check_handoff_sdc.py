#!/usr/bin/env python3
"""Hand-off constraints of zrop at one corner read back against their source."""

import argparse
import re
import sys

START = "Readback: reading"
READ = "Readback: read "
CHECKED = "Readback: checked"
GROUPS = {"all": "all paths", "inputs": "paths from the inputs", "outputs": "paths to the outputs"}


def read_slacks(path):
    """{(corner, check, paths): slack in ps or None}; paths is a group or from:PORT or to:PORT."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or words[1] not in ("setup", "hold"):
                raise SystemExit(f"check_handoff_sdc: {path}:{number}: line not read: {line.strip()}")
            try:
                slacks[tuple(words[:3])] = None if words[3] == "none" else float(words[3])
            except ValueError:
                raise SystemExit(f"check_handoff_sdc: {path}:{number}: slack not read: {line.strip()}")
    if not slacks:
        raise SystemExit(f"check_handoff_sdc: {path} holds no slack")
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

    # Plain commands: no variable, spread, helper or reference pin outside braces, and no absolute path
    for number, line in enumerate(lines, 1):
        if line.strip().startswith("#") or not line.strip():
            continue
        bare = re.sub(r"\{[^{}]*\}", "", line)
        if "$" in bare or "source " in bare or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", bare):
            faults.append(f"{written_path}:{number}: not a plain command: {line[:80]}")
        if "-reference_pin" in bare:
            faults.append(f"{written_path}:{number}: counts from a reference pin: {line[:80]}")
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


def gap(one, other):
    return "" if None in (one, other) else f" ({one - other:+.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, help="mode and grade, such as func_1200")
    parser.add_argument("--corner", required=True, help="corner of the written constraints and of both sessions")
    parser.add_argument("--source-sdc", required=True, help="source constraints")
    parser.add_argument("--written-sdc", required=True, help="standalone constraints written from them")
    parser.add_argument("--source", required=True,
                        help="slacks of the session that read the source constraints at the corner alone")
    parser.add_argument("--readback", required=True,
                        help="slacks of the session that read the written constraints at the corner alone")
    parser.add_argument("--log", required=True, help="log of the read-back session")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps, on every figure")
    parser.add_argument("--clock-period", action="append", default=[], metavar="NAME=PS",
                        help="period that the written constraints must give a clock")
    args = parser.parse_args()
    corner = args.corner

    print(f"check_handoff_sdc: {args.mode} mode at corner {corner}, {args.written_sdc} against {args.source_sdc}")
    faults = check_text(args.source_sdc, args.written_sdc)
    faults += check_periods(args.written_sdc, args.clock_period)

    # The session reads the written constraints without a warning or a gap
    reading, checking = read_log(args.log)
    noise = [line for line in reading if line.strip()]
    gaps = [line for line in checking if line.strip()]
    for line in noise[:5]:
        faults.append(f"{corner}: reading the constraints printed: {line.strip()}")
    for line in gaps[:5]:
        faults.append(f"{corner}: check_setup found: {line.strip()}")
    print(f"check_handoff_sdc: {corner} printed {len(noise)} lines while reading the constraints "
          f"and {len(gaps)} in check_setup")

    # Both sessions time the same corner, groups and ports
    source = read_slacks(args.source)
    readback = read_slacks(args.readback)
    for name, slacks in (("source", source), ("read-back", readback)):
        others = sorted({key[0] for key in slacks} - {corner})
        if others:
            faults.append(f"the {name} slacks are of corner {others[0]}, not {corner}")
    for key in sorted(set(source) ^ set(readback))[:5]:
        side = "read-back" if key in source else "source"
        faults.append(f"{' '.join(key)} is missing from the {side} slacks")

    # Worst slack of each group within the tolerance
    for check in ("setup", "hold"):
        for group, words in GROUPS.items():
            key = (corner, check, group)
            if key not in source or key not in readback:
                faults.append(f"{corner} {check}, {words}: no worst slack on one side")
                continue
            mark = "FAIL" if differs(readback[key], source[key], args.tolerance) else "ok"
            if mark == "FAIL":
                faults.append(f"{corner} worst {check} slack, {words}: {show(readback[key])} ps read back, "
                              f"{show(source[key])} ps with the source constraints")
            print(f"check_handoff_sdc: {corner} worst {check} slack, {words}: {show(readback[key])} ps read back, "
                  f"{show(source[key])} ps with the source constraints"
                  f"{gap(readback[key], source[key])}, within {args.tolerance:.1f}: {mark}")

    # The worst path from each input and to each output within the tolerance
    ports = sorted(key for key in set(source) & set(readback) if ":" in key[2])
    missed = [key for key in ports if differs(readback[key], source[key], args.tolerance)]
    for key in missed[:10]:
        direction, _, port = key[2].partition(":")
        faults.append(f"{corner} {key[1]} {direction} {port}: {show(readback[key])} ps read back, "
                      f"{show(source[key])} ps with the source constraints{gap(readback[key], source[key])}")
    if len(missed) > 10:
        faults.append(f"{corner}: {len(missed) - 10} more port figures differ by more than {args.tolerance:.1f} ps")
    compared = [key for key in ports if None not in (source[key], readback[key])]
    largest = max(compared, key=lambda key: abs(readback[key] - source[key]), default=None)
    if not compared:
        faults.append(f"{corner}: no port has a slack on both sides")
    else:
        direction, _, port = largest[2].partition(":")
        print(f"check_handoff_sdc: {corner} {len({key[2] for key in ports})} ports, setup and hold, "
              f"{len(compared)} figures timed, {len(missed)} beyond {args.tolerance:.1f} ps, largest difference "
              f"{abs(readback[largest] - source[largest]):.4f} ps ({largest[1]} {direction} {port})")

    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"check_handoff_sdc: {args.mode} {corner} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
