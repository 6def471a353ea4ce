#!/usr/bin/env python3
"""Copy of a flat netlist with some instances renamed."""

import argparse
import re
import sys


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("names", help="file of lines 'instance new_name'")
    parser.add_argument("output", help="netlist to write")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Read the pairs
    pairs = []
    with open(args.names) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                print(f"rename_instances: {args.names}:{number}: expected 'instance new_name'")
                return 1
            pairs.append(fields)
    if not pairs:
        print(f"rename_instances: {args.names} names no instance")
        return 1

    # Rename each instance at its one declaration
    for old, new in pairs:
        if re.search(r"^\s*\S+\s+" + re.escape(verilog_name(new).strip()) + r"\s*\(", text, flags=re.M):
            print(f"rename_instances: {new} is already an instance of the netlist")
            return 1
        pattern = r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)" + re.escape(verilog_name(old).strip()) + r"(\s*\()"
        text, count = re.subn(pattern, lambda match: match.group(1) + verilog_name(new) + match.group(2), text, flags=re.M)
        if count != 1:
            print(f"rename_instances: {old} is declared {count} times, not once")
            return 1
        print(f"rename_instances: {old} renamed {new}")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
