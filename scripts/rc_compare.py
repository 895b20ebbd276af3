#!/usr/bin/env python3
# Flow against sign-off on the worst setup paths

import argparse
import csv
import json
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF_SLOW = "slow_1p08V_125C"
SETUP_CHECKS = {"setup", "output setup", "latch setup"}

# Nets with at least this much wire at sign-off's slow corner count as long.
LONG_NET_FF = 20.0

# The session runs through the project's own make rules, so the level's
# settings and the layout tool are the ones the flow uses.
SESSION_RULE = """
compare-session:
\t$(call FLOW,$(COMPARE_LEVEL)) PARTITION_MODEL=views RUN_SCRIPT=$(ROOT)/scripts/rc_paths.tcl \\
\t  RUN_LOG_NAME_STEM=$(LOG_STEM) run > /dev/null
"""


def say(text):
    print(text, flush=True)


def signoff_slacks(run):
    """Setup slack of every endpoint at the slow corner, func mode."""
    slacks = {}
    checks = {}
    with open(run / "timing" / "func" / SIGNOFF_SLOW / "sta.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            end = fields[5]
            slack = float(fields[4])
            if end not in slacks or slack < slacks[end]:
                slacks[end] = slack
                checks[end] = fields[2]
    return slacks, checks


def read_spef(path, wanted):
    """Wire capacitance (fF) and summed resistance (ohm) of the wanted nets."""
    names = {}
    nets = {}
    scale = 1.0
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                break
        for line in lines:
            if line.startswith("*D_NET"):
                break
            words = line.split(None, 1)
            if len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1].strip().replace("\\", "")
        current = None
        section = None
        while line:
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1].replace("\\", ""))
                current = None
                if name in wanted:
                    current = nets[name] = [float(words[2]) * scale, 0.0]
                section = None
            elif current is not None:
                if line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*"):
                    section = None
                elif section == "res":
                    words = line.split()
                    if len(words) >= 4:
                        current[1] += float(words[3])
            line = next(lines, "")
    return nets


def data_nets(check):
    """Nets of a path's data part, driver order."""
    nets = []
    for point in check.get("source_path", []):
        net = point.get("net")
        if net and net not in nets:
            nets.append(net)
    return nets


def run_session(level, stage, endpoints, out, count, threads, spef):
    env = dict(os.environ, COMPARE_STAGE=stage, COMPARE_OUT=str(out), COMPARE_ENDPOINTS=str(endpoints),
               COMPARE_COUNT=str(count))
    if spef:
        env["COMPARE_SPEF"] = str(spef)
    else:
        env.pop("COMPARE_SPEF", None)
    command = ["make", "--no-print-directory", "-C", str(ROOT), "-f", "Makefile", "-f", "-", "compare-session",
               f"COMPARE_LEVEL={level}", f"NUM_CORES={threads}", f"LOG_STEM=6_compare_{stage}"]
    say(f"{level} {stage}: timing session with {threads} threads")
    result = subprocess.run(command, input=SESSION_RULE, text=True, env=env)
    if result.returncode:
        sys.exit(f"{level} {stage}: the timing session failed")


def pearson(xs, ys):
    if len(xs) < 3 or statistics.pstdev(xs) == 0 or statistics.pstdev(ys) == 0:
        return float("nan")
    return statistics.correlation(xs, ys)


