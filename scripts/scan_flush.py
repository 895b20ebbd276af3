#!/usr/bin/env python3
# Scan chain flush of the routed netlists

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
]
PARTITIONS = ["u_part_sw", "u_part_nw", "u_part_se", "u_part_ne"]
PARTITION_CHAINS = 2
MARGIN = 512
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600


def results(level):
    return ROOT / "build" / level / "results" / "ihp-sg13g2" / level / "base"


def say(text):
    print(text, flush=True)


# Liberty reader

def liberty_groups(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attrs"][token] = " ".join(item.strip('"') for item in tokens[position + 2:end])
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif following == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            position += 1
    library = root["groups"][0]
    return {group["args"][0]: group for group in library["groups"] if group["type"] == "cell"}


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return text


class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.statetable = any(child["type"] == "statetable" for child in group["groups"])
        for child in group["groups"]:
            if child["type"] == "pin":
                direction = child["attrs"].get("direction")
                for pin in child["args"]:
                    if direction == "input":
                        self.inputs.append(pin)
                    elif direction == "output":
                        attrs = child["attrs"]
                        self.outputs[pin] = attrs.get("function", attrs.get("state_function"))
            elif child["type"] in ("ff", "latch"):
                self.state = (child["type"], child["args"], child["attrs"])

    def is_buffer(self):
        if self.state or self.statetable or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values())) or ""
        pin = self.inputs[0]
        if re.fullmatch(rf"\(?{pin}\)?", function):
            return 0
        if re.fullmatch(rf"!\(?{pin}\)?", function):
            return 1
        return None

    def scan_input(self):
        if self.state and self.state[0] == "ff" and "SCD" in self.state[2].get("next_state", ""):
            return "SCD"
        return None

    def latch_input(self):
        if self.state and self.state[0] == "latch":
            return re.sub(r"\W", "", self.state[2].get("data_in", ""))
        return None

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(self.inputs + list(self.outputs))});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        if self.statetable:
            lines += self.clock_gate()
        elif self.state:
            lines += self.storage()
        for pin, function in self.outputs.items():
            if function is None:
                raise ValueError(f"{self.name}/{pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def storage(self):
        kind, (state, inverse), attrs = self.state
        lines = [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clear = expression(attrs["clear"]) if "clear" in attrs else "1'b0"
        preset = expression(attrs["preset"]) if "preset" in attrs else "1'b0"
        lines += [f"  wire clear = {clear};", f"  wire preset = {preset};"]
        if kind == "ff":
            lines += [
                f"  always @(posedge ({expression(attrs['clocked_on'])}) or posedge clear or posedge preset)",
                f"    if (clear) {state} <= 1'b0;",
                f"    else if (preset) {state} <= 1'b1;",
                f"    else {state} <= {expression(attrs['next_state'])};",
            ]
        else:
            lines += [
                "  always_latch",
                f"    if (clear) {state} = 1'b0;",
                f"    else if (preset) {state} = 1'b1;",
                f"    else if ({expression(attrs['enable'])}) {state} = {expression(attrs['data_in'])};",
            ]
        return lines

    def clock_gate(self):
        # The Liberty gives the clock gate's latch as a state table, so it is
        # written out here: open while CLK is low, enabled by GATE or SCE.
        if self.name != "sg13g2_slgcp_1":
            raise ValueError(f"{self.name} has a state table with no model")
        return [
            "  reg int_GATE;",
            "  always_latch",
            "    if (!CLK) int_GATE = GATE | SCE;",
        ]


def write_models(cells, used, path):
    with open(path, "w") as out:
        out.write("// Cell models from the Liberty functions\n\n")
        for name in sorted(used):
            if name not in cells:
                raise ValueError(f"{name} is not in {CELL_LIB.name}")
            out.write(cells[name].verilog() + "\n")


# Netlist reader

class Module:
    def __init__(self, name, ports, instances):
        self.name = name
        self.ports = ports
        self.instances = instances
        self.loads = {}
        for instance, (cell, pins) in instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((instance, pin))


def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") else text.replace(" ", "")


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = body.split(";")
        name = statements[0].split("(")[0].strip()
        ports = {}
        instances = {}
        for statement in statements[1:]:
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", words[1])
                high, low = (int(match.group(1)), int(match.group(2))) if match.group(1) else (None, None)
                ports[match.group(3)] = (words[0], high, low)
            elif words[0] in ("wire", "assign", "supply0", "supply1"):
                if words[0] == "assign":
                    raise ValueError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            else:
                match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not match:
                    raise ValueError(f"{path}: unparsed statement: {statement.strip()[:80]}")
                pins = {}
                for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s*|[^()])*)\)", match.group(3)):
                    connection = connection.strip()
                    if not connection:
                        continue
                    if connection.startswith("{"):
                        parts = [net_name(part) for part in connection.strip("{}").split(",")]
                        for bit, part in enumerate(reversed(parts)):
                            pins[f"{pin}[{bit}]"] = part
                    else:
                        pins[pin] = net_name(connection)
                instances[match.group(2)] = (match.group(1), pins)
        modules[name] = Module(name, ports, instances)
    return modules


