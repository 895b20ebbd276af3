#!/usr/bin/env python3
"""Base layer comparison of two GDS files"""

import argparse
import sys
import time

import klayout.db as db

# The kit's routing layers, with every datatype (drawing, pin, text, fill):
# Metal1 to Metal5, TopMetal1 and 2, and the vias between them. Every other
# layer lies below Metal1 or marks the cells, and must not change.
ROUTING_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the layout before the change")
    parser.add_argument("--changed", required=True, help="GDS of the layout after the change")
    parser.add_argument("--report", help="table of every compared layer")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--move", help="write a copy of --start with this instance of the top moved 0.48 um, and stop")
    args = parser.parse_args()

    start = load(args.start)
    if args.move:
        top = start.top_cell()
        for instance in top.each_inst():
            if instance.cell.name == args.move or instance.property("NAME") == args.move:
                break
        else:
            names = [instance.cell.name for instance in top.each_inst()][:5]
            sys.exit(f"layer_compare: no instance of {args.move} in the top (first: {names})")
        instance.transform(db.Trans(int(round(0.48 / start.dbu)), 0))
        start.write(args.changed)
        print(f"layer_compare: {args.changed} has one {args.move} moved 0.48 um")
        return

    changed = load(args.changed)
    if start.top_cell().name != changed.top_cell().name:
        sys.exit(f"layer_compare: top cells {start.top_cell().name} and {changed.top_cell().name}")
    start_layers = layers_of(start)
    changed_layers = layers_of(changed)
    compared = sorted(layer for layer in set(start_layers) | set(changed_layers)
                      if layer[0] not in ROUTING_LAYERS)
    if not compared:
        sys.exit("layer_compare: no layer below Metal1 in either file")

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    differing = 0
    for layer in compared:
        began = time.time()
        regions = []
        for layout, layers in ((start, start_layers), (changed, changed_layers)):
            if layer in layers:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(layers[layer]), store))
            else:
                regions.append(db.Region())
        difference = regions[0] ^ regions[1]
        count = difference.count()
        shapes = [region.count() for region in regions]
        rows.append((layer, shapes[0], shapes[1], count))
        if count:
            differing += 1
        print(f"layer_compare: {layer[0]}/{layer[1]}: {shapes[0]} and {shapes[1]} shapes, "
              f"{count} differ ({time.time() - began:.1f} s)", flush=True)

    if args.report:
        with open(args.report, "w") as report:
            report.write("layer\tdatatype\tstart_shapes\tchanged_shapes\tdiffering\n")
            for layer, first, second, count in rows:
                report.write(f"{layer[0]}\t{layer[1]}\t{first}\t{second}\t{count}\n")
    if differing:
        print(f"FAIL layer_compare: {differing} of {len(rows)} layers below Metal1 differ")
        sys.exit(1)
    print(f"PASS layer_compare: {len(rows)} layers below Metal1 equal")


if __name__ == "__main__":
    main()
