#!/usr/bin/env python3
"""Reset gate ECO netlist"""

import argparse
import re
import sys

from eco_handshake import OUTPUT_PINS, drivers_of, parse, write_moved

SYNCHRONIZER = "u_reset_sync."
UNIT_PATTERN = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def read_moves(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]


def places(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    return {name.replace("\\", ""): (int(x) / units, int(y) / units) for name, _, x, y in UNIT_PATTERN.findall(text)}


def trunk(cells, loads):
    """The raw reset's nets from rst_n through buffers, up to the synchronizer."""
    nets = []
    net = "rst_n"
    while True:
        sinks = loads.get(net, [])
        if any(name.startswith(SYNCHRONIZER) for name, _, _ in sinks):
            return nets
        nets.append(net)
        buffers = [name for name, cell, pin in sinks if cell.startswith("sg13g2_buf_") and pin == "A"]
        followers = [name for name in buffers
                     if any(sink.startswith(SYNCHRONIZER) or cell.startswith("sg13g2_buf_")
                            for sink, cell, _ in loads.get(cells[name][1]["X"], []))]
        if len(followers) != 1:
            sys.exit(f"eco_reset_gate: the raw reset's net {net} has {len(followers)} buffers towards the synchronizer")
        net = cells[followers[0]][1]["X"]


def distance(point, box):
    x, y = point
    (left, bottom), (right, top) = box
    return max(left - x, 0, x - right) + max(bottom - y, 0, y - top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed top's final netlist")
    parser.add_argument("--def", dest="layout", required=True, help="the routed top's final DEF")
    parser.add_argument("--gates", required=True, help="the handshake ECO's table of gate inputs")
    parser.add_argument("--out", required=True, help="the ECO's netlist")
    parser.add_argument("--moves", required=True, help="table of the pin moves")
    args = parser.parse_args()

    text = open(args.start).read()
    cells = parse(text)
    located = places(args.layout)
    print(f"eco_reset_gate: {len(cells)} cells in {args.start}, {len(located)} placed in {args.layout}")
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, cell, pin))
    drivers = drivers_of(cells)

    # the box of each trunk net's cell pins
    nets = trunk(cells, loads)
    boxes = {}
    for net in nets:
        points = [located[name] for name, _, _ in loads[net]]
        if net in drivers:
            points.append(located[drivers[net]])
        boxes[net] = ((min(x for x, _ in points), min(y for _, y in points)),
                      (max(x for x, _ in points), max(y for _, y in points)))
        print(f"eco_reset_gate: trunk net {net}, pins from {boxes[net][0]} to {boxes[net][1]}")

    # Move each gate input that the handshake ECO moved onto the register's
    # net to the trunk net nearest the gate
    moves = []
    for row in read_moves(args.gates):
        gate, pin, register_net = row["instance"], row["pin"], row["to"]
        if cells[gate][1].get(pin) != register_net:
            sys.exit(f"eco_reset_gate: {gate}/{pin} is on {cells[gate][1].get(pin)}, not on {register_net}")
        nearest = min(nets, key=lambda net: distance(located[gate], boxes[net]))
        print(f"eco_reset_gate: {row['port']}: {gate} at {located[gate]}, "
              f"{distance(located[gate], boxes[nearest]):.1f} um from {nearest}")
        moves.append((row["port"], gate, pin, register_net, nearest))

    with open(args.moves, "w") as table:
        table.write("port\tinstance\tpin\tfrom\tto\n")
        for move in moves:
            table.write("\t".join(move) + "\n")

    write_moved(text, cells, moves, args.out, "eco_reset_gate")


if __name__ == "__main__":
    main()
