# Partition port budgets from the timer's SDC

import re
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{clk\}\]((?: -\S+)*?)"
                   r"(?: -reference_pin \[get_pins \{[^}]*\}\])? \[get_ports \{([^}]+)\}\]$")
CLOCK = re.compile(r"^create_clock -name clk -period ([0-9.]+) ")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) ([0-9.]+) ")
DERATE = re.compile(r"^set_timing_derate -(early|late)(?: -(cell_delay|net_delay|cell_check))? ([0-9.]+)$")


class BudgetError(ValueError):
    pass


def read_budgets(path):
    """Budgets of one mode from the SDC that the timer writes back.

    The timer writes one line a port and side once the partition's own
    constraints are read, so every pattern of the constraint file is
    already expanded. Returns the clock and a table of ports, each with its
    direction and its maximum and minimum outside delay in ns.
    """
    path = Path(path)
    clock = {"period": None, "setup": None, "hold": None, "late": None, "early": None}
    ports = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if match := CLOCK.match(line):
            clock["period"] = float(match.group(1))
        elif match := UNCERTAINTY.match(line):
            clock[match.group(1)] = float(match.group(2))
        elif match := DERATE.match(line):
            if match.group(2) in (None, "cell_delay"):
                clock[match.group(1)] = float(match.group(3))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise BudgetError(f"unparsed line in {path}: {line}")
            kind, value, flags, port = match.groups()
            flags = flags.split()
            sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
            if "-clock_fall" in flags:
                raise BudgetError(f"a budget against the falling edge in {path}: {line}")
            entry = ports.setdefault(port, {"direction": "input" if kind == "input" else "output"})
            if entry["direction"] != ("input" if kind == "input" else "output"):
                raise BudgetError(f"{port} has input and output delays in {path}")
            for side in sides:
                if side in entry:
                    raise BudgetError(f"{port} has two {side} budgets in {path}")
                entry[side] = float(value)
    absent = [name for name, value in clock.items() if value is None]
    if absent:
        raise BudgetError(f"no {', '.join(absent)} in {path}")
    if not ports:
        raise BudgetError(f"no port budget in {path}")
    for port, entry in ports.items():
        for side in ("max", "min"):
            if side not in entry:
                raise BudgetError(f"{port} has no {side} budget in {path}")
    return clock, ports
