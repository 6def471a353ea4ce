#!/usr/bin/env python3
"""Port path slacks of the layout stages against sign-off's, endpoint by endpoint."""

import argparse
import sys


def fail(message):
    sys.exit(f"port_correlation: FAIL, {message}")


def read_layout(path):
    """{(check, kind): {endpoint: slack_ps}} from scripts/port_slacks.tcl."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or words[0] not in ("setup", "hold") or words[1] not in ("in", "out"):
                fail(f"{path}:{number} is not 'check kind slack endpoint startpoint': {line.strip()}")
            found.setdefault((words[0], words[1]), {})[words[3]] = float(words[2])
    return found


def read_signoff(path, check, kind):
    """{endpoint: (slack_ps, startpoint)} of sign-off's port paths of one check at one corner."""
    side = "max" if check == "setup" else "min"
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or len(words) < 7 or words[1] != side or not words[2].endswith(check):
                continue
            endpoint, startpoint = words[5], words[6]
            through_port = "/" not in startpoint if kind == "in" else "/" not in endpoint
            if not through_port or startpoint in ("core_clk", "ring_clk"):
                continue
            try:
                slack = float(words[4]) * 1000
            except ValueError:
                fail(f"{path}:{number}: slack not read: {line.strip()}")
            if endpoint not in found or slack < found[endpoint][0]:
                found[endpoint] = (slack, startpoint)
    if not found:
        fail(f"{path} holds no {check} slack of a port path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="slacks written by scripts/port_slacks.tcl")
    parser.add_argument("--slow", required=True, help="sign-off's timing facts of the functional mode at SS")
    parser.add_argument("--fast", required=True, help="sign-off's timing facts of the functional mode at FF")
    parser.add_argument("--count", type=int, default=100, help="closest endpoints compared")
    parser.add_argument("--limit", type=float, default=5.0, help="largest setup difference allowed at the slow corner, in ps")
    parser.add_argument("--table", help="write every compared endpoint to this file")
    args = parser.parse_args()

    layout = read_layout(args.layout)
    lines = []
    failed = False

    # Judge the closest port endpoints of both kinds together on setup at the slow corner, and
    # report each kind on its own, hold at the fast corner included
    rows = [("setup", ("in", "out"), True)] + [(check, (kind,), False)
                                               for check in ("setup", "hold") for kind in ("in", "out")]
    for check, kinds, judged in rows:
        facts = args.slow if check == "setup" else args.fast
        signoff = {}
        ours = {}
        for kind in kinds:
            signoff.update(read_signoff(facts, check, kind))
            ours.update(layout.get((check, kind), {}))
        ends = sorted(signoff, key=lambda end: signoff[end][0])[: args.count]
        missing = [end for end in ends if end not in ours]
        if missing:
            fail(f"the layout's slacks leave out {len(missing)} {check} endpoints, such as {missing[0]}")
        differences = [ours[end] - signoff[end][0] for end in ends]
        worst = max(differences, key=abs)
        over = sum(abs(value) > args.limit for value in differences)
        if judged:
            verdict = "PASS" if over == 0 else "FAIL"
            failed |= over > 0
        else:
            verdict = "NOTE"
        label = "ports" if len(kinds) == 2 else ("inputs" if kinds[0] == "in" else "outputs")
        print(f"port_correlation: {verdict}  {check} {label}: "
              f"{len(ends)} closest endpoints (sign-off {signoff[ends[0]][0]:.1f} to {signoff[ends[-1]][0]:.1f} ps), "
              f"layout minus sign-off {min(differences):+.1f} to {max(differences):+.1f} ps, "
              f"mean {sum(differences) / len(differences):+.1f}, worst {worst:+.1f}, {over} over {args.limit:g} ps")
        if judged:
            lines += [f"{check} {signoff[end][0]:.1f} {ours[end]:.1f} {ours[end] - signoff[end][0]:+.1f} {end}"
                      for end in ends]
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("# check signoff_ps layout_ps difference_ps endpoint\n")
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
