#!/usr/bin/env python3
# Checks of the top's hand-off views

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_TIMEOUT = 1200


def say(text):
    print(text, flush=True)


class Broken(Exception):
    """An input that can't be read or parsed."""


def readable(path):
    path = Path(path)
    if not path.is_file():
        raise Broken(f"no file {path}")
    return path


# Liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = readable(path).read_text()
    pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise Broken(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token, line
        line += token.count("\n")
        position = match.end()


def read_liberty(path):
    """The library group, with its groups and simple attributes."""
    tokens = list(liberty_tokens(path))
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(tokens):
            raise Broken(f"{path}: ends inside a group")
        token, line = tokens[at]
        if expected is not None and token != expected:
            raise Broken(f"{path}:{line}: expected {expected!r}, found {token!r}")
        at += 1
        return token, line

    def peek():
        if at >= len(tokens):
            raise Broken(f"{path}: ends inside a group")
        return tokens[at][0]

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        while True:
            token, line = take()
            if token == "}":
                return
            if not re.fullmatch(r"[A-Za-z_][\w.]*", token):
                raise Broken(f"{path}:{line}: unparsed statement at {token!r}")
            following, _ = take()
            if following == ":":
                words = []
                while peek() != ";":
                    words.append(value(take()[0]))
                take(";")
                group.attributes[token] = " ".join(words)
            elif following == "(":
                args = []
                while peek() != ")":
                    word, _ = take()
                    if word != ",":
                        args.append(value(word))
                take(")")
                if peek() == "{":
                    take("{")
                    child = Group(token, args, line)
                    statements(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.attributes.setdefault(token, args)
            else:
                raise Broken(f"{path}:{line}: unparsed statement {token} {following}")

    kind, line = take()
    if kind != "library":
        raise Broken(f"{path}:{line}: no library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [value(name)], line)
    statements(library)
    if at != len(tokens):
        raise Broken(f"{path}:{tokens[at][1]}: text after the library group")
    return library


def liberty_cell(path, name):
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.args == [name]]
    if len(cells) != 1:
        raise Broken(f"{path}: {len(cells)} cells named {name}")
    return library, cells[0]


def liberty_pins(cell):
    """Every pin of a cell by name, the bits of a bus included."""
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.args[0]] = pin
    return pins


def first_value(group):
    values = group.attributes.get("values")
    if not values:
        raise Broken(f"table {group.kind} at line {group.line} has no values")
    return float(values[0].split(",")[0])


# LEF

LEF_IGNORED = re.compile(r"(ANTENNA\w*|SHAPE|PROPERTY|SYMMETRY|SITE|ORIGIN|FOREIGN|CLASS|TAPERRULE|NETEXPR|"
                         r"SUPPLYSENSITIVITY|GROUNDSENSITIVITY|MUSTJOIN)$")


def read_lef(path):
    """The macros of an abstract: outline, pins with their shapes and obstructions."""
    text = readable(path).read_text()
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append((number, line))
    macros = {}
    at = 0

    def fail(number, line):
        raise Broken(f"{path}:{number}: unparsed line {line!r}")

    def shapes(end):
        nonlocal at
        found = []
        layer = None
        while at < len(statements):
            number, line = statements[at]
            at += 1
            words = line.rstrip(";").split()
            if line == end:
                return found
            if words[0] == "LAYER" and line.endswith(";"):
                layer = words[1]
            elif words[0] == "RECT" and line.endswith(";") and layer is not None:
                coordinates = [float(word) for word in words[1:] if word not in ("MASK",)][-4:]
                if len(coordinates) != 4:
                    fail(number, line)
                found.append((layer, tuple(coordinates)))
            elif words[0] in ("POLYGON", "VIA", "WIDTH") and line.endswith(";"):
                found.append((layer, None))
            else:
                fail(number, line)
        raise Broken(f"{path}: no {end}")

    while at < len(statements):
        number, line = statements[at]
        at += 1
        words = line.rstrip(";").split()
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and line.endswith(";"):
            continue
        if line == "UNITS":
            while at < len(statements) and statements[at][1] != "END UNITS":
                at += 1
            at += 1
            continue
        if line == "END LIBRARY":
            break
        if words[0] != "MACRO" or len(words) != 2:
            fail(number, line)
        macro = {"size": None, "pins": {}, "obstructions": [], "class": None}
        macros[words[1]] = macro
        while True:
            if at >= len(statements):
                raise Broken(f"{path}: no END {words[1]}")
            number, line = statements[at]
            at += 1
            inner = line.rstrip(";").split()
            if line == f"END {words[1]}":
                break
            if inner[0] == "SIZE" and len(inner) == 4 and inner[2] == "BY":
                macro["size"] = (float(inner[1]), float(inner[3]))
            elif inner[0] == "CLASS" and line.endswith(";"):
                macro["class"] = " ".join(inner[1:])
            elif inner[0] == "OBS" and len(inner) == 1:
                macro["obstructions"] += shapes("END")
            elif inner[0] == "PIN" and len(inner) == 2:
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][inner[1]] = pin
                while True:
                    if at >= len(statements):
                        raise Broken(f"{path}: no END {inner[1]}")
                    number, line = statements[at]
                    at += 1
                    item = line.rstrip(";").split()
                    if line == f"END {inner[1]}":
                        break
                    if item[0] == "DIRECTION" and line.endswith(";"):
                        pin["direction"] = " ".join(item[1:])
                    elif item[0] == "USE" and line.endswith(";"):
                        pin["use"] = item[1]
                    elif line == "PORT":
                        pin["shapes"] += shapes("END")
                    elif LEF_IGNORED.match(item[0]) and line.endswith(";"):
                        continue
                    else:
                        fail(number, line)
            elif LEF_IGNORED.match(inner[0]) and line.endswith(";"):
                continue
            else:
                fail(number, line)
    if not macros:
        raise Broken(f"{path}: no macro")
    return macros


