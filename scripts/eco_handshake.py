#!/usr/bin/env python3
"""Handshake ECO netlist"""

import argparse
import re
import sys

PORTS = {
    "s_left_tready": "u_input_left.ready_q",
    "s_right_tready": "u_input_right.ready_q",
    "m_depth_tvalid": "u_output.m_tvalid",
}
RESET_REGISTER = "u_reset_sync.stage2"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse(text):
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, pins = match.groups()
        cells[plain(name)] = (cell, {pin: plain(net) for pin, net in CONNECTION.findall(pins)})
    return cells


def drivers_of(cells):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return drivers


def chain_root(net, cells, drivers, kinds):
    """Follow single-input cells of the given kinds back from a net."""
    path = []
    while net in drivers:
        name = drivers[net]
        cell, pins = cells[name]
        if not any(cell.startswith(kind) for kind in kinds):
            return net, name, path
        path.append(name)
        net = pins["A"]
    return net, None, path


def find_moves(cells):
    drivers = drivers_of(cells)
    moves = []
    for port, register in PORTS.items():
        net, gate, through = chain_root(port, cells, drivers, ("sg13g2_buf_", "sg13g2_inv_"))
        if gate is None or not cells[gate][0].startswith("sg13g2_and2_"):
            sys.exit(f"eco_handshake: {port} is driven through {through} by {gate}, not by an AND gate")
        pins = cells[gate][1]
        reset_pins = []
        for pin in ("A", "B"):
            root, root_cell, _ = chain_root(pins[pin], cells, drivers, ("sg13g2_buf_",))
            root_inputs = cells[root_cell][1].values() if root_cell else []
            if RESET_REGISTER in root_inputs:
                reset_pins.append(pin)
        if len(reset_pins) != 1:
            sys.exit(f"eco_handshake: {gate} has {len(reset_pins)} inputs on the reset tree")
        reset_pin = reset_pins[0]
        other_pin = "B" if reset_pin == "A" else "A"
        root, root_cell, _ = chain_root(pins[other_pin], cells, drivers, ("sg13g2_buf_", "sg13g2_inv_"))
        if root != register:
            sys.exit(f"eco_handshake: {gate}.{other_pin} comes from {root}, not from {register}")
        moves.append((port, gate, reset_pin, pins[reset_pin], pins[other_pin]))
    return moves


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def rewrite(text, moves):
    for port, gate, pin, old, new in moves:
        pattern = re.compile(r"(\s" + re.escape(escaped(gate).rstrip()) + r"\s*\()(.*?)(\)\s*;)", re.S)
        matches = pattern.findall(text)
        if len(matches) != 1:
            sys.exit(f"eco_handshake: {len(matches)} statements of {gate}")
        connection = "." + pin + "(" + escaped(old).rstrip() + ")"
        replacement = "." + pin + "(" + escaped(new).rstrip() + ")"

        def move(match):
            if match.group(2).count(connection) != 1:
                sys.exit(f"eco_handshake: {gate} has no {connection}")
            return match.group(1) + match.group(2).replace(connection, replacement) + match.group(3)

        text = pattern.sub(move, text)
    return text


def write_moved(text, cells, moves, path, tool):
    """Write the netlist with the moves, and check them by parsing it again."""
    written = rewrite(text, moves)
    after = parse(written)
    changed = [name for name in cells if cells[name] != after.get(name)]
    if sorted(changed) != sorted({move[1] for move in moves}) or len(after) != len(cells):
        sys.exit(f"{tool}: the written netlist changes {changed}")
    with open(path, "w") as out:
        out.write(written)
    print(f"{tool}: {len(moves)} pins moved, {len(after)} cells kept, {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed top's final netlist")
    parser.add_argument("--out", required=True, help="the ECO's netlist")
    parser.add_argument("--moves", required=True, help="table of the pin moves")
    args = parser.parse_args()

    text = open(args.start).read()
    cells = parse(text)
    print(f"eco_handshake: {len(cells)} cells in {args.start}")
    moves = find_moves(cells)

    # Count the reset tree's drivers that the moves leave without a load
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net] = loads.get(net, 0) + 1
    drivers = drivers_of(cells)
    with open(args.moves, "w") as table:
        table.write("port\tinstance\tpin\tfrom\tto\tunloaded_driver\n")
        for port, gate, pin, old, new in moves:
            unloaded = drivers.get(old, "") if loads.get(old, 0) == 1 else "-"
            print(f"eco_handshake: {port}: {gate}/{pin} from {old} to {new}"
                  + (f", leaving {unloaded} without a load" if unloaded != "-" else ""))
            table.write(f"{port}\t{gate}\t{pin}\t{old}\t{new}\t{unloaded}\n")

    write_moved(text, cells, moves, args.out, "eco_handshake")


if __name__ == "__main__":
    main()
