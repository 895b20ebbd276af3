#!/usr/bin/env python3
# ECO path correlation

"""Compare the setup slack at the ECO's ends in the flow's extraction and
the sign-off's, as written by scripts/eco_paths.tcl, and print a summary
and the worst ends as an RST table."""

import argparse
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            end, slack = line.rstrip("\n").split("\t")
            slacks[end] = float(slack)
    if not slacks:
        raise SystemExit(f"eco_paths: no ends in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's end slacks in two extractions.")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    flow = read(args.flow)
    signoff = read(args.signoff)
    if set(flow) != set(signoff):
        raise SystemExit(f"eco_paths: the two runs time different ends ({len(flow)} and {len(signoff)})")
    diffs = {end: flow[end] - signoff[end] for end in flow}
    print(f"{len(diffs)} ends; flow less sign-off: mean {statistics.mean(diffs.values()):+.3f} ns, "
          f"worst {max(diffs.values(), key=abs):+.3f} ns; worst slack flow {min(flow.values()):+.3f} ns, "
          f"sign-off {min(signoff.values()):+.3f} ns")
    print()
    rows = sorted(signoff, key=signoff.get)[:args.count]
    width = max(len(end) for end in rows)
    rule = f"{'=' * width} ======== ======== ========"
    print(rule)
    print(f"{'End':<{width}} Flow     Sign-off Diff.")
    print(rule)
    for end in rows:
        print(f"{end:<{width}} {flow[end]:+.3f}   {signoff[end]:+.3f}   {diffs[end]:+.3f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
