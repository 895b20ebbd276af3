#!/usr/bin/env python3
# Layer resistance and capacitance from routed layouts and their extraction

import argparse
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rc_compare import read_spef  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Sign-off's via resistances, ohms per cut, as in the kit's technology LEF.
CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}

VIA_CUT = re.compile(r"^(Via[1-4]|TopVia[12])(_|$)")


def say(text):
    print(text, flush=True)


def read_def(path):
    """Routed length (um) of each layer and vias of each cut layer, by net."""
    nets = {}
    units = 1000.0
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                break
        text = []
        for line in layout:
            if line.startswith("END NETS"):
                break
            text.append(line)
    for statement in "".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        net = {"length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0), "clock": False}
        layer = None
        last = None
        position = 2
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[position + 1]
                last = None
                position += 2
                continue
            if word == "USE" and words[position + 1] == "CLOCK":
                net["clock"] = True
            if word == "NONDEFAULTRULE":
                net["clock"] = True
            if word == "RECT":
                position += 6
                continue
            if word == "(" and layer:
                x, y = words[position + 1], words[position + 2]
                end = words.index(")", position)
                if last is None:
                    point = (float(x), float(y))
                else:
                    point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    if layer in net["length"]:
                        net["length"][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
                position = end + 1
                continue
            match = VIA_CUT.match(word)
            if match and layer:
                net["vias"][match.group(1)] += 1
            position += 1
        nets[name] = net
    return nets


def nonnegative_fit(matrix, values):
    """Least squares with every coefficient at 0 or more."""
    free = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        coefficients, *_ = numpy.linalg.lstsq(matrix[:, free], values, rcond=None)
        solution[free] = coefficients
        if coefficients.min() >= 0:
            return solution
        free.pop(int(numpy.argmin(coefficients)))


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire values to the sign-off's extraction.")
    parser.add_argument("--layout", action="append", required=True, type=Path, help="routed DEF, one a level")
    parser.add_argument("--spef", action="append", required=True, type=Path,
                        help="sign-off's slow extraction, in the order of --layout")
    parser.add_argument("--tcl", type=Path, help="write the fitted values as a Tcl file here")
    args = parser.parse_args()

    # gather nets with wire from every level
    signal_rows = []
    clock_rows = []
    for layout, spef in zip(args.layout, args.spef):
        say(f"reading {layout}")
        routed = read_def(layout)
        say(f"reading {spef}")
        extracted = read_spef(spef, set(routed))
        used = 0
        for name, net in routed.items():
            if name not in extracted or sum(net["length"].values()) <= 0:
                continue
            row = ([net["length"][layer] for layer in LAYERS], [net["vias"][cut] for cut in CUTS],
                   extracted[name][0], extracted[name][1])
            (clock_rows if net["clock"] else signal_rows).append(row)
            used += 1
        say(f"  {used} routed nets")

    lengths = numpy.array([row[0] for row in signal_rows])
    vias = numpy.array([row[1] for row in signal_rows], dtype=float)
    caps = numpy.array([row[2] for row in signal_rows])
    resistances = numpy.array([row[3] for row in signal_rows])
    via_ohms = vias @ numpy.array([CUT_OHMS[cut] for cut in CUTS])
    used_layers = [index for index, layer in enumerate(LAYERS) if lengths[:, index].sum() > 0]

    # capacitance per micron of each layer
    cap_fit = numpy.zeros(len(LAYERS))
    cap_fit[used_layers] = nonnegative_fit(lengths[:, used_layers], caps)
    residual = caps - lengths @ cap_fit
    say(f"signal nets: {len(caps)}, capacitance fit error {numpy.sqrt(numpy.mean(residual ** 2)):.2f} fF rms, "
        f"total {(lengths @ cap_fit).sum() / caps.sum():.3f} of the extraction")

    # resistance per micron, with the vias at the sign-off's values
    res_fit = numpy.zeros(len(LAYERS))
    res_fit[used_layers] = nonnegative_fit(lengths[:, used_layers], resistances - via_ohms)
    say(f"  resistance: vias {via_ohms.sum() / resistances.sum():.2f} of the extraction, total fitted "
        f"{(lengths @ res_fit + via_ohms).sum() / resistances.sum():.3f}")

    # vias left free, as a check
    free = nonnegative_fit(numpy.hstack([lengths[:, used_layers], vias]), resistances)
    free_cuts = dict(zip(CUTS, free[len(used_layers):]))
    say("  vias fitted freely: " + ", ".join(f"{cut} {ohms:.1f}" for cut, ohms in free_cuts.items()))

    say(f"{'layer':10} {'um':>10} {'ohm/um':>8} {'fF/um':>7}")
    for index, layer in enumerate(LAYERS):
        say(f"{layer:10} {lengths[:, index].sum():10.0f} {res_fit[index]:8.4f} {cap_fit[index]:7.4f}")

    # Fit whole nets of each kind, vias included, through the origin. The
    # squares weigh the long nets most, whose vias are fewest per micron.
    wires = {}
    for kind, rows in (("signal", signal_rows), ("clock", clock_rows)):
        length = numpy.array([sum(row[0]) for row in rows])
        farads = numpy.array([row[2] for row in rows])
        ohms = numpy.array([row[3] for row in rows])
        square = (length ** 2).sum()
        wires[kind] = ((length * ohms).sum() / square, (length * farads).sum() / square)
        say(f"{kind} wires: {len(rows)} nets, {length.sum():.0f} um, {wires[kind][0]:.4f} ohm/um, "
            f"{wires[kind][1]:.4f} fF/um, against {ohms.sum() / length.sum():.4f} and "
            f"{farads.sum() / length.sum():.4f} in total")

    if args.tcl:
        write_tcl(args.tcl, cap_fit, res_fit, used_layers, wires)
        say(f"wrote {args.tcl}")


def write_tcl(path, cap_fit, res_fit, used_layers, wires):
    # Metal1 carries no routed wire, so it keeps the platform's values.
    platform = {"Metal1": (8.54576e-03, 1e-10)}
    lines = ["# Wire values for estimates", "",
             "# Kilohms and picofarads per micron, or kilohms per cut, fitted to the",
             "# sign-off's slow extraction of the routed layouts of both levels",
             "# (scripts/fit_layer_rc.py). Every corner takes the slow corner's values.",
             "# Set by corner, the global-route estimate of the layout tool gave the",
             "# slow corner less capacitance than the same values set for all corners."]
    for index, layer in enumerate(LAYERS[:5]):
        resistance, capacitance = (res_fit[index] / 1000, cap_fit[index] / 1000) if index in used_layers \
            else platform[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
    lines += [f"set_wire_rc -{kind} -resistance {wires[kind][0] / 1000:.5e} -capacitance {wires[kind][1] / 1000:.5e}"
              for kind in ("signal", "clock")]
    lines.append("")
    lines += [f"set_layer_rc -via {cut} -resistance {CUT_OHMS[cut] / 1000:.4e}" for cut in CUTS]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
