#!/usr/bin/env python3
# Budget timing model of the partition

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from port_budgets import BudgetError, read_budgets  # noqa: E402

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{\s*$')


def say(text):
    print(f"budget model: {text}", flush=True)


def block_end(lines, start):
    """Index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise BudgetError(f"unclosed group from line {start + 1}")


def groups(lines, start, end, head):
    """Spans of the groups inside lines start..end whose first line matches head."""
    found = []
    index = start + 1
    while index < end:
        if re.match(head, lines[index]):
            close = block_end(lines, index)
            found.append((index, close))
            index = close + 1
        else:
            index += 1
    return found


def transitions(lines, arc):
    """The transition tables of one timing group."""
    kept = []
    for start, close in groups(lines, arc[0], arc[1], r"^\s*(rise|fall)_transition\("):
        kept += lines[start:close + 1]
    return kept


def constraint(indent, kind, value):
    pad = indent + "  "
    return [f"{indent}timing() {{", f'{pad}related_pin : "clk";', f"{pad}timing_type : {kind};",
            f'{pad}rise_constraint(scalar) {{ values("{value:.5f}"); }}',
            f'{pad}fall_constraint(scalar) {{ values("{value:.5f}"); }}', f"{indent}}}"]


def delay(indent, value, tables, early):
    pad = indent + "  "
    return [f"{indent}timing() {{", f'{pad}related_pin : "clk";', f"{pad}timing_type : rising_edge;",
            *([f'{pad}sdf_cond : "1\'b1";'] if early else []),
            f'{pad}cell_rise(scalar) {{ values("{value:.5f}"); }}',
            f'{pad}cell_fall(scalar) {{ values("{value:.5f}"); }}', *tables, f"{indent}}}"]


def main():
    parser = argparse.ArgumentParser(description="Write the partition's budget timing model for the top's flow.")
    parser.add_argument("--lib", type=Path, required=True, help="the partition's timing view of the corner")
    parser.add_argument("--budgets", type=Path, required=True, help="SDC written back by the timer")
    parser.add_argument("--reference", type=Path, required=True,
                        help="reference register with its early and late clock latency")
    parser.add_argument("--name", required=True, help="library name")
    parser.add_argument("--setup-margin", type=float, default=0.0,
                        help="ns by which the model's setup side is tighter than the budgets")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        clock, budgets = read_budgets(args.budgets)
        fields = args.reference.read_text().split()
        if len(fields) != 3:
            raise BudgetError(f"unparsed reference in {args.reference}")
        reference, early, late = fields[0], float(fields[1]), float(fields[2])
        lines = args.lib.read_text().splitlines()
        say(f"{len(budgets)} ports budgeted in {args.budgets.name}, period {clock['period']} ns, "
            f"reference {reference} at {early:.3f} to {late:.3f} ns, setup margin {args.setup_margin:.3f} ns")

        # Each value makes the check or arrival at the partition pin equal
        # to the port's budget against the reference register. The top's
        # clock uncertainty and derates come on top of a Liberty value, so
        # they are taken off here.
        period, setup, hold = clock["period"], clock["setup"], clock["hold"]
        margin = args.setup_margin
        values = {}
        for port, entry in budgets.items():
            if entry["direction"] == "input":
                values[port] = (period - setup - late - entry["max"] + margin, early + entry["min"] - hold)
            else:
                values[port] = ((early + period - setup - entry["max"] + margin) / clock["late"],
                                (late + hold - entry["min"]) / clock["early"])

        # Replace the timing groups of every data pin, keeping its loads,
        # limits and output transitions.
        out = []
        seen = set()
        index = 0
        while index < len(lines):
            match = PIN.match(lines[index])
            if not match or match.group(2) == "clk":
                out.append(lines[index])
                index += 1
                continue
            indent, port = match.groups()
            close = block_end(lines, index)
            arcs = groups(lines, index, close, r"^\s*timing\(\) \{")
            body = []
            cursor = index
            for start, end in arcs:
                body += lines[cursor:start]
                cursor = end + 1
            body += lines[cursor:close]
            if port not in budgets:
                raise BudgetError(f"pin {port} of the view has no budget")
            direction = budgets[port]["direction"]
            if f"direction : {direction};" not in " ".join(line.strip() for line in body):
                raise BudgetError(f"pin {port} is no {direction} in the view")
            pad = indent + "  "
            if direction == "input":
                body += constraint(pad, "setup_rising", values[port][0])
                body += constraint(pad, "hold_rising", values[port][1])
            else:
                late_arcs = [arc for arc in arcs if not any("sdf_cond" in line for line in lines[arc[0]:arc[1]])]
                if not late_arcs:
                    raise BudgetError(f"output {port} has no clock arc in the view")
                tables = transitions(lines, late_arcs[0])
                body += delay(pad, values[port][0], tables, early=False)
                body += delay(pad, values[port][1], tables, early=True)
            out += body + [lines[close]]
            seen.add(port)
            index = close + 1

        missing = sorted(set(budgets) - seen)
        if missing:
            raise BudgetError(f"{len(missing)} budgeted ports missing from the view, first {missing[0]}")
        text = "\n".join(out) + "\n"
        text, count = re.subn(r"^library \(\S+\) \{", f"library ({args.name}) {{", text, count=1, flags=re.M)
        if count != 1:
            raise BudgetError(f"no library group in {args.lib}")
        text = re.sub(r"^/\*.*\*/\n", "", text, count=1)
        args.out.write_text(f"/* Budget timing model, written by scripts/budget_model.py from {args.lib.name} "
                            f"and {args.budgets.name} */\n" + text)
    except (BudgetError, OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1
    worst = min(values.items(), key=lambda item: item[1][0] if budgets[item[0]]["direction"] == "input" else 9e9)
    say(f"wrote {args.out.name}: {len(seen)} pins, smallest setup check {worst[1][0]:.3f} ns at {worst[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
