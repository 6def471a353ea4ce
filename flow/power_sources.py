"""Feed points of the chip's M8 straps on the macro's M7 supply pins."""

import argparse
import re

# The chip's M8 straps cross the macro every 24 um per net, VDD 6 um and VSS 18 um above its south edge
STRAP_PITCH = 24.0
STRAP_OFFSET = {"VDD": 6.0, "VSS": 18.0}


def m7_straps(path):
    """The x of each net's M7 straps, in um, from the SPECIALNETS section of a DEF."""
    straps = {net: [] for net in STRAP_OFFSET}
    net = None
    dbu = 1000.0
    height = 0.0
    with open(path) as handle:
        section = False
        for line in handle:
            if line.startswith("UNITS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                height = float(re.findall(r"-?\d+", line)[3]) / dbu
            elif line.startswith("SPECIALNETS"):
                section = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif section:
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    net = found.group(1)
                stripe = re.search(r"(?:ROUTED|NEW) M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if stripe and net in straps and stripe.group(1) == stripe.group(3):
                    straps[net].append(int(stripe.group(1)) / dbu)
    return {net: sorted(set(xs)) for net, xs in straps.items()}, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF with the power grid")
    args = parser.parse_args()

    straps, height = m7_straps(args.def_file)
    print(f"# written by flow/power_sources.py from {args.def_file}")
    for net, offset in STRAP_OFFSET.items():
        heights = [offset + STRAP_PITCH * k for k in range(int(height // STRAP_PITCH))]
        points = [f'["M7", {x:.3f}, {y:.1f}]' for y in heights for x in straps[net]]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
