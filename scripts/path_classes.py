#!/usr/bin/env python3
# Failing endpoints by path class

import argparse
import re
import sys
from pathlib import Path

# Classes in order, the first match wins. Each rule gives a pattern for the
# start point and one for the end point.
CLASSES = [
    ("normalizers, divider", r"^u_norm_\w+\.", r"^u_norm_\w+\.g_divider"),
    ("normalizers, energy sum", r"^u_norm_\w+\.", r"^u_norm_\w+\.energy"),
    ("normalizers, numerators", r"^u_norm_\w+\.", r"^u_norm_\w+\.numerator"),
    ("normalizers, squares and roots", r"^u_norm_\w+\.", r"^u_norm_\w+\."),
    ("memory read and inputs", r".", r"u_macro/"),
    ("memory read and inputs", r"u_macro/", r"."),
    ("row-copy stages", r".", r"^u_part_\w+/(dsp|cmd)_"),
    ("row-copy stages", r"^dsp_", r"."),
    ("result and credit paths", r"^u_part_\w+/res_|^u_part_\w+/sts_", r"."),
    ("result and credit paths", r".", r"^u_part_\w+/res_credit|^res_|^sts_"),
    ("ports", r"^[a-z_]+(\[\d+\])?$", r"."),
    ("ports", r".", r"^[a-z_]+(\[\d+\])?$"),
    ("output unit", r"^u_output\.", r"^u_output\."),
    ("partition, lanes and winner", r"^(g_lane|u_winner|u_pass)", r"^(g_lane|u_winner|u_pass)"),
    ("partition, drain", r"^u_drain\.", r"^u_drain\."),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Sort the failing endpoints of timing sessions by path class.")
    parser.add_argument("listings", nargs="+", type=Path, help="LEVEL=FILE, the endpoint lists of path_classes.tcl")
    args = parser.parse_args()
    rows = []
    for item in args.listings:
        level, _, path = str(item).partition("=")
        if not path or not Path(path).is_file():
            print(f"FAIL no endpoint list in {item}, give LEVEL=FILE")
            return 1
        classes = {}
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 3:
                print(f"FAIL {path}:{number}: unreadable line {line!r}")
                return 1
            start, end, slack = fields[0], fields[1], float(fields[2])
            name = classify(start, end)
            count, worst, path_text = classes.get(name, (0, None, ""))
            if worst is None or slack < worst:
                worst, path_text = slack, f"{start} to {end}"
            classes[name] = (count + 1, worst, path_text)
        for name, (count, worst, path_text) in sorted(classes.items(), key=lambda item: item[1][1]):
            rows.append((level, name, count, worst, path_text))
        print(f"{level}: {sum(c for c, _, _ in classes.values())} endpoints in {len(classes)} classes", file=sys.stderr)
    heads = ("Level", "Class", "Endpoints", "Worst (ns)", "Worst path")
    cells = [(level, name, str(count), f"{worst:+.3f}", path) for level, name, count, worst, path in rows]
    widths = [max(len(head), *(len(row[i]) for row in cells)) for i, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for row in cells:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
