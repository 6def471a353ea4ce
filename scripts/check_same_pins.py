#!/usr/bin/env python3
"""Two abstracts of one macro have the same pins: names, directions, uses and every port shape."""

import re
import sys


def read_pins(path):
    """PIN blocks of a LEF by name, each as its lines with spacing made uniform."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        pins[match.group(1)] = lines
    declared = len(re.findall(r"^\s*PIN\s+\S+", text, re.MULTILINE))
    if not pins or declared != len(pins):
        sys.exit(f"check_same_pins: FAIL, {path}: {declared} PIN lines and {len(pins)} blocks read")
    return pins


def main():
    new_path, old_path = sys.argv[1:3]
    print(f"check_same_pins: reading {new_path} and {old_path}")
    new = read_pins(new_path)
    old = read_pins(old_path)
    missing = sorted(set(old) - set(new))
    extra = sorted(set(new) - set(old))
    changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    for name in missing[:5]:
        print(f"FAIL  pin {name} of {old_path} is missing")
    for name in extra[:5]:
        print(f"FAIL  pin {name} is not in {old_path}")
    for name in changed[:5]:
        print(f"FAIL  pin {name} differs: {[line for line in new[name] if line not in old[name]][:3]}")
    if missing or extra or changed:
        print(f"check_same_pins: FAIL, {len(missing)} missing, {len(extra)} added, {len(changed)} changed")
        sys.exit(1)
    print(f"PASS  {len(new)} pins with the same directions, uses and shapes")
    print("check_same_pins: PASS")


if __name__ == "__main__":
    main()
