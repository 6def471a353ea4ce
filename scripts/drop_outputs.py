#!/usr/bin/env python3
"""Copy of a flat netlist without some output ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("ports", nargs="+", help="output ports to take off")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Take the ports off the header
    start = text.index("(", text.index("module ")) + 1
    end = text.index(");", start)
    header = [name.strip() for name in text[start:end].split(",")]
    for port in args.ports:
        if port not in header:
            print(f"drop_outputs: {port} is not in the port list")
            return 1
    kept = [name for name in header if name not in args.ports]
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # Keep their nets as wires
    for port in args.ports:
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]+\]\s+)?){re.escape(port)};", r"\1wire\2" + port + ";", text, flags=re.M)
        if count != 1:
            print(f"drop_outputs: no output declaration of {port}")
            return 1
        print(f"drop_outputs: {port} taken off")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
