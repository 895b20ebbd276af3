#!/usr/bin/env python3
# Flat timing of the top in both modes at the slow and fast corners

import argparse
import csv
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from port_budgets import BudgetError, read_budgets  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CHECKS = {"slow": "setup", "fast": "hold"}
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
STEPS = ["part", "spine", "flat"]
PRODUCTS = {"part": ["part", "budgets"], "spine": ["sdc"], "flat": ["rows", "ports"]}
GROUPS = ["dsp_left", "dsp_right", "cmd", "sts", "res", "res_credit", "rst_n", "scan"]
# ports of each group, as scripts/flat_timing.tcl groups them
GROUP_PORTS = {"dsp_left": ["dsp_left_*"], "dsp_right": ["dsp_right_*"], "cmd": ["cmd_*"], "sts": ["sts_*"],
               "res": ["res_valid", "res_data*", "res_last"], "res_credit": ["res_credit"], "rst_n": ["rst_n"],
               "scan": ["scan_in*", "scan_out*"]}
PARTITIONS = ["u_part_sw", "u_part_nw", "u_part_se", "u_part_ne"]
SESSION_TIMEOUT = 1200
# speed grades, each with the suffix of its functional constraint files
GRADES = {"155": "", "180": "_180"}

# A bus whose bits lie closer than this in slack and outside delay takes one
# row. It is half the 0.1 ns step of the partition's port budgets.
BIT_SPREAD = 0.05

# These once named one extraction for both corners, so a leftover setting
# fails instead of being ignored.
RETIRED = {"FLAT_TOP_SPEF": "FLAT_TOP_RUN", "FLAT_PART_SPEF": "FLAT_PART_RUN", "FLAT_FROM": "FLAT_TOP_RUN"}


def say(text):
    print(text, flush=True)


def inputs(top_run, part_run, views, corner):
    """Netlists, extractions and the partition's timing view of one corner."""
    extraction = f"{SIGNOFF_CORNERS[corner]}.spef"
    files = {
        "FLAT_TOP_NETLIST": Path(os.environ.get("FLAT_TOP_NETLIST") or top_run / "layout" / "final.v"),
        "FLAT_TOP_SPEF": top_run / "parasitics" / extraction,
        "FLAT_PART_NETLIST": Path(os.environ.get("FLAT_PART_NETLIST") or part_run / "layout" / "final.v"),
        "FLAT_PART_SPEF": part_run / "parasitics" / extraction,
        "FLAT_PART_LIB": views / f"sme_part_{corner}.lib",
    }
    return {name: str(path) for name, path in files.items()}


def pending_keys(path):
    """Keys without a colon on the pending list, each with its reason."""
    keys = {}
    if not path.exists():
        say(f"no pending list at {path}, so every miss fails")
        return keys
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def listed(key, keys):
    for pattern, reason in keys.items():
        if fnmatch.fnmatchcase(key, pattern):
            return reason
    return None


def misses(path):
    """Path reports of a session's misses, by row."""
    sections = {}
    name = None
    if path.exists():
        for line in path.read_text().splitlines():
            if line.startswith("== "):
                name = line[3:].strip()
                sections[name] = ""
            elif name is not None:
                sections[name] += line + "\n"
    return sections


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def commit():
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no", "--",
                                  ".", ":(exclude)runs"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    return f"commit {head}" + (" with uncommitted changes outside runs/" if changed else "")


def shown(path):
    """A path inside the repository relative to it, any other in full."""
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def read_rows(path):
    """The design's and each port group's worst path of one session."""
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) not in (5, 6) or (fields[1] != "none" and number(fields[1]) is None) or \
                (fields[0] == "design") != (len(fields) == 6):
            raise ValueError(f"unparsed line in {path}: {line!r}")
        rows.append({"group": fields[0], "slack": fields[1], "instance": fields[2], "startpoint": fields[3],
                     "endpoint": fields[4], "tns": fields[5] if len(fields) > 5 else ""})
    return rows