# Chain trace

def next_elements(module, cells, blocks, start):
    """Scan elements that a net reaches through buffers and inverters."""
    found = []
    seen = {start}
    queue = [(start, 0)]
    while queue:
        net, inversion = queue.pop()
        if re.fullmatch(r"scan_out\[\d+\]", net) and module.ports.get("scan_out", ("",))[0] == "output":
            found.append(("port", net, None, inversion))
        for instance, pin in module.loads.get(net, []):
            cell_name, pins = module.instances[instance]
            if cell_name in blocks:
                if pin.startswith("scan_in"):
                    found.append(("block", instance, pin, inversion))
                continue
            cell = cells.get(cell_name)
            if cell is None:
                continue
            buffer = cell.is_buffer()
            if buffer is not None:
                output = pins.get(next(iter(cell.outputs)))
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, inversion ^ buffer))
            elif pin == cell.scan_input():
                found.append(("flop", instance, pin, inversion))
            elif pin == cell.latch_input():
                found.append(("latch", instance, pin, inversion))
    return found


def trace(module, cells, chain, blocks, block_chains):
    """Follow scan_in[chain] to a scan output; returns a dict for the chain."""
    record = {"chain": chain, "flops": 0, "latches": 0, "length": 0, "inversion": 0, "crossings": [], "end": None,
              "fault": None}
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        found = next_elements(module, cells, blocks, net)
        if len(found) != 1:
            where = f"after {record['flops']} flops, net {net}"
            record["fault"] = f"chain broken {where}" if not found else \
                f"chain forks {where} into {', '.join(item[1] for item in found[:3])}"
            return record
        kind, name, pin, inversion = found[0]
        record["inversion"] ^= inversion
        if kind == "port":
            record["end"] = int(re.search(r"\d+", name).group())
            return record
        if name in visited:
            record["fault"] = f"chain loops at {name}"
            return record
        visited.add(name)
        cell_name, pins = module.instances[name]
        if kind == "flop":
            record["flops"] += 1
            record["length"] += 1
            output, inverse = "Q", 0
            if "Q" not in pins:
                output, inverse = "Q_N", 1
            record["inversion"] ^= inverse
            net = pins.get(output)
        elif kind == "latch":
            record["latches"] += 1
            net = pins.get("Q")
        else:
            inner_chain = int(re.search(r"\d+", pin).group())
            inner = block_chains[cell_name][inner_chain]
            if inner["fault"]:
                record["fault"] = f"{name} chain {inner_chain}: {inner['fault']}"
                return record
            record["length"] += inner["length"]
            record["inversion"] ^= inner["inversion"]
            record["crossings"].append([name, inner_chain, inner["length"]])
            net = pins.get(f"scan_out[{inner['end']}]")
        if net is None:
            record["fault"] = f"{name} has no scan output connection"
            return record


