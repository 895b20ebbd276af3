#!/usr/bin/env python3
# Flat timing of the top in both modes at the slow and fast corners

import argparse
import csv
import fnmatch
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CHECKS = {"slow": "setup", "fast": "hold"}
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
GROUPS = ["dsp_left", "dsp_right", "cmd", "sts", "res", "res_credit", "rst_n", "scan"]
SESSION_TIMEOUT = 1200


def say(text):
    print(text, flush=True)


def inputs(source, corner):
    """Netlists and parasitics of one corner, from the flow or from sign-off."""
    if source == "flow":
        files = {}
        for level, name in (("sme_top", "TOP"), ("sme_part", "PART")):
            results = BUILD / level / "results" / "ihp-sg13g2" / level / "base"
            files[f"FLAT_{name}_NETLIST"] = results / "6_final.v"
            files[f"FLAT_{name}_SPEF"] = results / "6_final.spef"
    elif source == "signoff":
        files = {}
        for level, name in (("sme_top", "TOP"), ("sme_part", "PART")):
            run = BUILD / "signoff" / level
            files[f"FLAT_{name}_NETLIST"] = run / "layout" / "final.v"
            files[f"FLAT_{name}_SPEF"] = run / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef"
    else:
        raise ValueError(f"unknown source {source}: flow or signoff")
    for name in files:
        if os.environ.get(name):
            files[name] = Path(os.environ[name])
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


def main():
    parser = argparse.ArgumentParser(description="Flat timing of sme_top with its four sme_part instances.")
    parser.add_argument("--from", dest="source", default=os.environ.get("FLAT_FROM", "flow"),
                        help="flow (6_final of each level) or signoff (layout/final.v and parasitics/CORNER.spef)")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    parser.add_argument("--out", type=Path, default=BUILD / "checks" / "flat_timing")
    args = parser.parse_args()

    timer = shlex.split(os.environ.get("TIMER", ""))
    if not timer:
        say("no timer command: run 'make flat-timing', or set TIMER")
        say("0 passed, 1 failed")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # one session for each mode and corner
    rows = []
    broken = []
    for mode, corner in SESSIONS:
        check = CHECKS[corner]
        files = inputs(args.source, corner)
        result = args.out / f"{mode}_{corner}.rows"
        result.unlink(missing_ok=True)
        (args.out / f"{mode}_{corner}.misses").unlink(missing_ok=True)
        log = args.out / f"{mode}_{corner}.log"
        environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(args.out), **files)
        environment.pop("FLOW_SCAN_FREE", None)
        begun = time.time()
        try:
            with open(log, "w") as output:
                status = subprocess.run(timer + [str(ROOT / "scripts" / "flat_timing.tcl")], env=environment,
                                        stdout=output, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out"
        lines = log.read_text(errors="replace").splitlines()
        for line in lines:
            if line.startswith(f"{mode} {corner} {check}: "):
                say(line)
        if status != 0 or not result.exists():
            errors = [line for line in lines if line.startswith(("Error", "[ERROR"))][:5]
            say(f"FAIL {mode} {corner}: the session ended with {status}, see {log}")
            for line in errors:
                say(f"    {line}")
            broken.append(f"{mode} {corner}")
            continue
        say(f"{mode} {corner}: {time.time() - begun:.0f} s")
        for fields in (line.split("\t") for line in result.read_text().splitlines()):
            rows.append({"mode": mode, "corner": corner, "check": check, "group": fields[0],
                         "slack": fields[1], "instance": fields[2], "startpoint": fields[3],
                         "endpoint": fields[4], "tns": fields[5] if len(fields) > 5 else ""})

    # judge every row against the pending list
    keys = pending_keys(args.pending)
    for row in rows:
        row["key"] = f"flat-timing-{row['check']}-{row['mode']}" + \
            ("" if row["group"] == "design" else f"-{row['group']}")
        missed = row["slack"] == "none" or float(row["slack"]) < 0
        reason = listed(row["key"], keys) if missed else None
        row["status"] = "PASS" if not missed else ("KNOWN" if reason is not None else "FAIL")
        row["reason"] = reason or ""
    seen = {(row["mode"], row["corner"], row["group"]) for row in rows}
    for mode, corner in SESSIONS:
        if f"{mode} {corner}" in broken:
            continue
        for group in ["design"] + GROUPS:
            if (mode, corner, group) not in seen:
                say(f"FAIL {mode} {corner}: no row for {group}")
                broken.append(f"{mode} {corner} {group}")

    # port table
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
            elif match[0]["slack"] == "none":
                cells.append("no path")
            else:
                mark = "" if match[0]["status"] == "PASS" else f" {match[0]['status']}"
                cells.append(f"{float(match[0]['slack']):.3f} {match[0]['instance'].replace('u_part_', '')}{mark}")
        say(f"  {group:11}" + "".join(f"{cell:>22}" for cell in cells))

    say("")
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
    passed = sum(row["status"] != "FAIL" for row in rows)
    failed = sum(row["status"] == "FAIL" for row in rows) + len(broken)
    say(f"paths of each session in {args.out}/MODE_CORNER.rpt and .log")
    say(f"flat timing took {time.time() - started:.0f} s")
    say(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
