#!/usr/bin/env python3
"""Pin order of zrop."""

import argparse
import json
import sys

# Edge and order of each port group, south-west corner first along each edge
WEST = [
    "scan_out", "scan_in", "scan_en",
    "quad_payload",
    "ring_rst_n", "core_rst_n", "ring_clk", "core_clk",
    "quad_cover", "quad_face", "quad_late", "quad_y", "quad_x", "quad_ready", "quad_valid",
]
EAST = [
    "l2_wdata_last", "l2_wdata", "l2_wdata_ready", "l2_wdata_valid",
    "l2_wreq_addr", "l2_wreq_ready", "l2_wreq_valid",
    "l2_rdata_last", "l2_rdata", "l2_rdata_ready", "l2_rdata_valid",
    "l2_rreq_addr", "l2_rreq_ready", "l2_rreq_valid",
    "res_y", "res_x", "res_mask", "res_ready", "res_valid",
]
NORTH = [
    "bcast_in_valid", "bcast_in_op",
    "ring_in_valid", "ring_in_write", "ring_in_bcast", "ring_in_hop", "ring_in_addr", "ring_in_data",
]

# Put side pins on M4 and end pins on M5
# M6 is left free for the crossing over the SRAM pair.
SIDE_LAYERS = ["M4"]
END_LAYER = "M5"


def bits(ports, name):
    port = ports[name]
    width = len(port["bits"])
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def edge_lines(ports, edge, groups, layers):
    lines = []
    for group in groups:
        for name in bits(ports, group):
            layer = layers[len(lines) % len(layers)]
            lines.append(f"{edge} {layer} {name}")
        lines.append(f"{edge} - gap")
    return lines[:-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ports", help="port list of the top as JSON")
    parser.add_argument("output", help="pin order file to write")
    args = parser.parse_args()

    with open(args.ports) as handle:
        ports = json.load(handle)["modules"]["zrop"]["ports"]

    # Check that every port has one place
    south = [name.replace("_in_", "_out_") for name in NORTH]
    placed = WEST + EAST + NORTH + south
    missing = sorted(set(ports) - set(placed))
    unknown = sorted(set(placed) - set(ports))
    if missing or unknown:
        print(f"pin_order: ports without a place {missing}, places without a port {unknown}")
        return 1
    for north_name, south_name in zip(NORTH, south):
        if len(ports[north_name]["bits"]) != len(ports[south_name]["bits"]):
            print(f"pin_order: {north_name} and {south_name} differ in width")
            return 1

    lines = [
        "# Pin order of zrop, written by scripts/pin_order.py from the port list",
        "# edge, layer, port bit; from the south-west corner along each edge; a gap is one empty slot",
    ]
    lines += edge_lines(ports, "west", WEST, SIDE_LAYERS)
    lines += edge_lines(ports, "east", EAST, SIDE_LAYERS)
    lines += edge_lines(ports, "north", NORTH, [END_LAYER])
    lines += edge_lines(ports, "south", south, [END_LAYER])

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    count = sum(1 for line in lines if not line.startswith("#") and not line.endswith(" gap"))
    print(f"pin_order: {count} pins written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