def read_partition(path):
    """Reference register and ports that the partition session listed."""
    reference = None
    ports = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 3:
            reference = fields[1]
        elif fields[0] == "port" and len(fields) == 3 and fields[2] in ("input", "output"):
            ports[fields[1]] = fields[2]
        else:
            raise ValueError(f"unparsed line in {path}: {line!r}")
    if reference is None or not ports:
        raise ValueError(f"no reference or no ports in {path}")
    return reference, ports


def read_ports(path, ports):
    """Each instance's slack and outside delay at every partition port."""
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in PARTITIONS or fields[1] not in ports:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        instance, port, direction, slack, outside = fields
        if direction != ports[port]:
            raise ValueError(f"{instance}/{port} is an {direction} in {path}, an {ports[port]} in the partition")
        if (instance, port) in found:
            raise ValueError(f"{instance}/{port} twice in {path}")
        if slack == "constant" and outside in ("0", "1"):
            found[(instance, port)] = ("constant", outside)
        elif slack == "none" and outside == "-":
            found[(instance, port)] = ("none", None)
        elif number(slack) is not None and number(outside) is not None:
            found[(instance, port)] = (number(slack), number(outside))
        else:
            raise ValueError(f"unparsed line in {path}: {line!r}")
    absent = [f"{instance}/{port}" for instance in PARTITIONS for port in ports if (instance, port) not in found]
    if absent:
        raise ValueError(f"{len(absent)} partition pins missing from {path}, first {absent[0]}")
    return found


def worst_of(cells, check):
    """Worst slack and outside delay over instances or bits, each cell a state and figures."""
    timed = [cell for cell in cells if cell["state"].startswith("timed")]
    states = {cell["state"] for cell in cells}
    if not timed:
        return {"state": states.pop() if len(states) == 1 else "no path"}
    low = min(timed, key=lambda cell: cell["slack"])
    pick = max if check == "setup" else min
    far = pick(timed, key=lambda cell: cell["outside"])
    worst = {"state": states.pop() if len(states) == 1 else f"timed in {len(timed)} of {len(cells)}",
             "slack": low["slack"], "slack_instance": low["slack_instance"],
             "outside": far["outside"], "outside_instance": far["outside_instance"]}
    judged = [cell for cell in timed if "over" in cell]
    if judged:
        over = max(judged, key=lambda cell: cell["over"])
        worst.update(budget=over["budget"], over=over["over"])
    return worst


def judge(cell, budget, check):
    """A cell with its budget and the amount by which its outside delay exceeds it."""
    if not cell["state"].startswith("timed"):
        return cell
    limit = budget["max"] if check == "setup" else budget["min"]
    over = cell["outside"] - limit if check == "setup" else limit - cell["outside"]
    return dict(cell, budget=limit, over=over)


def tightened(budgets, tighten):
    """Budgets with some ports made tighter, to see the check fail."""
    for port, amount in tighten.items():
        if port not in budgets:
            raise BudgetError(f"--tighten names {port}, which has no budget")
        budgets[port] = dict(budgets[port], max=budgets[port]["max"] - amount, min=budgets[port]["min"] + amount)
    return budgets


def instance_cells(found, port):
    cells = []
    for instance in PARTITIONS:
        slack, outside = found[(instance, port)]
        if slack == "constant":
            cells.append({"state": f"held at {outside}"})
        elif slack == "none":
            cells.append({"state": "no path"})
        else:
            cells.append({"state": "timed", "slack": slack, "slack_instance": instance,
                          "outside": outside, "outside_instance": instance})
    return cells


def buses(ports):
    """Ports by bus, each with its bits from the highest, in the partition's order."""
    grouped = {}
    for name in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped.setdefault(base, []).append((bit, name))
    order = sorted(grouped, key=lambda base: (ports[grouped[base][0][1]] != "input", base))
    return {base: [name for _, name in sorted(grouped[base], key=lambda pair: -1 if pair[0] is None else -pair[0])]
            for base in order}


