#!/usr/bin/env python3
# Metal density of the block's GDS

import argparse
import hashlib
import math
import os
import re
import sys
from pathlib import Path

import klayout.db as db

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

# Kit bounds in percent
# The kit's Magic density script (check_density.py) holds li1 and met1 to
# met4 to 35% to 60% and met5 to 45% to 76%, over 700 um windows stepped by
# 70 um. Its KLayout deck names the window rules m*.pd.1, m*.pd.2a and
# m*.pd.2b but does not code them.
BOUNDS = {"li1": (35, 60), "met1": (35, 60), "met2": (35, 60), "met3": (35, 60), "met4": (35, 60),
          "met5": (45, 76)}
WINDOW = 700.0
STEP = 70.0


def fail(message):
    print(f"metal_density: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"metal_density: {message}", flush=True)


def read_layer_numbers(lyp, names):
    try:
        text = Path(lyp).read_text()
    except OSError as error:
        fail(f"cannot read the kit's layer properties: {error}")
    numbers = {}
    for name in names:
        match = re.search(rf"<name>{re.escape(name)}\.drawing\b[^<]*</name>\s*<source>(\d+)/(\d+)@", text)
        if not match:
            fail(f"{lyp} has no {name}.drawing layer")
        numbers[name] = (int(match[1]), int(match[2]))
    return numbers


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = float(obj) * dbu * dbu


def tile_areas(layout, top, layer_index, frame, threads):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.frame = frame
    processor.tile_origin(frame.left, frame.bottom)
    processor.tile_size(STEP, STEP)
    processor.input("metal", layout, top.cell_index(), layer_index)
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, metal.area(_tile.bbox))")
    processor.execute("metal density")
    return receiver.areas


def window_densities(areas, frame):
    columns = math.ceil(frame.width() / STEP - 1e-9)
    rows = math.ceil(frame.height() / STEP - 1e-9)
    span = round(WINDOW / STEP)
    if columns < span or rows < span:
        fail(f"the block ({frame.width():g} x {frame.height():g} um) is smaller than one {WINDOW:g} um window")
    missing = [(ix, iy) for ix in range(columns) for iy in range(rows) if (ix, iy) not in areas]
    if missing:
        fail(f"{len(missing)} tiles gave no area, the first at {missing[0]}")

    # Slide the window a tile at a time, the last ones over the partial tiles
    # at the north and east edges, each divided by the area it covers
    windows = []
    for ix in range(columns - span + 1):
        for iy in range(rows - span + 1):
            left = frame.left + ix * STEP
            bottom = frame.bottom + iy * STEP
            width = min(left + WINDOW, frame.right) - left
            height = min(bottom + WINDOW, frame.top) - bottom
            metal = sum(areas[(x, y)] for x in range(ix, ix + span) for y in range(iy, iy + span))
            windows.append((100 * metal / (width * height), left, bottom))
    return windows


def main():
    parser = argparse.ArgumentParser(description="Measure the routing layers' density over the block and its windows.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.tech/klayout/tech/sky130A.lyp"),
                        help="the kit's KLayout layer properties, for the layer numbers")
    parser.add_argument("--top", default="gaggenau_trk")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    numbers = read_layer_numbers(args.lyp, LAYERS)

    # Read the GDS
    if not Path(args.gds).is_file() or Path(args.gds).stat().st_size == 0:
        fail(f"{args.gds} is missing or empty")
    say(f"reading {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    frame = top.dbbox()
    if frame.empty() or frame.area() == 0:
        fail(f"the cell {args.top} is empty")
    sram_cells = sorted({layout.cell(i).name for i in top.each_child_cell()
                         if layout.cell(i).name.startswith("sky130_sram_")})
    say(f"{args.top}: {frame.width():g} x {frame.height():g} um, SRAM cells counted with the block: "
        + (", ".join(sram_cells) or "none"))

    # Measure each layer on 70 um tiles, then over the windows
    results = []
    for name in LAYERS:
        layer, datatype = numbers[name]
        index = layout.find_layer(layer, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            fail(f"no shapes on {name} ({layer}/{datatype}) in {args.gds}")
        areas = tile_areas(layout, top, index, frame, args.threads)
        windows = window_densities(areas, frame)
        block = 100 * sum(areas.values()) / frame.area()
        low = min(windows)
        high = max(windows)
        below = sum(1 for density, _, _ in windows if density < BOUNDS[name][0])
        above = sum(1 for density, _, _ in windows if density > BOUNDS[name][1])
        results.append((name, layer, datatype, block, low, high, below, above, len(windows)))
        say(f"{name} ({layer}/{datatype}): block {block:.1f}%, windows {low[0]:.1f}% to {high[0]:.1f}%, "
            f"{below} below and {above} above {BOUNDS[name][0]}% to {BOUNDS[name][1]}% of {len(windows)}")

    # Write the table
    lines = [
        f"gds {args.gds}",
        f"sha256 {digest(args.gds)}",
        f"top {args.top}, {frame.width():g} x {frame.height():g} um, SRAM cells included",
        f"window {WINDOW:g} um stepped by {STEP:g} um, drawing datatypes",
        "",
        f"{'layer':<6} {'gds':>6} {'block':>7} {'lowest':>7} {'at x, y':>12} {'highest':>7} {'at x, y':>12} "
        f"{'bounds':>9} {'below':>5} {'above':>5} {'windows':>7}",
    ]
    for name, layer, datatype, block, low, high, below, above, count in results:
        lines.append(f"{name:<6} {f'{layer}/{datatype}':>6} {block:6.1f}% {low[0]:6.1f}% "
                     f"{f'{low[1]:g}, {low[2]:g}':>12} {high[0]:6.1f}% {f'{high[1]:g}, {high[2]:g}':>12} "
                     f"{f'{BOUNDS[name][0]}-{BOUNDS[name][1]}%':>9} {below:>5} {above:>5} {count:>7}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