# Verilog netlist

def netlist_ports(path, top):
    """Ports of the top module by bit, each with its direction."""
    text = readable(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise Broken(f"{path}: no module {top}")
    end = text.find(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",")]
    if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in names):
        raise Broken(f"{path}: unparsed port list of {top}")
    ports = {}
    declared = set()
    body = text[end + 2:]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)", statement)
        if not match:
            if statement.split()[0] in ("input", "output", "inout"):
                raise Broken(f"{path}: unparsed declaration {statement!r}")
            break
        direction, high, low, name = match.groups()
        declared.add(name)
        if high is None:
            ports[name] = direction
        else:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    if declared != set(names):
        raise Broken(f"{path}: ports without a declaration: {sorted(set(names) - declared)[:5]}")
    return ports


def instances(path, master):
    text = readable(path).read_text()
    return len(re.findall(rf"^\s*{re.escape(master)}\s+\S+\s*\(", text, re.M))


# checks

class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.passes = 0

    def check(self, ok, text):
        if ok:
            self.passes += 1
            say(f"PASS {text}")
        else:
            self.failures += 1
            say(f"FAIL {text}")

    def close(self):
        state = "PASS" if self.failures == 0 and self.passes > 0 else "FAIL"
        say(f"{self.name}: {self.passes} passed, {self.failures} failed")
        say(f"{self.name}: {state}")
        return 0 if state == "PASS" else 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_signed(args, verdict):
    """Every sign-off run passed, and read the files that the views take."""

    def signed(ok, text):
        if ok or not args.unsigned:
            verdict.check(ok, text)
        else:
            say(f"UNSIGNED {text}")

    reports = {}
    for run in args.run:
        report = json.loads(readable(Path(run) / "report.json").read_text())
        reports[run] = report
        signed(report.get("verdict") == "PASS", f"sign-off of {report.get('name')} in {run}: {report.get('verdict')}")

    # Check the file against every run that recorded it, so that the runs of
    # both grades are known to stand on the same layout.
    for pair in args.read:
        key, _, path = pair.partition("=")
        digest = sha256(readable(path))
        readers = [run for run, report in reports.items() if key in report.get("inputs", {})]
        if not readers:
            verdict.check(False, f"{key}: the sign-off runs read no such file")
            continue
        for run in readers:
            name = reports[run].get("name")
            same = reports[run]["inputs"][key] == digest
            signed(same, f"{path} is the {key} that {name} read" if same else
                   f"{path} differs from the {key} that {name} read")

    # compare the netlists that both grades exported
    for pair in args.same:
        first, _, second = pair.partition("=")
        same = sha256(readable(first)) == sha256(readable(second))
        verdict.check(same, f"{first} and {second} are " + ("the same" if same else "different"))