def net_statistics(rows, key):
    """Mean ratio flow over sign-off and correlation of one quantity."""
    pairs = [(row[f"flow_{key}"], row[f"signoff_{key}"]) for row in rows
             if row[f"signoff_{key}"] > 0 and row[f"flow_{key}"] is not None]
    if not pairs:
        return {"nets": 0, "ratio": float("nan"), "correlation": float("nan")}
    ratios = [flow / signoff for flow, signoff in pairs]
    return {"nets": len(pairs), "ratio": statistics.fmean(ratios),
            "correlation": pearson([p[0] for p in pairs], [p[1] for p in pairs])}


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's setup slack and parasitics with the sign-off's.")
    parser.add_argument("--level", required=True, choices=["sme_part", "sme_top"])
    parser.add_argument("--stage", required=True, choices=["grt", "final"])
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder of the level")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--label", default="", help="name of this comparison in the summary")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spef", type=Path, help="another extraction for the slow corner of the final stage")
    parser.add_argument("--reuse", action="store_true", help="read the paths of an earlier session")
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # pick sign-off's worst setup endpoints
    slacks, checks = signoff_slacks(args.signoff)
    setup = sorted((slack, end) for end, slack in slacks.items() if checks[end] in SETUP_CHECKS)
    chosen = [end for _, end in setup[:args.count]]
    endpoints = out / "endpoints.txt"
    endpoints.write_text("".join(end + "\n" for end in chosen))
    say(f"{args.level}: sign-off's worst {len(chosen)} setup endpoints, {setup[0][0]:.3f} to "
        f"{setup[len(chosen) - 1][0]:.3f} ns")

    # time the stage in the flow's session
    if not args.reuse:
        run_session(args.level, args.stage, endpoints, out, args.count, args.threads, args.spef)
    paths = {check["endpoint"]: check for check in json.loads((out / "paths.json").read_text())["checks"]}
    worst = sorted(json.loads((out / "worst.json").read_text())["checks"], key=lambda check: check["slack"])
    worst = worst[:args.count]
    say(f"{args.level} {args.stage}: {len(paths)} of {len(chosen)} endpoints timed")

    # per-net parasitics both ways
    wanted = {net for end in chosen if end in paths for net in data_nets(paths[end])}
    if args.stage == "grt":
        # one file a corner where the session has several
        flow_spef = out / "estimate_slow.spef"
        if not flow_spef.exists():
            flow_spef = out / "estimate.spef"
    elif args.spef:
        flow_spef = args.spef
    else:
        results = ROOT / "build" / args.level / "results" / "ihp-sg13g2" / args.level / "base"
        flow_spef = results / "6_final_slow.spef"
        if not flow_spef.exists():
            flow_spef = results / "6_final.spef"
    signoff_spef = args.signoff / "parasitics" / f"{SIGNOFF_SLOW}.spef"
    say(f"reading {len(wanted)} nets from {flow_spef} and {signoff_spef}")
    flow_nets = read_spef(flow_spef, wanted)
    signoff_nets = read_spef(signoff_spef, wanted)

    # path table
    path_rows = []
    for rank, end in enumerate(chosen, 1):
        check = paths.get(end)
        flow = check["slack"] * 1e9 if check else None
        path_rows.append({"rank": rank, "endpoint": end, "signoff_ns": slacks[end], "flow_ns": flow,
                          "difference_ns": None if flow is None else flow - slacks[end],
                          "startpoint": check["startpoint"] if check else ""})
    with open(out / "paths.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(path_rows[0]))
        writer.writeheader()
        for row in path_rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value for key, value in row.items()})

    # net table, capacitance in fF and resistance in ohms
    net_rows = []
    for net in sorted(wanted):
        flow = flow_nets.get(net)
        signoff = signoff_nets.get(net)
        if signoff is None:
            continue
        net_rows.append({"net": net, "flow_cap": flow[0] if flow else None, "signoff_cap": signoff[0],
                         "flow_res": flow[1] if flow else None, "signoff_res": signoff[1]})
    with open(out / "nets.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=list(net_rows[0]))
        writer.writeheader()
        for row in net_rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})

    # summary
    timed = [row for row in path_rows if row["flow_ns"] is not None]
    differences = [row["difference_ns"] for row in timed]
    long_nets = [row for row in net_rows if row["signoff_cap"] >= LONG_NET_FF]
    short_nets = [row for row in net_rows if row["signoff_cap"] < LONG_NET_FF]
    worst_signoff = [slacks.get(check["endpoint"]) for check in worst]
    summary = {
        "label": args.label or f"{args.level} {args.stage}",
        "level": args.level,
        "stage": args.stage,
        "flow_parasitics": str(flow_spef) if args.stage == "final" else "estimate_parasitics -global_routing",
        "paths": len(timed),
        "signoff_worst_ns": min(row["signoff_ns"] for row in path_rows),
        "flow_worst_ns": min(row["flow_ns"] for row in timed),
        "mean_difference_ns": statistics.fmean(differences),
        "worst_difference_ns": max(differences, key=abs),
        "spread_ns": statistics.pstdev(differences),
        "slack_correlation": pearson([row["flow_ns"] for row in timed], [row["signoff_ns"] for row in timed]),
        "shared_with_flow_worst": len({check["endpoint"] for check in worst} & set(chosen)),
        "flow_worst_signoff_unknown": sum(1 for slack in worst_signoff if slack is None),
        "long_nets": {"cap": net_statistics(long_nets, "cap"), "res": net_statistics(long_nets, "res")},
        "short_nets": {"cap": net_statistics(short_nets, "cap"), "res": net_statistics(short_nets, "res")},
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")

    say(f"{summary['label']}: {summary['paths']} paths, sign-off worst {summary['signoff_worst_ns']:.3f} ns, "
        f"flow worst {summary['flow_worst_ns']:.3f} ns")
    say(f"  flow minus sign-off: mean {summary['mean_difference_ns']:+.3f} ns, worst "
        f"{summary['worst_difference_ns']:+.3f} ns, spread {summary['spread_ns']:.3f} ns, "
        f"correlation {summary['slack_correlation']:.3f}")
    for group in ("long_nets", "short_nets"):
        cap = summary[group]["cap"]
        res = summary[group]["res"]
        say(f"  {group.replace('_', ' ')}: {cap['nets']} nets, capacitance ratio {cap['ratio']:.3f} "
            f"(correlation {cap['correlation']:.3f}), resistance ratio {res['ratio']:.3f} "
            f"(correlation {res['correlation']:.3f})")
    say(f"  {summary['shared_with_flow_worst']} of the flow's own worst {len(worst)} are among them")
    say(f"tables in {out}")


if __name__ == "__main__":
    main()
