#!/usr/bin/env python3
"""Copy of a routed zrop netlist in which the ring side's memory test request takes no ring reset."""

import argparse
import re
import sys
from collections import deque

REQUEST = "u_bist_ring.request"
RING_RESET = "u_ring_reset_sync.sync_n"
PREFIX = "fault_kept"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DH|DL|ICG)\w*_ASAP7_")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*([^(),{}\s]+)\s*\)")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
CONE_DEPTH = 12


def read_cells(lines):
    """Cells of the netlist: {name: (type, {pin: net}, first line, last line)}."""
    cells = {}
    index = 0
    while index < len(lines):
        found = INSTANCE.match(lines[index])
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            index += 1
            continue
        first = index
        text = lines[index]
        while not text.rstrip().endswith(");") and index + 1 < len(lines):
            index += 1
            text += lines[index]
        cells[found.group(2).lstrip("\\")] = (found.group(1), dict(PIN.findall(text)), first, index)
        index += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()
    cells = read_cells(lines)
    print(f"scan_reset_request_kept: {len(cells)} cells read from {args.netlist}")

    # Find the request flop and the ring reset synchronizer's output flop by name
    request = [name for name in cells if name.startswith(REQUEST)]
    reset = [name for name in cells if name.startswith(RING_RESET)]
    if len(request) != 1 or len(reset) != 1:
        print(f"scan_reset_request_kept: FAIL, {len(request)} cells named {REQUEST} and {len(reset)} named {RING_RESET}")
        return 1
    request_d = cells[request[0]][1].get("D")
    reset_net = cells[reset[0]][1].get("QN")
    print(f"scan_reset_request_kept: {request[0]} D on {request_d}; ring reset on {reset_net} ({reset[0]} QN)")

    # Follow the reset through buffers and inverters: net -> its value while the reset is asserted
    drivers = {}
    loads = {}
    for name, (cell, pins, _, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    asserted = {reset_net: 1}
    queue = deque([reset_net])
    while queue:
        net = queue.popleft()
        for name in loads.get(net, []):
            cell, pins, _, _ = cells[name]
            if PASS_THROUGH.match(cell) and pins.get("A") == net and "Y" in pins and pins["Y"] not in asserted:
                asserted[pins["Y"]] = asserted[net] ^ cell.startswith("INV")
                queue.append(pins["Y"])
    print(f"scan_reset_request_kept: the ring reset reaches {len(asserted)} nets through buffers and inverters")

    # Walk the combinational cone of D back to flops, ports and the reset nets
    cone = set()
    frontier = [(request_d, 0)]
    while frontier:
        net, depth = frontier.pop()
        driver = drivers.get(net)
        if driver is None or driver in cone or depth >= CONE_DEPTH or net in asserted:
            continue
        cell, pins, _, _ = cells[driver]
        if SEQUENTIAL.match(cell):
            continue
        cone.add(driver)
        frontier += [(input_net, depth + 1) for pin, input_net in pins.items() if pin not in OUTPUTS]

    # Mark the cone cells that see the reset, directly or through another marked cell
    marked = {name for name in cone if any(net in asserted for pin, net in cells[name][1].items() if pin not in OUTPUTS)}
    grown = True
    while grown:
        grown = False
        for name in cone - marked:
            if any(drivers.get(net) in marked for pin, net in cells[name][1].items() if pin not in OUTPUTS):
                marked.add(name)
                grown = True
    if not marked or drivers.get(request_d) not in marked:
        print(f"scan_reset_request_kept: FAIL, the ring reset reaches none of the {len(cone)} cells in the cone of "
              f"{request_d}")
        return 1

    # Copy the marked cells with the reset inputs at their idle value, and feed D from the copies
    # Copies leave the shared cells as they are, so that no other register loses its reset.
    renamed = {cells[name][1]["Y"]: f"{PREFIX}{cells[name][1]['Y']}" for name in marked}
    copies = []
    for name in sorted(marked):
        cell, pins, _, _ = cells[name]
        connections = []
        for pin, net in pins.items():
            if pin not in OUTPUTS and net in asserted:
                idle = f"1'b{1 - asserted[net]}"
                print(f"scan_reset_request_kept: copy of {name} ({cell}) pin {pin}: {net} tied to {idle}")
                connections.append(f".{pin}({idle})")
            else:
                connections.append(f".{pin}({renamed.get(net, net)})")
        copies.append(f" {cell} {PREFIX}{name} ({', '.join(connections)});\n")
    _, _, first, last = cells[request[0]]
    for index in range(first, last + 1):
        lines[index] = re.sub(r"\.D\(\s*" + re.escape(request_d) + r"\s*\)", f".D({renamed[request_d]})", lines[index])
    declarations = [f" wire {net};\n" for net in sorted(renamed.values())]
    first_wire = next(index for index, line in enumerate(lines) if line.lstrip().startswith("wire "))
    end = max(index for index, line in enumerate(lines) if line.startswith("endmodule"))
    lines = lines[:first_wire] + declarations + lines[first_wire:end] + copies + lines[end:]
    print(f"scan_reset_request_kept: {len(copies)} of the {len(cone)} cone cells copied, "
          f"{request[0]} D now on {renamed[request_d]}")

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"scan_reset_request_kept: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