def check_gds(args, verdict):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(readable(args.gds)))
    say(f"read {args.gds}: {layout.cells()} cells")
    tops = [cell.name for cell in layout.top_cells()]
    verdict.check(tops == ["sme_top"], f"one top cell sme_top ({', '.join(tops)})")
    top = layout.cell("sme_top")
    if top is None:
        return

    # count the macros against the netlists
    def placed(parent):
        counts = {}
        for instance in parent.each_inst():
            name = layout.cell(instance.cell_index).name
            counts[name] = counts.get(name, 0) + instance.size()
        return counts

    expected = [("sme_top", "sme_part", instances(args.top_netlist, "sme_part")),
                ("sme_top", args.memory, instances(args.top_netlist, args.memory)),
                ("sme_part", args.memory, instances(args.part_netlist, args.memory))]
    for parent, child, count in expected:
        cell = layout.cell(parent)
        found = placed(cell).get(child, 0) if cell is not None else 0
        verdict.check(count > 0 and found == count, f"{parent} places {child} {found} times, the netlist {count}")

    # No master that the two levels place is left empty by a missing merge.
    # The memory's own layout holds a few empty cells, which are left alone.
    masters = set()
    for level in ("sme_top", "sme_part"):
        cell = layout.cell(level)
        if cell is not None:
            masters |= {layout.cell(index).name for index in cell.each_child_cell()}
    empty = sorted(name for name in masters if layout.cell(name).child_cells() == 0 and
                   all(layout.cell(name).shapes(layer).is_empty() for layer in layout.layer_indexes()))
    verdict.check(masters and not empty, f"every one of the {len(masters)} masters that the levels place holds "
                  f"shapes ({len(empty)} empty{': ' + ' '.join(empty[:5]) if empty else ''})")
    memory = layout.cell(args.memory)
    verdict.check(memory is not None and memory.child_cells() > 0,
                  f"{args.memory} is the memory's full layout ({memory.child_cells() if memory else 0} subcells)")

    # compare outline and layers with the abstract
    lef = read_lef(args.lef)["sme_top"]
    box = top.dbbox()
    outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
    verdict.check(outline == (0, 0) + lef["size"], f"the GDS spans {outline}, the abstract 0 0 {lef['size']}")
    layers = {}
    for line in readable(args.map).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and "NET" in words[1].split(","):
            layers[(int(words[2]), int(words[3]))] = words[0]
    used = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layers.get((info.layer, info.datatype))
        if name and not db.RecursiveShapeIterator(layout, top, index).at_end():
            used.add(name)
    blocked = {layer for layer, _ in lef["obstructions"]}
    verdict.check(used and used <= blocked,
                  f"the abstract blocks every routing layer of the GDS ({' '.join(sorted(used))}), "
                  f"missing {' '.join(sorted(used - blocked)) or 'none'}")