def port_table(measured, ports):
    """Rows of the port table: a bus as one row, or each bit where the bits differ, and the buses kept whole."""
    columns = [(mode, CHECKS[corner]) for mode, corner in SESSIONS]
    rows = []
    whole = {}
    for base, bits in buses(ports).items():
        if len(bits) > 1 or bits[0] != base:
            spreads = []
            for mode, check in columns:
                cells = [measured[(mode, check)][bit] for bit in bits]
                if len({cell["state"] for cell in cells}) > 1:
                    spreads = None
                    break
                if cells[0]["state"].startswith("timed"):
                    spreads += [max(cell[field] for cell in cells) - min(cell[field] for cell in cells)
                                for field in ("slack", "outside")]
            if spreads is not None and max(spreads, default=0.0) <= BIT_SPREAD:
                high, low = (re.search(r"\[(\d+)\]$", bit).group(1) for bit in (bits[0], bits[-1]))
                whole[base] = (f"{base}[{high}:{low}]", max(spreads, default=0.0))
        for mode, check in columns:
            if base in whole:
                cell = worst_of([measured[(mode, check)][bit] for bit in bits], check)
                rows.append(dict(cell, port=whole[base][0], direction=ports[bits[0]], mode=mode, check=check,
                                 spread=f"{whole[base][1]:.3f}"))
                continue
            for bit in bits:
                rows.append(dict(measured[(mode, check)][bit], port=bit, direction=ports[bit], mode=mode,
                                 check=check, spread=""))
    return rows, whole


