#!/usr/bin/env python3
"""Registers whose next state differs, from the equivalence checker's report of two netlists."""

import json
import sys


def main():
    path = sys.argv[1]
    try:
        report = json.load(open(path))
        verdict = report["verdict"]
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        found = diagnosis["failing_found"]
        unmatched = diagnosis["unmatched"]
        undecided = diagnosis["undecided"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"register_diff: FAIL, {path} not read: {error}")

    # Every difference must be listed and decided
    if verdict != "NOT-EQUIVALENT":
        sys.exit(f"register_diff: FAIL, verdict {verdict}: the two netlists do not differ as a change must")
    if undecided or diagnosis.get("open"):
        sys.exit(f"register_diff: FAIL, {undecided} points undecided")
    if len(failing) != found:
        sys.exit(f"register_diff: FAIL, {found} differences found and {len(failing)} listed")

    # List changed registers, then added and removed ones
    changed = set()
    for point in failing:
        name, _, pin = point["candidate"].rpartition(":")
        if pin != "data" or point["golden"] != point["candidate"]:
            sys.exit(f"register_diff: FAIL, point {point['golden']} / {point['candidate']} is not a register's data")
        changed.add(name)
    for name in sorted(changed):
        print(f"changed {name}")
    for entry in unmatched:
        kind = {"candidate": "added", "golden": "removed"}.get(entry["design"])
        if kind is None:
            sys.exit(f"register_diff: FAIL, unmatched entry not read: {entry}")
        print(f"{kind} {entry['register']}")
    print(f"register_diff: {len(changed)} changed, {len(unmatched)} without a partner", file=sys.stderr)


if __name__ == "__main__":
    main()