def scan_flops(modules, cells, name):
    count = 0
    for cell, _ in modules[name].instances.values():
        if cell in modules:
            count += scan_flops(modules, cells, cell)
        elif cell in cells and cells[cell].scan_input():
            count += 1
    return count


def chain_count(module):
    direction, high, low = module.ports.get("scan_in", (None, None, None))
    if direction != "input":
        raise ValueError(f"{module.name} has no scan_in port")
    return 1 if high is None else abs(high - low) + 1


# Simulation

def pattern(chains, cycles, seed):
    """A pseudo-random bit stream for each chain, its own seed each."""
    generator = random.Random(seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    # start with a walking one and a walking zero so that both values are shifted early
    for stream in streams:
        for cycle in range(min(64, cycles)):
            stream[cycle] = int(cycle % 16 == 3) if cycle < 32 else int(cycle % 16 != 3)
    return streams


def seen_length(sent, received, shortest_window):
    cycles = len(sent)
    for delay in range(0, cycles - shortest_window + 1):
        if all(received[cycle] == sent[cycle - delay] for cycle in range(delay, cycles)):
            return delay
    return None


def build(level, netlists, models, work, threads):
    obj = work / "obj"
    sources = [str(ROOT / "scripts" / "scan_flush.sv"), str(ROOT / "tb" / "sme_port_rules.sv"), str(models)] + \
        [str(path) for path in netlists] + [str(path) for path in SRAM_MODELS]
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "fast",
               "--x-initial", "fast", "+define+FUNCTIONAL", f"+define+SCAN_FLUSH_{level.upper()}",
               "--top-module", "scan_flush", "-Mdir", str(obj)] + sources
    log = work / "build.log"
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT).returncode
    if status != 0:
        errors = [line for line in log.read_text().splitlines() if "%Error" in line][:10]
        raise RuntimeError("verilator failed:\n" + "\n".join(errors) + f"\nsee {log}")
    return obj / "Vscan_flush"