def write_table(rows, whole, measured, ports, prefix, sources):
    """The port table as CSV, and a short page of each bus's worst figures."""
    origin, run, note = sources
    corner_of = {check: corner for corner, check in CHECKS.items()}
    with open(f"{prefix}.csv", "w", newline="") as output:
        for line in [f"Generated by scripts/flat_timing.py (make flat-timing) from {origin}", *run, note]:
            if line:
                output.write(f"# {line}\n")
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["port", "direction", "mode", "check", "corner", "slack_ns", "slack_instance",
                         "outside_ns", "outside_instance", "budget_ns", "over_budget_ns", "bit_spread_ns", "state"])
        for row in rows:
            timed = row["state"].startswith("timed")
            writer.writerow([row["port"], row["direction"], row["mode"], row["check"], corner_of[row["check"]],
                             f"{row['slack']:.3f}" if timed else "", row.get("slack_instance", ""),
                             f"{row['outside']:.3f}" if timed else "", row.get("outside_instance", ""),
                             f"{row['budget']:.3f}" if timed else "", f"{row['over']:.3f}" if timed else "",
                             row["spread"], row["state"]])

    def figures(cell):
        if not cell["state"].startswith("timed"):
            return [cell["state"], "", "", ""]
        return [f"{cell['slack']:.3f}", cell["slack_instance"], f"{cell['outside']:.3f}", f"{cell['budget']:g}"]

    heads = ["Port", "Direction", "Setup (ns)", "Instance", "Outside (ns)", "Max (ns)", "Hold (ns)", "Instance",
             "Outside (ns)", "Min (ns)"]
    text = ["Partition port timing", "=====================", "",
            *textwrap.wrap(f"This page and ``{Path(prefix).name}.csv``, which holds every row, were generated "
                           f"by ``scripts/flat_timing.py`` (``make flat-timing``) from {origin}, and each run "
                           "replaces both. This run read the following inputs:", 78), ""]
    text += [f"* {line}" for line in run]
    if note:
        text += ["", *textwrap.wrap(note, 78)]
    text += ["", "The page gives the timing of each port of the partition ``sme_part`` in the",
             "flat run of ``sme_top`` with its four placed instances.",
             "Each row gives the worst slack through a port over the four instances, setup",
             "at the slow corner and hold at the fast corner, with the instance that sets it.",
             "The outside delay is the worst over the instances. For an input it is the",
             "arrival at the partition pin, and for an output the time from the pin to the",
             "capturing edge less the clock uncertainty. Both count from the clock at the",
             "partition's own reference register in that instance, as the partition's",
             "constraints do. Each outside delay must lie within the port's budget (Max",
             "and Min, from the partition's constraints of that mode), in every instance.", "",
             f"A bus takes one row of the CSV file when its bits lie within {BIT_SPREAD:.2f} ns of",
             "each other in slack and in outside delay, in both modes and both checks.",
             "Otherwise each bit has a row there, and this page gives the bus's worst",
             "figures, marked ``[*]``."]
    for mode, title in (("func", "Functional mode"), ("shift", "Shift mode")):
        table = []
        for base, bits in buses(ports).items():
            label = whole[base][0] if base in whole else (base if bits == [base] else f"{base}[*]")
            cells = [worst_of([measured[(mode, check)][bit] for bit in bits], check) for check in ("setup", "hold")]
            table.append([f"``{label}``", ports[bits[0]], *figures(cells[0]), *figures(cells[1])])
        widths = [max(len(cells[index]) for cells in table + [heads]) for index in range(len(heads))]
        rule = " ".join("=" * width for width in widths)
        text += ["", title, "-" * len(title), "", rule,
                 " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
        text += [" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in table]
        text += [rule]
    Path(f"{prefix}.rst").write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of sme_top with its four sme_part instances.")
    parser.add_argument("--top-run", type=Path, default=Path(os.environ.get("FLAT_TOP_RUN") or
                                                             BUILD / "signoff" / "sme_top"),
                        help="the top's sign-off run folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--part-run", type=Path, default=Path(os.environ.get("FLAT_PART_RUN") or
                                                              BUILD / "signoff" / "sme_part"),
                        help="the partition's sign-off run folder")
    parser.add_argument("--views", type=Path, default=Path(os.environ.get("FLAT_PART_VIEWS") or
                                                           BUILD / "sme_part" / "views"),
                        help="folder of the partition's timing views, sme_part_slow.lib and sme_part_fast.lib")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    parser.add_argument("--out", type=Path, default=Path(os.environ.get("FLAT_OUT") or
                                                         BUILD / "checks" / "flat_timing"))
    parser.add_argument("--table", type=Path, default=ROOT / "runs" / "flat_ports",
                        help="port table, written as TABLE.csv and TABLE.rst")
    parser.add_argument("--note", default=os.environ.get("FLAT_NOTE", ""),
                        help="a sentence for the port table's header, such as what the layouts are")
    parser.add_argument("--grade", choices=sorted(GRADES), default="155",
                        help="speed grade, whose functional constraints are read")
    parser.add_argument("--tighten", action="append", default=[], metavar="PORT=NS",
                        help="make a port's budget NS tighter in this run, to see the budget check fail")
    args = parser.parse_args()

    tighten = {}
    for item in args.tighten:
        port, _, amount = item.partition("=")
        if not port or number(amount) is None:
            say(f"FAIL unreadable --tighten {item!r}, give PORT=NS")
            say("0 passed, 1 failed")
            return 1
        tighten[port] = float(amount)
    for port, amount in tighten.items():
        say(f"TIGHTENED: the budgets of {port} are {amount:.3f} ns tighter in this run than the constraints give")

    timer = shlex.split(os.environ.get("TIMER", ""))
    if not timer:
        say("no timer command: run 'make flat-timing', or set TIMER")
        say("0 passed, 1 failed")
        return 1
    if not os.environ.get("PLATFORM_DIR"):
        say("FAIL no PLATFORM_DIR, the flow's platform that the cell libraries come from: run 'make flat-timing'")
        say("0 passed, 1 failed")
        return 1
    retired = [name for name in RETIRED if os.environ.get(name)]
    for name in retired:
        say(f"FAIL {name} is no longer read, because the slow and fast corners take their own extractions: "
            f"point {RETIRED[name]} at a sign-off run folder instead")
    top_run, part_run, views = (Path(os.path.abspath(path)) for path in (args.top_run, args.part_run, args.views))
    missing = sorted({path for corner in CHECKS for path in inputs(top_run, part_run, views, corner).values()
                      if not Path(path).is_file()})
    for path in missing:
        say(f"FAIL missing input {path}")
    if missing:
        say("make signoff writes both run folders, and make views the partition's timing views")
    if retired or missing:
        say("0 passed, 1 failed")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    say(f"top {shown(top_run)}, partition {shown(part_run)}, partition timing views {shown(views)}, "
        f"{args.grade} MHz grade")
    say("The top's port delays count from the spine's own mean clock arrival, over its registers alone with the "
        "partitions as macros, as sign-off times the top. Each partition's outside delays count from the "
        "partition's own reference register in that instance.")

    # three sessions for each mode and corner
    rows = []
    broken = []
    listings = {}
    measured = {}
    untimed = {}
    for mode, corner in SESSIONS:
        check = CHECKS[corner]
        files = inputs(top_run, part_run, views, corner)
        stem = args.out / f"{mode}_{corner}"
        for suffix in ("part", "budgets", "sdc", "rows", "ports", "misses"):
            stem.with_suffix(f".{suffix}").unlink(missing_ok=True)
        environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(args.out),
                           FLAT_GRADE=GRADES[args.grade], **files)
        environment.pop("FLOW_SCAN_FREE", None)
        begun = time.time()
        for step in STEPS:
            log = args.out / f"{mode}_{corner}_{step}.log"
            try:
                with open(log, "w") as output:
                    status = subprocess.run(timer + [str(ROOT / "scripts" / "flat_timing.tcl")],
                                            env=dict(environment, FLAT_STEP=step), stdout=output,
                                            stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                status = "a time-out"
            lines = log.read_text(errors="replace").splitlines()
            for line in lines:
                if line.startswith(f"{mode} {corner} {check}: "):
                    say(line)
            absent = [suffix for suffix in PRODUCTS[step] if not stem.with_suffix(f".{suffix}").exists()]
            if status != 0 or absent:
                errors = [line for line in lines if line.startswith(("Error", "[ERROR"))][:5]
                outcome = f"ended with {status}" if status != 0 else f"wrote no {stem.name}.{' or .'.join(absent)}"
                say(f"FAIL {mode} {corner}: the {step} session {outcome}, see {log}")
                for line in errors:
                    say(f"    {line}")
                broken.append(f"{mode} {corner}")
                break
        if f"{mode} {corner}" in broken:
            continue
        say(f"{mode} {corner}: {time.time() - begun:.0f} s")
        try:
            rows += [dict(row, mode=mode, corner=corner, check=check) for row in read_rows(stem.with_suffix(".rows"))]
            listings[(mode, corner)] = read_partition(stem.with_suffix(".part"))
            found = read_ports(stem.with_suffix(".ports"), listings[(mode, corner)][1])
            _, budgets = read_budgets(stem.with_suffix(".budgets"))
            budgets = tightened(budgets, tighten)
            unbudgeted = sorted(set(listings[(mode, corner)][1]) - set(budgets))
            if unbudgeted:
                raise BudgetError(f"{len(unbudgeted)} partition ports without a budget, first {unbudgeted[0]}")
            measured[(mode, check)] = {port: worst_of([judge(cell, budgets[port], check)
                                                       for cell in instance_cells(found, port)], check)
                                       for port in listings[(mode, corner)][1]}
            for (instance, port), (slack, _) in found.items():
                if slack == "none":
                    untimed.setdefault((mode, check, port), []).append(instance)
        except (ValueError, OSError) as error:
            say(f"FAIL {mode} {corner}: {error}")
            broken.append(f"{mode} {corner}")

    # judge every row against the pending list
    keys = pending_keys(args.pending)
    for row in rows:
        row["key"] = f"flat-timing-{row['check']}-{row['mode']}" + \
            ("" if row["group"] == "design" else f"-{row['group']}")
        missed = row["slack"] == "none" or float(row["slack"]) < 0
        reason = listed(row["key"], keys) if missed else None
        row["status"] = "PASS" if not missed else ("KNOWN" if reason is not None else "FAIL")
        row["reason"] = reason or ""

        # A group with no path, all of whose ports case analysis holds in all
        # four instances, is reported as held, neither passed nor failed.
        cells = measured.get((row["mode"], row["check"]), {})
        ports = [port for port in cells if row["group"] != "design" and
                 any(fnmatch.fnmatchcase(port, pattern) for pattern in GROUP_PORTS[row["group"]])]
        if row["slack"] == "none" and ports and all(cells[port]["state"].startswith("held") for port in ports):
            row["status"] = "HELD"
    # every timed port against its budget, worst instance
    judged = []
    for (mode, check), cells in measured.items():
        for port, cell in cells.items():
            if "over" not in cell:
                continue
            key = f"flat-budget-{mode}-{check}-{port}"
            missed = cell["over"] > 0
            reason = listed(key, keys) if missed else None
            status = "PASS" if not missed else ("KNOWN" if reason is not None else "FAIL")
            judged.append(dict(cell, key=key, port=port, status=status, reason=reason or ""))
    seen = {(row["mode"], row["corner"], row["group"]) for row in rows}
    for mode, corner in SESSIONS:
        if f"{mode} {corner}" in broken:
            continue
        for group in ["design"] + GROUPS:
            if (mode, corner, group) not in seen:
                say(f"FAIL {mode} {corner}: no row for {group}")
                broken.append(f"{mode} {corner} {group}")

    # group table
    ports = [row for row in rows if row["group"] != "design"]
    table = args.out / "port_slack.csv"
    with open(table, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["group", "mode", "check", "corner", "slack_ns", "instance", "startpoint", "endpoint",
                         "status", "key"])
        for row in sorted(ports, key=lambda row: (GROUPS.index(row["group"]), row["mode"], row["check"])):
            writer.writerow([row["group"], row["mode"], row["check"], row["corner"], row["slack"], row["instance"],
                             row["startpoint"], row["endpoint"], row["status"], row["key"]])

    say("")
    say("whole design      worst slack (ns)   TNS (ns)")
    for row in rows:
        if row["group"] == "design":
            say(f"  {row['mode']:5} {row['check']:5} {float(row['slack']):14.3f} {float(row['tns']):10.3f}  "
                f"{row['status']}")
    columns = [(mode, CHECKS[corner]) for mode, corner in SESSIONS]
    say("")
    say("worst slack (ns) through each partition port group, over the four instances, written to " + str(table))
    say(f"  {'group':11}" + "".join(f"{mode + ' ' + check:>22}" for mode, check in columns))
    for group in GROUPS:
        cells = []
        for mode, check in columns:
            match = [row for row in ports if (row["group"], row["mode"], row["check"]) == (group, mode, check)]
            if not match:
                cells.append("-")
            elif match[0]["status"] == "HELD":
                cells.append("held")
            elif match[0]["slack"] == "none":
                cells.append("no path")
            else:
                mark = "" if match[0]["status"] == "PASS" else f" {match[0]['status']}"
                cells.append(f"{float(match[0]['slack']):.3f} {match[0]['instance'].replace('u_part_', '')}{mark}")
        say(f"  {group:11}" + "".join(f"{cell:>22}" for cell in cells))

    # port table, from complete sessions only
    if broken:
        say("")
        say(f"port table not written, since {len(broken)} sessions or sections failed")
    else:
        partition_ports = listings[SESSIONS[0]][1]
        port_rows, whole = port_table(measured, partition_ports)
        run = [f"top: {shown(top_run)}", f"partition: {shown(part_run)}", f"partition timing views: {shown(views)}"]
        args.table.parent.mkdir(parents=True, exist_ok=True)
        note = " ".join(filter(None, [args.note] + [f"TIGHTENED: the budgets of {port} were made {amount:.3f} ns tighter "
                                                     "for this run." for port, amount in tighten.items()]))
        write_table(port_rows, whole, measured, partition_ports, str(args.table), (commit(), run, note))
        split = [base for base, bits in buses(partition_ports).items() if len(bits) > 1 and base not in whole]
        say("")
        say(f"port table of {len(partition_ports)} partition ports, {len(port_rows)} rows, written to "
            f"{args.table}.csv and .rst, by bit for {', '.join(split) or 'no bus'}")
        say(f"partition reference registers: {', '.join(sorted({own for own, _ in listings.values()}))}")
        for mode, check in columns:
            for direction in ("input", "output"):
                timed = [row for row in port_rows if (row["mode"], row["check"], row["direction"]) ==
                         (mode, check, direction) and row["state"].startswith("timed")]
                if not timed:
                    continue
                low = min(timed, key=lambda row: row["slack"])
                far = (max if check == "setup" else min)(timed, key=lambda row: row["outside"])
                say(f"  {mode:5} {check:5} {direction + 's':7} worst slack {low['slack']:.3f} ns at {low['port']} "
                    f"({low['slack_instance']}), outside delay {far['outside']:.3f} ns at {far['port']} "
                    f"({far['outside_instance']})")

    # A port that no case analysis holds must be timed in every instance,
    # or the flat run gives its budget nothing to start from.
    say("")
    for (mode, check, port), instances in untimed.items():
        say(f"FAIL {mode} {check}: no path through {port} of {', '.join(instances)}, which no case analysis holds")
    for row in rows:
        if row["status"] == "FAIL":
            detail = "no path" if row["slack"] == "none" else \
                f"{float(row['slack']):.3f} ns, {row['startpoint']} -> {row['endpoint']}"
            say(f"FAIL {row['key']}: {detail}")
            paths = misses(args.out / f"{row['mode']}_{row['corner']}.misses").get(row["group"], "")
            for line in paths.splitlines():
                say(f"    {line}")
        elif row["status"] == "KNOWN":
            say(f"KNOWN {row['key']}: {float(row['slack']) if row['slack'] != 'none' else 'no path'} "
                f"(pending: {row['reason']})")
    # Ports that case analysis holds in all four instances are judged against
    # no budget, so they are named here.
    say("")
    for (mode, check), cells in sorted(measured.items()):
        held = [f"{port} {cell['state'].split()[-1]}" for port, cell in cells.items()
                if cell["state"].startswith("held")]
        say(f"held by case analysis in {mode} {check}, in all four instances: {', '.join(held) or 'none'}")
    within = sum(row["status"] == "PASS" for row in judged)
    say(f"partition ports against their budgets: {within} of {len(judged)} port checks within, worst instance")
    for row in sorted(judged, key=lambda row: -row["over"]):
        if row["status"] == "PASS":
            continue
        side = "above" if "setup" in row["key"] else "below"
        say(f"{row['status']} {row['key']}: outside {row['outside']:.3f} ns in {row['outside_instance']} against the "
            f"budget {row['budget']:.3f} ns ({row['over']:.3f} ns {side})"
            + (f" (pending: {row['reason']})" if row["status"] == "KNOWN" else ""))
    for mode, check in sorted(measured):
        closest = max((row for row in judged if row["key"].startswith(f"flat-budget-{mode}-{check}-")
                       and row["status"] == "PASS"), key=lambda row: row["over"], default=None)
        if closest:
            say(f"  {mode} {check}: closest within, {closest['port']} in {closest['outside_instance']}, "
                f"{-closest['over']:.3f} ns inside {closest['budget']:.3f} ns")
    if tighten:
        say(f"TIGHTENED budgets in this run: {', '.join(f'{port} by {amount:.3f} ns' for port, amount in tighten.items())}")
    held = [row for row in rows if row["status"] == "HELD"]
    for row in held:
        say(f"HELD {row['key']}: every port of the group held by case analysis in all four instances")
    passed = sum(row["status"] not in ("FAIL", "HELD") for row in rows) + sum(row["status"] != "FAIL" for row in judged)
    failed = sum(row["status"] == "FAIL" for row in rows) + sum(row["status"] == "FAIL" for row in judged) + \
        len(broken) + len(untimed)
    say(f"paths of each session in {args.out}/MODE_CORNER_STEP.rpt and .log")
    say(f"flat timing took {time.time() - started:.0f} s")
    say(f"{passed} passed, {failed} failed" + (f", {len(held)} held" if held else ""))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
