#!/usr/bin/env python3
# ECO target netlist

"""Give the resynthesized netlist the start layout's scan structure.

The patched RTL is synthesized without scan, while every flop of the start
layout is a scan flop on a stitched chain. The layout tool's netlist update
keeps what still serves and changes what the new netlist asks for, so the
target it gets must ask for the same scan flops, chains and lockup latches as
the start layout has, and for the new flops on chain places of their own.
"""

import argparse
import fnmatch
import json
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", re.S)
FLOPS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbp_2"}
SCAN_FLOPS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
# cells that pass the scan data on unchanged
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate)")


def statements(text):
    # split the module body at semicolons outside escaped names
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    parts = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return parts


def clean(net):
    net = net.strip()
    return net + " " if net.startswith("\\") and not net.endswith(" ") else net


def norm(net):
    return net.strip()


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.header = self.text[:self.text.index(";") + 1]
        self.declarations = []
        self.cells = {}
        self.order = []
        for part in statements(self.text):
            if not part:
                continue
            word = part.split(None, 1)[0]
            if word in ("input", "output", "wire", "inout"):
                self.declarations.append(part)
                continue
            if word == "assign":
                raise SystemExit("eco_target: assign statements are not handled: " + part[:80])
            match = STATEMENT.match(part)
            if not match:
                raise SystemExit("eco_target: can't read statement: " + part[:120])
            master, name, pins = match.groups()
            self.cells[name] = (master, {pin: net for pin, net in PIN.findall(pins)})
            self.order.append(name)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = norm(net)
                if pin in ("Q", "X", "Y", "L_HI", "L_LO", "GCLK") or pin.startswith("scan_out"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def stripped(name):
    # register names without the synthesis suffix, which follows the enable
    return re.sub(r"\$_\w+_\s*$", "", name.strip())


def bit_nets(net):
    # the bits of a concatenation, most significant first
    net = net.strip()
    if net.startswith("{"):
        return [norm(item) for item in net[1:-1].split(",")]
    return [norm(net)]


def main():
    parser = argparse.ArgumentParser(description="Write the ECO's target netlist with the start layout's scan.")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL, without scan")
    parser.add_argument("--groups", required=True, help="new registers and the registers whose chain places they join")
    parser.add_argument("--out", required=True, help="target netlist")
    parser.add_argument("--record", required=True, help="JSON record of new flops, references and chain places")
    parser.add_argument("--flops", required=True, help="table of each new flop and its reference, for the layout")
    parser.add_argument("--clock-tree", action="store_true",
                        help="carry the start's clock tree by name, every start register on its own leaf")
    args = parser.parse_args()

    print("eco_target: reading", args.start)
    start = Netlist(args.start)
    print("eco_target: reading", args.synth)
    synth = Netlist(args.synth)

    start_flops = {stripped(n): n for n, (m, _) in start.cells.items() if m in SCAN_FLOPS}
    synth_flops = {stripped(n): n for n, (m, _) in synth.cells.items() if m in FLOPS}
    missing = sorted(set(start_flops) - set(synth_flops))
    if missing:
        raise SystemExit("eco_target: %d start registers missing from the new netlist, first %s" % (len(missing), missing[0]))
    new = sorted(set(synth_flops) - set(start_flops))
    print("eco_target: %d registers kept, %d new" % (len(start_flops), len(new)), flush=True)

    # Trace each scan sink of the start layout back to its source through
    # buffers and delay cells.
    def source(net):
        seen = 0
        inverted = False
        while True:
            driver = start.drivers.get(norm(net))
            if driver is None:
                return ("port", norm(net))
            cell, pin = driver
            master, pins = start.cells[cell]
            if PASS_CELLS.match(master) or master.startswith("sg13g2_inv_"):
                inverted ^= master.startswith("sg13g2_inv_")
                net = pins["A"]
                seen += 1
                if seen > 50:
                    raise SystemExit("eco_target: scan path too deep at " + cell)
                continue
            if inverted:
                raise SystemExit("eco_target: scan path inverted at " + cell)
            if master in SCAN_FLOPS:
                return ("flop", stripped(cell))
            if master == "sg13g2_dllrq_1":
                return ("latch", cell)
            if master == "sme_part":
                return ("part", norm(net))
            raise SystemExit("eco_target: scan source %s is a %s" % (cell, master))

    sinks = []
    for name, (master, pins) in start.cells.items():
        if master in SCAN_FLOPS:
            sinks.append((("flop", stripped(name)), source(pins["SCD"])))
        elif master == "sg13g2_dllrq_1":
            sinks.append((("latch", name), source(pins["D"])))
        elif master == "sme_part":
            for bit, net in enumerate(reversed(bit_nets(pins["scan_in"]))):
                sinks.append((("partin", "%s/%d" % (name, bit)), source(net)))
    for net in start.loads:
        pass
    for match in re.finditer(r"output\s+(\[\d+:\d+\]\s*)?scan_out", start.header + "".join(start.declarations)):
        pass
    scan_outs = sorted((n for n in start.drivers if n.startswith("scan_out[")), key=lambda n: int(n[9:-1]))
    for port in scan_outs:
        cell, pin = start.drivers[port]
        sinks.append((("port", port), source(start.cells[cell][1]["A"]) if PASS_CELLS.match(start.cells[cell][0]) else source(port)))
    print("eco_target: %d scan sinks traced" % len(sinks))

    # Place each new flop in a chain right after a register of its group,
    # the references taken in turn so the new sinks spread. A reference
    # whose follower takes its output through hold buffers is passed over,
    # because the buffers would be left without a load.
    def direct_follower(register):
        net = norm(start.cells[start_flops[register]][1]["Q"])
        return any((pin == "SCD" and start.cells[cell][0] in SCAN_FLOPS)
                   or (pin == "D" and start.cells[cell][0] == "sg13g2_dllrq_1")
                   for cell, pin in start.loads.get(net, []))
    groups = []
    for line in open(args.groups):
        line = line.split("#", 1)[0].strip()
        if line:
            pattern, reference = line.split()[:2]
            groups.append((pattern, reference))
    references = {}
    used = {}
    for register in new:
        for pattern, reference in groups:
            if fnmatch.fnmatchcase(register, pattern):
                candidates = sorted(r for r in start_flops if fnmatch.fnmatchcase(r, reference)
                                    and direct_follower(r))
                if not candidates:
                    raise SystemExit("eco_target: no start register matches " + reference)
                turn = used.get(reference, 0)
                used[reference] = turn + 1
                references[register] = candidates[turn % len(candidates)]
                break
        else:
            raise SystemExit("eco_target: no group for new register " + register)

    followers = {}
    for register in new:
        followers.setdefault(references[register], []).append(register)
    by_source = {src: sink for sink, src in sinks}
    for reference, run in followers.items():
        after = by_source.get(("flop", reference))
        previous = ("flop", reference)
        for register in run:
            sinks.append((("flop", register), previous))
            previous = ("flop", register)
        if after is not None:
            sinks.remove((after, ("flop", reference)))
            sinks.append((after, previous))

    # Name each source in the target netlist
    def synth_q(register):
        cell = synth_flops[register]
        return synth.cells[cell][1]["Q"]

    part_out = {}
    for name, (master, pins) in start.cells.items():
        if master == "sme_part":
            part_out[name] = bit_nets(pins["scan_out"])

    def target_net(src):
        kind, item = src
        if kind == "flop":
            return clean(synth_q(item))
        if kind == "latch":
            return clean(start.cells[item][1]["Q"])
        if kind in ("part", "port"):
            return clean(item)
        raise SystemExit("eco_target: unknown source " + repr(src))

    scan_data = {}
    latch_data = {}
    part_in = {}
    port_data = {}
    for sink, src in sinks:
        kind, item = sink
        if kind == "flop":
            scan_data[item] = target_net(src)
        elif kind == "latch":
            latch_data[item] = target_net(src)
        elif kind == "partin":
            cell, bit = item.split("/")
            part_in.setdefault(cell, {})[int(bit)] = target_net(src)
        else:
            port_data[item] = target_net(src)

    # With --clock-tree the target carries the start's clock tree: every
    # buffer and inverter from clk through the clock gates to the registers
    # and macros, by name, so that the netlist update sees the tree of the
    # start and keeps it, and every start register, gate, latch and macro
    # keeps its leaf. Without it the target's clocks are ideal.
    clock_nets = {"clk"}
    clock_cells = []
    synth_clocks = set()
    if args.clock_tree:
        frontier = ["clk"]
        while frontier:
            net = frontier.pop()
            for cell, pin in start.loads.get(net, []):
                master, pins = start.cells[cell]
                if (PASS_CELLS.match(master) or master.startswith("sg13g2_inv_")) and pin == "A":
                    output = norm(pins.get("X", pins.get("Y")))
                    clock_cells.append(cell)
                elif master == "sg13g2_slgcp_1" and pin == "CLK":
                    output = norm(pins["GCLK"])
                else:
                    continue
                if output not in clock_nets:
                    clock_nets.add(output)
                    frontier.append(output)
        synth_clocks = {"clk"} | {norm(pins["GCLK"]) for m, pins in synth.cells.values() if m == "sg13g2_slgcp_1"}
        print("eco_target: the start's clock tree has %d cells on %d nets" % (len(clock_cells), len(clock_nets)))

    def start_cell(name):
        if name in start.cells:
            return name
        register = stripped(name)
        return start_flops.get(register)

    def start_clock(name, pin, net):
        # the start's net at a clock pin of the synthesis, or the synthesis's net
        if norm(net) not in synth_clocks:
            return net
        cell = start_cell(name)
        if cell is None:
            return net
        found = start.cells[cell][1].get(pin)
        if found is None or norm(found) not in clock_nets:
            raise SystemExit("eco_target: %s/%s is clocked in the synthesis but not in the start" % (name, pin))
        return clean(found)

    # Write the target
    lines = [synth.header]
    wires = set()
    for part in synth.declarations:
        lines.append("  %s%s;" % (part, " " if part.split()[-1].startswith("\\") else ""))
    for name, (master, pins) in start.cells.items():
        if master == "sg13g2_dllrq_1":
            wires.add(clean(pins["Q"]))
            wires.add(clean(pins["RESET_B"]))
    for cell, bits in part_out.items():
        wires.update(clean(n) for n in bits)
    wires.update(clean(n) for n in clock_nets if n != "clk")
    declared = {norm(p.split(None, 1)[1]) for p in synth.declarations if p.startswith("wire")}
    for wire in sorted(wires):
        if norm(wire) not in declared:
            lines.append("  wire %s;" % wire)

    def instance(master, name, pins):
        body = ",\n".join("    .%s(%s)" % (pin, net) for pin, net in pins.items())
        return "  %s %s (\n%s\n  );" % (master, name.strip() + (" " if name.startswith("\\") else ""), body)

    for name in clock_cells:
        master, pins = start.cells[name]
        lines.append(instance(master, name, {pin: clean(net) for pin, net in pins.items()}))
    for name in synth.order:
        master, pins = synth.cells[name]
        pins = {pin: (start_clock(name, pin, net) if not net.strip().startswith("{") else net)
                for pin, net in pins.items()}
        if master in FLOPS:
            register = stripped(name)
            if register in start_flops:
                master = start.cells[start_flops[register]][0]
            else:
                master = FLOPS[master]
            pins["SCD"] = scan_data[register]
            pins["SCE"] = "scan_en"
        elif master == "sme_part":
            width = len(bit_nets(pins["scan_in"]))
            pins["scan_in"] = "{ " + ", ".join(part_in[name][bit] for bit in reversed(range(width))) + " }"
            pins["scan_out"] = "{ " + ", ".join(part_out[name]) + " }"
        lines.append(instance(master, name, pins))
    for name, (master, pins) in start.cells.items():
        if master == "sg13g2_dllrq_1":
            gate = clean(pins["GATE_N"]) if args.clock_tree else "clk"
            lines.append(instance(master, name, {"D": latch_data[name], "GATE_N": gate,
                                                 "RESET_B": clean(pins["RESET_B"]), "Q": clean(pins["Q"])}))
            tie = start.drivers[norm(pins["RESET_B"])][0]
            lines.append(instance("sg13g2_tiehi", tie, {"L_HI": clean(pins["RESET_B"])}))
    for port, net in sorted(port_data.items()):
        index = port[9:-1]
        lines.append(instance("sg13g2_buf_1", "eco_scan_out_%s" % index, {"A": net, "X": port}))
    lines.append("endmodule")
    open(args.out, "w").write("\n".join(lines) + "\n")

    record = {"new_registers": {r: {"cell": synth_flops[r], "reference": references[r]} for r in new},
              "references": {ref: run for ref, run in sorted(followers.items())}}
    json.dump(record, open(args.record, "w"), indent=1, sort_keys=True)
    with open(args.flops, "w") as table:
        for register in new:
            table.write("%s\t%s\n" % (synth_flops[register].strip().lstrip("\\"),
                                        start_flops[references[register]].strip().lstrip("\\")))
    print("eco_target: %d new flops joined after %d registers, target %s" % (len(new), len(followers), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
