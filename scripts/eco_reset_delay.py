#!/usr/bin/env python3
"""Reset delay ECO netlist"""

import argparse
import re
import sys

from eco_handshake import OUTPUT_PINS, escaped, parse, rewrite

SYNCHRONIZER = "u_reset_sync."
CHAIN = re.compile(r"^g_reset_delay\[(\d+)\]\.u_cell$")


def chain_of(path):
    """The delay cells of the patched RTL's synthesis, input first."""
    cells = parse(open(path).read())
    found = sorted((int(match.group(1)), name, cells[name]) for name in cells if (match := CHAIN.match(name)))
    if not found or [index for index, _, _ in found] != list(range(len(found))):
        sys.exit(f"eco_reset_delay: {path} has delay cells {[index for index, _, _ in found]}")
    for (_, name, (_, pins)), (_, following, (_, next_pins)) in zip(found, found[1:]):
        if pins["X"] != next_pins["A"]:
            sys.exit(f"eco_reset_delay: {name} does not drive {following} in {path}")
    masters = {cell for _, _, (cell, _) in found}
    if len(masters) != 1:
        sys.exit(f"eco_reset_delay: the delay cells have masters {sorted(masters)}")
    return [(name, cell) for _, name, (cell, _) in found]


def load_table(cells):
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, cell, pin))
    return loads


def ends(net, loads, cells):
    """The pins that a net reaches through buffers."""
    found = []
    for name, cell, pin in loads.get(net, []):
        if cell.startswith("sg13g2_buf_") and pin == "A":
            found += ends(cells[name][1]["X"], loads, cells)
        else:
            found.append((name, cell, pin))
    return found


def synchronizer_pins(loads, cells):
    """The raw reset's pins that stand for the synchronizer's input: its
    flops' clears and the buffers that serve them alone. The test-mode
    bypass keeps the raw reset."""
    moved = []
    nets = ["rst_n"]
    while nets:
        net = nets.pop(0)
        for name, cell, pin in loads.get(net, []):
            if name.startswith(SYNCHRONIZER):
                moved.append((name, pin, net))
            elif cell.startswith("sg13g2_buf_") and pin == "A":
                reached = ends(cells[name][1]["X"], loads, cells)
                inside = [end for end in reached if end[0].startswith(SYNCHRONIZER)]
                if inside and len(inside) == len(reached):
                    moved.append((name, pin, net))
                elif inside:
                    nets.append(cells[name][1]["X"])
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed top's final netlist")
    parser.add_argument("--synth", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--out", required=True, help="the ECO's netlist")
    parser.add_argument("--cells", required=True, help="table of the new cells")
    parser.add_argument("--moves", required=True, help="table of the pin moves")
    args = parser.parse_args()

    text = open(args.start).read()
    cells = parse(text)
    print(f"eco_reset_delay: {len(cells)} cells in {args.start}")
    chain = chain_of(args.synth)
    print(f"eco_reset_delay: {len(chain)} delay cells ({chain[0][1]}) in {args.synth}")
    if any(name in cells for name, _ in chain):
        sys.exit("eco_reset_delay: the start already has delay cells")

    # find the synchronizer's side of the raw reset
    loads = load_table(cells)
    moved = synchronizer_pins(loads, cells)
    nets = sorted({net for _, _, net in moved})
    if len(nets) != 1:
        sys.exit(f"eco_reset_delay: the synchronizer's pins {moved} are not on one raw reset net")
    source = nets[0]
    for name, pin, net in moved:
        print(f"eco_reset_delay: {name}/{pin} moves from {net} to the end of the delay")

    # name the chain's nets and write the tables
    chain_nets = [source] + [f"reset_delay_{index + 1}" for index in range(len(chain))]
    if any(net in loads for net in chain_nets[1:]):
        sys.exit("eco_reset_delay: a delay net name is taken")
    with open(args.cells, "w") as table:
        table.write("instance\tmaster\tA\tX\n")
        for (name, master), net_in, net_out in zip(chain, chain_nets, chain_nets[1:]):
            table.write(f"{name}\t{master}\t{net_in}\t{net_out}\n")
    with open(args.moves, "w") as table:
        table.write("instance\tpin\tfrom\tto\n")
        for name, pin, net in moved:
            table.write(f"{name}\t{pin}\t{net}\t{chain_nets[-1]}\n")

    # Write the netlist with the chain ahead of the moved pins, and check it
    # by parsing it again
    written = rewrite(text, [("-", name, pin, net, chain_nets[-1]) for name, pin, net in moved])
    declarations = "".join(f" wire {net};\n" for net in chain_nets[1:])
    statements = "".join(f" {master} {escaped(name)}(.A({escaped(net_in).rstrip()}),\n    .X({net_out}));\n"
                         for (name, master), net_in, net_out in zip(chain, chain_nets, chain_nets[1:]))
    first_wire = written.index(" wire ")
    written = written[:first_wire] + declarations + written[first_wire:]
    end = written.rindex("endmodule")
    written = written[:end] + statements + written[end:]
    after = parse(written)
    changed = sorted(name for name in cells if cells[name] != after.get(name))
    added = sorted(set(after) - set(cells))
    if changed != sorted({name for name, _, _ in moved}) or added != sorted(name for name, _ in chain):
        sys.exit(f"eco_reset_delay: the written netlist changes {changed} and adds {added}")
    with open(args.out, "w") as out:
        out.write(written)
    print(f"eco_reset_delay: {len(chain)} cells added, {len(moved)} pins moved, {len(after)} cells, {args.out}")


if __name__ == "__main__":
    main()
