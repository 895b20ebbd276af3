#!/usr/bin/env python3
# Layout picture of the block or the partition

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# Colours of the units, by the first part of an instance's name. Cells of
# other units are grey, memories dark grey, and fill cells, antenna diodes
# and the supply grid are left out.
UNITS = {
    "u_norm_left": (214, 39, 40), "u_norm_right": (255, 127, 14), "u_output": (44, 160, 44),
    "u_dispatch": (31, 119, 180), "u_staging_left": (148, 103, 189), "u_staging_right": (148, 103, 189),
    "u_input_left": (23, 190, 207), "u_input_right": (23, 190, 207),
    "g_lane": (214, 39, 40), "u_winner": (255, 127, 14), "u_drain": (44, 160, 44), "u_pass": (31, 119, 180),
    "u_rowbuf": (148, 103, 189),
}
OTHER = (150, 150, 150)
MEMORY = (70, 70, 70)
PARTITION = (235, 235, 235)
BACKGROUND = (255, 255, 255)
ADDED = (0, 0, 0)
MARK = 3
SKIPPED = re.compile(r"fill|antenna|tap|decap")


def say(text):
    print(f"layout_picture: {text}", flush=True)


def lef_sizes(paths):
    """Width and height in um of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    """Die size in um, and each placed component as name, master, x, y, orientation."""
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = (int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    components = [(name.replace("\\", ""), master, int(x) / units, int(y) / units, orient)
                  for name, master, x, y, orient in pattern.findall(section)]
    return (width, height), components


def box(x, y, width, height, orient):
    """Outline of a component placed at x, y in DEF terms."""
    if orient in ("N", "S", "FN", "FS"):
        return x, y, x + width, y + height
    return x, y, x + height, y + width


def flip(inner, outer_box, outer_orient, size):
    """Box of an inner component inside a partition placed with outer_orient."""
    x0, y0, x1, y1 = inner
    ox, oy, _, _ = outer_box
    width, height = size
    if outer_orient == "N":
        return ox + x0, oy + y0, ox + x1, oy + y1
    if outer_orient == "FS":
        return ox + x0, oy + height - y1, ox + x1, oy + height - y0
    raise ValueError(f"no picture for a partition placed {outer_orient}")


def colour(name, master, sizes_memory):
    if master in sizes_memory:
        return MEMORY
    head = re.match(r"[A-Za-z_]+", name)
    unit = name.split(".")[0].split("[")[0] if head else ""
    return UNITS.get(unit, OTHER)


def main():
    parser = argparse.ArgumentParser(description="Draw the top with its partitions, cells coloured by unit.")
    parser.add_argument("--top-def", type=Path, help="the top's DEF; without it the partition is drawn alone")
    parser.add_argument("--part-def", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--partition", default="sme_part")
    parser.add_argument("--memory", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--start-def", type=Path,
                        help="the top's DEF before an ECO: cells that it lacks are drawn in black, enlarged")
    parser.add_argument("--window", help="draw only this box of the top, X0,Y0,X1,Y1 in um")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    for name in (args.partition, args.memory):
        if name not in sizes:
            say(f"FAIL no LEF size of {name}")
            return 1
    if not args.top_def:
        sizes[args.partition] = def_components(args.part_def)[0]
    part_size, part = def_components(args.part_def)
    if args.top_def:
        (die_width, die_height), top = def_components(args.top_def)
    else:
        (die_width, die_height), top = part_size, [("partition", args.partition, 0.0, 0.0, "N")]
    left, bottom, right, top_edge = 0.0, 0.0, die_width, die_height
    if args.window:
        left, bottom, right, top_edge = (float(value) for value in args.window.split(","))
    scale = args.width / (right - left)
    height = int((top_edge - bottom) * scale) + 1
    pixels = [[BACKGROUND] * args.width for _ in range(height)]

    def fill(rectangle, rgb):
        x0, y0, x1, y1 = rectangle
        x0, x1, y0, y1 = x0 - left, x1 - left, y0 - bottom, y1 - bottom
        if x1 < 0 or y1 < 0:
            return
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(args.width, int(x1 * scale) + 1)):
                line[column] = rgb

    # partitions first, with their own cells and memories
    drawn = 0
    for name, master, x, y, orient in top:
        if master != args.partition:
            continue
        outer = box(x, y, *sizes[master], orient)
        fill(outer, PARTITION)
        for inner_name, inner_master, ix, iy, inner_orient in part:
            if SKIPPED.search(inner_master) or inner_master not in sizes:
                continue
            inner = box(ix, iy, *sizes[inner_master], inner_orient)
            fill(flip(inner, outer, orient, part_size), colour(inner_name, inner_master, {args.memory}))
            drawn += 1

    # then the spine, and last the cells that the start lacks, each at least
    # MARK pixels wide so that a single gate shows
    start = {name for name, *_ in def_components(args.start_def)[1]} if args.start_def else None
    added = []
    for name, master, x, y, orient in top:
        if master == args.partition or SKIPPED.search(master) or master not in sizes:
            continue
        if start is not None and name not in start:
            added.append(box(x, y, *sizes[master], orient))
            continue
        fill(box(x, y, *sizes[master], orient), colour(name, master, {args.memory}))
        drawn += 1
    if start is not None:
        if not added:
            say("FAIL the DEF has no cell that the start lacks")
            return 1
        reach = MARK / scale / 2
        for x0, y0, x1, y1 in added:
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            fill((min(x0, cx - reach), min(y0, cy - reach), max(x1, cx + reach), max(y1, cy + reach)), ADDED)
        say(f"{len(added)} cells that the start lacks drawn in black")

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)
    args.out.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))
    say(f"{drawn} cells and memories drawn, {args.width} x {height} pixels, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
