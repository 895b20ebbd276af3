#!/usr/bin/env python3
"""Router violation markers of every route of a layout"""

import argparse
import re
import sys

MARKER = re.compile(r"^violation type:\s*(\S.*)$")
LEADING_COUNT = re.compile(r"^(\d+) markers?\b")


def count_markers(path):
    """The markers of one router report. A line that is neither a marker nor
    one of its indented details is an error."""
    markers = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            match = MARKER.match(text)
            if match:
                markers.append(match.group(1).strip())
            elif text.strip() and not (text[0] in " \t" and markers):
                raise ValueError(f"{path}:{number}: unparsed line: {text[:80]}")
    return markers


def read_count(path):
    """The router's own count of its markers, written beside a report."""
    with open(path) as summary:
        text = summary.read()
    match = re.fullmatch(r"markers (\d+)\n?", text)
    if not match:
        raise ValueError(f"{path}: no marker count in {text[:40]!r}")
    return int(match.group(1))


def read_pending(path):
    rows = {}
    with open(path) as listing:
        for line in listing:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.rstrip("\n").partition(" ")
                rows[key] = reason.strip()
    return rows


def listed(key, rows):
    """The reason of the pending row that names a key, with * matching
    anything, or None."""
    for row, reason in rows.items():
        pattern = "^" + ".*".join(re.escape(part) for part in row.split("*")) + "$"
        if re.match(pattern, key):
            return reason
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the level's name in the pending list")
    parser.add_argument("--pending", required=True, help="the pending list")
    parser.add_argument("routes", nargs="+", metavar="ROUTE=REPORT[,COUNT]",
                        help="each route that lays wires of the layout, its router report and, where the "
                             "router wrote one, the file of its own marker count")
    args = parser.parse_args()

    rows = read_pending(args.pending)
    failed = 0
    known = 0
    for entry in args.routes:
        route, _, files = entry.partition("=")
        path, _, count_path = files.partition(",")
        key = f"{args.level}:routing:router_violations:{route}"
        try:
            markers = count_markers(path)
            if count_path and read_count(count_path) != len(markers):
                raise ValueError(f"{path} holds {len(markers)} markers, the router counted {read_count(count_path)}")
        except (OSError, ValueError) as error:
            print(f"FAIL {key}: {error}")
            failed += 1
            continue
        detail = f"{len(markers)} markers in {path}"
        if markers:
            kinds = sorted(set(markers))
            detail += f" ({', '.join(kinds[:5])}{', ...' if len(kinds) > 5 else ''})"
        reason = listed(key, rows) if markers else None
        limit = LEADING_COUNT.match(reason) if reason else None
        if not markers:
            print(f"PASS {key}: {detail}")
        elif limit and len(markers) <= int(limit.group(1)):
            print(f"KNOWN {key}: {detail} (pending: {reason})")
            known += 1
        elif limit:
            print(f"FAIL {key}: {detail}, more than the row's {limit.group(1)} (pending: {reason})")
            failed += 1
        elif reason is not None:
            print(f"FAIL {key}: {detail}, and its pending row opens with no count of markers (pending: {reason})")
            failed += 1
        else:
            print(f"FAIL {key}: {detail}")
            failed += 1
    print(f"Router reports of {args.level}: {len(args.routes)} routes, {failed} failed, {known} known misses let through")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
