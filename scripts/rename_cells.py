#!/usr/bin/env python3
"""Copy a flat netlist with some instances renamed, each given as 'old new' on a line of a list."""

import re
import sys


def main():
    netlist, names, output = sys.argv[1:4]
    renames = {}
    for number, line in enumerate(open(names), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"rename_cells: FAIL, {names}:{number}: line not read: {line.strip()}")
        renames[words[0]] = words[1]
    text = open(netlist).read()
    for old, new in renames.items():
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(old) + r"(\s*\()", re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f"rename_cells: FAIL, instance {old} found {count} times in {netlist}")
        print(f"rename_cells: {old} is {new}")
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