def check_pins(args, verdict):
    lef = read_lef(args.lef)
    verdict.check("sme_top" in lef, f"{args.lef} holds the macro sme_top")
    if "sme_top" not in lef:
        return
    macro = lef["sme_top"]
    verdict.check(macro["class"] == "BLOCK" and macro["size"] is not None,
                  f"sme_top is a block of {macro['size']} um ({macro['class']})")
    if macro["size"] is None:
        return
    width, height = macro["size"]

    # check where the supply and signal pins lie
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supplies.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        verdict.check(pin is not None and pin["use"] == use and layers == [args.supply_layer],
                      f"supply pin {name} of use {use} on {args.supply_layer} ({' '.join(layers) or 'absent'})")
    signals = {name: pin for name, pin in macro["pins"].items() if name not in supplies}
    off_edge = []
    layers = set()
    for name, pin in signals.items():
        for layer, box in pin["shapes"]:
            layers.add(layer)
            if box is None or not (box[0] <= 0.0 or box[2] >= width):
                off_edge.append(name)
        if not pin["shapes"]:
            off_edge.append(name)
    verdict.check(signals and not off_edge,
                  f"{len(signals)} signal pins on the west and east edges on {' '.join(sorted(layers))}"
                  + (f", not so: {' '.join(sorted(set(off_edge))[:5])}" if off_edge else ""))

    # compare names and directions with the netlist and the models
    lef_ports = {name: (pin["direction"] or "").lower() for name, pin in signals.items()}
    views = [(str(args.netlist), netlist_ports(args.netlist, "sme_top"))]
    for path in args.lib:
        _, cell = liberty_cell(path, "sme_top")
        views.append((str(path), {name: pin.attributes.get("direction", "")
                                  for name, pin in liberty_pins(cell).items()}))
    for path, ports in views:
        missing = sorted(set(ports) - set(lef_ports))
        extra = sorted(set(lef_ports) - set(ports))
        turned = sorted(name for name in set(ports) & set(lef_ports) if ports[name] != lef_ports[name])
        detail = "; ".join(part for part in (
            f"not in the abstract: {' '.join(missing[:5])}" if missing else "",
            f"only in the abstract: {' '.join(extra[:5])}" if extra else "",
            f"other direction: {' '.join(f'{name} ({ports[name]}, abstract {lef_ports[name]})' for name in turned[:5])}"
            if turned else "") if part)
        verdict.check(not (missing or extra or turned),
                      f"{len(ports)} ports of {path} match the abstract by name and direction" + (f": {detail}" if detail else ""))


def write_shell(lib, path):
    """A module holding one instance of the model, its ports wired out."""
    library, cell = liberty_cell(lib, "sme_top")
    buses = {}
    for name, pin in liberty_pins(cell).items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output", "inout"):
            raise Broken(f"{lib}: pin {name} has no direction")
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module sme_top_shell ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  sme_top u_model ({', '.join(f'.{base}({base})' for base in sorted(buses))});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return library, cell