def run_level(level, args, cells):
    work = args.out / level
    work.mkdir(parents=True, exist_ok=True)
    top_netlist = Path(args.netlist.get(level, results(level) / "6_final.v"))
    netlists = [top_netlist]
    if level == "sme_top":
        netlists.append(Path(args.netlist.get("sme_part", results("sme_part") / "6_final.v")))
    say(f"{level}: reading {', '.join(str(path) for path in netlists)}")
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    module = modules[level]
    blocks = {name for name in modules if name != level}

    # chains of the partition first, then those of the level
    block_chains = {}
    for block in blocks:
        block_chains[block] = [trace(modules[block], cells, chain, set(), {})
                               for chain in range(chain_count(modules[block]))]
    chains = chain_count(module)
    traced = [trace(module, cells, chain, blocks, block_chains) for chain in range(chains)]

    # top chain i runs through partition i / 2, chain i % 2
    for record in traced:
        if record["fault"]:
            continue
        if record["end"] != record["chain"]:
            record["fault"] = f"ends at scan_out[{record['end']}]"
        elif record["inversion"]:
            record["fault"] = "inverts"
        elif blocks:
            expected = [PARTITIONS[record["chain"] // PARTITION_CHAINS], record["chain"] % PARTITION_CHAINS]
            crossed = [crossing[:2] for crossing in record["crossings"]]
            if crossed != [expected]:
                record["fault"] = f"crosses {crossed or 'no partition'}, not {expected}"
            elif record["latches"] != 1:
                record["fault"] = f"{record['latches']} lockup latches"
    for record in traced:
        parts = [f"{record['flops']} flops"]
        if blocks:
            parts.append(f"{record['latches']} lockup latch")
        parts += [f"{name} chain {inner} of {length}" for name, inner, length in record["crossings"]]
        if record["fault"]:
            parts.append(record["fault"])
        say(f"{level}: chain {record['chain']} traced, length {record['length']}: {', '.join(parts)}")
    (work / "chains.json").write_text(json.dumps(traced, indent=1))

    # models of the cells in use
    used = set()
    for each in modules.values():
        used |= {cell for cell, _ in each.instances.values()}
    used -= set(modules)
    used = {cell for cell in used if not cell.startswith("RM_IHPSG13")}
    models = work / "cells.v"
    write_models(cells, used, models)

    # a chain whose trace broke is at most as long as all flops together
    longest = max([record["length"] for record in traced if not record["fault"]], default=0)
    if any(record["fault"] for record in traced):
        longest = scan_flops(modules, cells, level)
    cycles = longest + MARGIN

    started = time.time()
    say(f"{level}: building the simulation in {work / 'obj'} ({len(used)} cell models)")
    binary = build(level, netlists, models, work, args.threads)
    built = time.time() - started

    streams = pattern(chains, cycles, seed=chains)
    with open(work / "pattern.txt", "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    record_file = work / "scan_out.txt"
    record_file.unlink(missing_ok=True)
    command = [str(binary), f"+pattern={work / 'pattern.txt'}", f"+record={record_file}"]
    if args.short_gap:
        command.append(f"+short_gap={args.short_gap}")
        say(f"{level}: giving {args.short_gap} 3 periods before the next clock edge, which must fail")
    if args.reset_pulse:
        command.append("+reset_pulse")
        say(f"{level}: pulsing rst_n low during shift, which must fail")
    started = time.time()
    say(f"{level}: shifting {cycles} cycles")
    log = work / "run.log"
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT).returncode
    ran = time.time() - started
    output = log.read_text().splitlines()
    for line in output:
        if line.startswith("scan flush: ") and "changed" in line:
            say(f"{level}: {line[len('scan flush: '):]}")
    kept = [line for line in output if "u_port_rules" in line and "%Error" not in line]
    say(f"{level}: port rules kept at {len(kept)} changes in {len({line.split(':')[0] for line in kept})} instances")
    if status != 0:
        errors = [line for line in output if "%Error" in line][:5]
        raise RuntimeError(f"simulation exited with {status}, see {log}" + "".join("\n  " + line for line in errors))
    lines = record_file.read_text().split()
    if len(lines) != cycles or any(len(line) != chains or set(line) - set("01") for line in lines):
        raise RuntimeError(f"{record_file} holds {len(lines)} lines, not {cycles} of {chains} bits")

    # compare each scan output with its input
    verdicts = []
    for record in traced:
        chain = record["chain"]
        received = [int(line[chains - 1 - chain]) for line in lines]
        seen = seen_length(streams[chain], received, MARGIN // 2)
        expected = None if record["fault"] else record["length"]
        ok = expected is not None and seen == expected
        verdicts.append(ok)
        say(f"{'PASS' if ok else 'FAIL'} {level} chain {chain}: length expected "
            f"{expected if expected is not None else '-'}, seen {seen if seen is not None else 'none'}"
            f"{' (' + record['fault'] + ')' if record['fault'] else ''}")
    say(f"{level}: build {built:.0f} s, shift {ran:.1f} s")
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the routed netlists.")
    parser.add_argument("levels", nargs="*", default=["sme_part", "sme_top"])
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist of a level in place of the flow's 6_final.v")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "scan_flush")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--short-gap", choices=["scan_en", "test_mode", "rst_n"],
                        help="clock that signal's change after 3 functional periods, not 7, to see the port rules fail")
    parser.add_argument("--reset-pulse", action="store_true",
                        help="pulse rst_n low during shift, to see the port rules fail")
    args = parser.parse_args()
    args.netlist = dict(item.split("=", 1) for item in args.netlist)

    started = time.time()
    cells = {name: Cell(name, group) for name, group in liberty_groups(CELL_LIB).items()}
    passed = failed = 0
    for level in args.levels:
        try:
            verdicts = run_level(level, args, cells)
        except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired, KeyError) as error:
            say(f"FAIL {level}: {error}")
            verdicts = [False]
        passed += sum(verdicts)
        failed += len(verdicts) - sum(verdicts)
    say(f"scan flush took {time.time() - started:.0f} s")
    say(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