def session(timer, script, environment, log, rows):
    rows.unlink(missing_ok=True)
    environment = dict(os.environ, **environment, VIEWS_ROWS=str(rows))
    environment["FLOW_SCAN_FREE"] = "0"
    began = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(timer + [str(script)], env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        status = "a time-out"
    lines = Path(log).read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("flat: ", "model: ")):
            say(f"  {line}")
    if status != 0 or not rows.is_file():
        errors = [line for line in lines if line.startswith(("Error", "[ERROR"))][:5]
        raise Broken(f"the session ended with {status} after {time.time() - began:.0f} s, see {log}: "
                     + " | ".join(errors))
    figures = {}
    for number, line in enumerate(rows.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("rise", "fall") or \
                not (fields[3] == "-" or re.fullmatch(r"-?\d+\.\d+", fields[3])):
            raise Broken(f"{rows}:{number}: unparsed line {line!r}")
        figures[tuple(fields[:3])] = None if fields[3] == "-" else float(fields[3])
    if not figures:
        raise Broken(f"{rows}: no figures")
    return figures


def check_timing(args, verdict):
    timer = shlex.split(os.environ.get("TIMER", ""))
    if not timer:
        raise Broken("no timer command: run it from make, or set TIMER")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tag = f"{args.mode}_{args.corner}"
    script = ROOT / "scripts" / "views_timing.tcl"
    say(f"model {args.model} against flat timing at {args.corner}, mode {args.mode}")
    readable(args.model)

    # find the sign-off's reference register and clock period
    pin = ""
    signoff_period = None
    if args.signoff_sdc:
        text = readable(args.signoff_sdc).read_text()
        found = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)
        if not found:
            raise Broken(f"{args.signoff_sdc}: no reference pin")
        pin = found.group(1)
        found = re.search(r"^create_clock -name clk -period (\d+(?:\.\d+)?)", text, re.M)
        if not found:
            raise Broken(f"{args.signoff_sdc}: no clock clk")
        signoff_period = float(found.group(1))

    common = {"VIEWS_SDC": str(readable(args.sdc)), "VIEWS_MACROS": args.memory}
    flat = session(timer, script, dict(common, VIEWS_SUBJECT="flat", VIEWS_LIBS=" ".join(args.lib),
                                       VIEWS_TOP_NETLIST=args.top_netlist, VIEWS_PART_NETLIST=args.part_netlist,
                                       VIEWS_TOP_SPEF=args.top_spef, VIEWS_PART_SPEF=args.part_spef,
                                       VIEWS_SIGNOFF_PIN=pin),
                   out / f"flat_{tag}.log", out / f"flat_{tag}.tsv")
    library, cell = write_shell(args.model, out / f"shell_{tag}.v")
    model = session(timer, script, dict(common, VIEWS_SUBJECT="model", VIEWS_LIBS=" ".join(args.lib + [args.model]),
                                        VIEWS_SHELL=str(out / f"shell_{tag}.v")),
                    out / f"model_{tag}.log", out / f"model_{tag}.tsv")

    # compare every port's figures
    kinds = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early",
             "through_late": "input to output, late", "through_early": "input to output, early"}
    needed = ("setup", "hold", "late", "early")
    worst = {}
    table = out / f"compare_{tag}.csv"
    with open(table, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["kind", "port", "edge", "flat_ns", "model_ns", "difference_ns", "status"])
        keys = sorted(set(flat) | set(model))
        for key in keys:
            kind, port, edge = key
            if kind not in kinds:
                continue
            if key not in flat or key not in model:
                verdict.check(False, f"{kind} of {port} ({edge}) only in the {'flat' if key in flat else 'model'} figures")
                continue
            a, b = flat[key], model[key]
            if a is None and b is None:
                writer.writerow([kind, port, edge, "-", "-", "", "no path"])
                continue
            if a is None or b is None:
                writer.writerow([kind, port, edge, a, b, "", "FAIL"])
                verdict.check(False, f"{kinds[kind]} of {port} ({edge}): {'no flat path' if a is None else 'no model arc'}")
                continue
            difference = b - a
            status = "PASS" if abs(difference) <= args.tolerance else "FAIL"
            writer.writerow([kind, port, edge, f"{a:.5f}", f"{b:.5f}", f"{difference:+.5f}", status])
            entry = worst.setdefault(kind, {"count": 0, "failed": 0, "worst": None})
            entry["count"] += 1
            entry["failed"] += status == "FAIL"
            if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
                entry["worst"] = (difference, port, edge, a, b)

    say(f"{'figure':26} {'ports':>6} {'worst (ns)':>11}  port, flat and model (ns)")
    for kind, title in kinds.items():
        entry = worst.get(kind)
        if entry is None:
            if kind in needed:
                verdict.check(False, f"{title}: no figure")
            continue
        difference, port, edge, a, b = entry["worst"]
        say(f"{title:26} {entry['count']:6} {difference:+11.4f}  {port} {edge}, {a:.4f} and {b:.4f}")
    for kind, title in kinds.items():
        entry = worst.get(kind)
        if entry is not None:
            verdict.check(entry["failed"] == 0, f"{title}: {entry['count'] - entry['failed']} of {entry['count']} "
                          f"within {args.tolerance:.3f} ns")

    # A model of the other grade has the same figures, so the period that
    # it was written at must be the one of flat timing and of the sign-off.
    found = re.search(r"clk period (\d+(?:\.\d+)?) ns", library.attributes.get("comment", ""))
    written = float(found.group(1)) if found else None
    periods = [("flat timing", flat.get(("period", "clk", "rise")))]
    if args.signoff_sdc:
        periods.append(("the sign-off", signoff_period))
    verdict.check(written is not None and all(value is not None and abs(value - written) < 0.0005
                                              for _, value in periods),
                  f"model written at clk period {'no' if written is None else f'{written:.3f}'} ns, "
                  + ", ".join(f"{name} at {'no' if value is None else f'{value:.3f}'} ns" for name, value in periods))

    # compare the insertion delay with the port reference
    pins = liberty_pins(cell)
    if "clk" not in pins:
        raise Broken(f"{args.model}: no pin clk")
    for side in ("min", "max"):
        groups = [timing for timing in pins["clk"].find("timing")
                  if timing.attributes.get("timing_type") == f"{side}_clock_tree_path"]
        if len(groups) != 1:
            verdict.check(False, f"{side}_clock_tree_path of clk: {len(groups)} groups")
            continue
        for edge in ("rise", "fall"):
            tables = groups[0].find(f"cell_{edge}")
            reference = flat.get(("reference", "clk", edge))
            if len(tables) != 1 or reference is None:
                verdict.check(False, f"{side} insertion delay ({edge}): no table or no flat reference")
                continue
            value = first_value(tables[0])
            verdict.check(abs(value - reference) <= args.tolerance,
                          f"{side} insertion delay ({edge}) {value:.4f} ns, mean arrival at the spine's registers "
                          f"{reference:.4f} ns")
    if pin:
        chosen = [(key, value) for key, value in flat.items() if key[0] == "signoff_pin"]
        reference = flat.get(("reference", "clk", "rise"))
        if len(chosen) != 1 or reference is None:
            verdict.check(False, f"no arrival at the sign-off's reference register {pin}")
        else:
            value = chosen[0][1]
            verdict.check(abs(value - reference) <= args.tolerance,
                          f"the sign-off's reference register {pin} at {value:.4f} ns, the spine's mean "
                          f"{reference:.4f} ns")
    say(f"figures of every port in {table}")


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views of sme_top.")
    commands = parser.add_subparsers(dest="command", required=True)

    signed = commands.add_parser("signed", help="sign-off verdicts and the files that they read")
    signed.add_argument("--run", action="append", required=True, help="a sign-off run folder")
    signed.add_argument("--read", action="append", default=[], help="KEY=PATH, KEY as the sign-off names the file")
    signed.add_argument("--same", action="append", default=[], help="PATH=PATH, two files that must be equal")
    signed.add_argument("--unsigned", action="store_true",
                        help="report a failed run or a changed file instead of failing")

    gds = commands.add_parser("gds", help="the merged GDS against the netlists and the abstract")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.add_argument("--map", required=True, help="the kit's GDS layer map")
    gds.add_argument("--top-netlist", required=True)
    gds.add_argument("--part-netlist", required=True)
    gds.add_argument("--memory", required=True, help="the memory's cell name")

    pins = commands.add_parser("pins", help="the abstract's pins against the Liberty views and the netlist")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", action="append", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--supply-layer", default="TopMetal2")

    timing = commands.add_parser("timing", help="a timing model against flat timing of the layout")
    timing.add_argument("--model", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--mode", required=True)
    timing.add_argument("--lib", action="append", required=True, help="the corner's cell and memory libraries")
    timing.add_argument("--top-netlist", required=True)
    timing.add_argument("--part-netlist", required=True)
    timing.add_argument("--top-spef", required=True)
    timing.add_argument("--part-spef", required=True)
    timing.add_argument("--sdc", required=True, help="the mode's constraints without set_driving_cell")
    timing.add_argument("--signoff-sdc", help="the sign-off's constraints as read at this corner")
    timing.add_argument("--memory", required=True)
    timing.add_argument("--tolerance", type=float, default=0.02, help="largest difference, ns")
    timing.add_argument("--out", required=True)

    args = parser.parse_args()
    name = f"views {args.command}" + (f" {args.mode} {args.corner}" if args.command == "timing" else "")
    verdict = Verdict(name)
    started = time.time()
    try:
        {"signed": check_signed, "gds": check_gds, "pins": check_pins, "timing": check_timing}[args.command](args, verdict)
    except Broken as error:
        verdict.check(False, str(error))
    except Exception as error:
        verdict.check(False, f"the check crashed: {type(error).__name__}: {error}")
    say(f"{name}: {time.time() - started:.0f} s")
    return verdict.close()


if __name__ == "__main__":
    sys.exit(main())
