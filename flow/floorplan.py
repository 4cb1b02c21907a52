#!/usr/bin/env python3
# Floorplan generator

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Die and keep-out
KEEPOUT_SIZE = 300.0
CORE_MARGIN = 10.0
OUTLINE_RATIO = (1.0, 1.25)

# Macro rows
# Every macro keeps one channel from its neighbours, the core's edges and the
# keep-out. The south band below the first row carries the write ports and
# the AXI pins.
#
# Each row packs its west group from the west edge and its east group from
# the east edge. In the south row the pilot SRAM sits in the west, beside the
# TDC pins and the mappers whose stage 6 results address it. The two count
# banks sit side by side in the east, beside the decoder pins that the packer
# drives, and the stretch between the groups is left to the AXI slave and
# register file under their pins. A fourth histogram SRAM joins the pilot in
# the west group. The north row holds the first three histogram SRAMs, and a
# fifth or later hypothesis needs a third row.
CHANNEL = 70.0
SOUTH_BAND = 230.0
ROW_GRID = 10.0
ROWS = [
    {"name": "south", "orient": "R0", "west": ["pilot", "hist3"], "east": ["bank0", "bank1"]},
    {"name": "north", "orient": "MX", "west": ["hist0", "hist1", "hist2"], "east": []},
    {"name": "third", "orient": "MX", "west": ["hist4", "hist5", "hist6"], "east": []},
]
MACRO_ROLES = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": "hist",
    "sky130_sram_1kbyte_1rw1r_8x1024_8": "pilot",
    "sky130_sram_1kbyte_1rw1r_32x256_8": "bank",
}

# Power straps
# The met5 straps of pdn.tcl, and the halo at which the cell grid's met4
# stripes stop short of an SRAM. A strap that runs across the end of those
# stripes leaves them without vias, so the hanging rows are moved down until
# their edges clear every strap by a margin.
STRAP_PITCH = 27.2
STRAP_OFFSET = 13.6
STRAP_WIDTH = 1.6
STRAP_MARGIN = 1.0
GRID_HALO = 2.0

# Utilization
# Taps stand every 28 um along each row (tapcell -distance 14, in alternate
# rows). Timing repair in global placement adds about a tenth to the cells
# after the scan swap (7.9% at three hypotheses).
UTILIZATION_TARGET = 0.45
TAP_PITCH = 28.0
REPAIR_GROWTH = 0.10

# Clock trunk
# The clock pin sits west of the keep-out so that the trunk starts in the
# free part of the north band. The distribution point is the plan's, in the
# middle of the central band.
CLOCK_PIN_OFFSET = 30.0
RESET_PIN_OFFSET = 20.0
DISTRIBUTION_X = 1400.0
TRUNK_SPAN_MAX = 950.0

# The root mux and the trunk repeaters invert, since a single stage is faster
# at ss than the two of a buffer. The trunk's wire costs little against a
# stage, so its spans are long, and the inversions must come to an even count.
# A span of up to 950 um keeps the four-hypothesis trunk (1,842 um) at three
# repeaters, as the three-hypothesis one; at 850 um the parity rule would
# give it five, about 0.56 ns more at ss.
TRUNK_MUX = "sky130_fd_sc_hd__mux2i_4"
TRUNK_MUX_INVERTS = True
TRUNK_BUFFER = "sky130_fd_sc_hd__clkinv_16"

# Shift clock route
# scan_clk enters the south edge below the channel between the count banks
# and follows the trunk's channels to the root mux, buffered at each span.
SCAN_SPAN_MAX = 850.0
SCAN_BUFFER = "sky130_fd_sc_hd__clkbuf_16"

# Pins by edge
PIN_EDGES = {
    "left": ["tdc_ts*", "tdc_valid", "tdc_drop*"],
    "right": ["sym_data*", "sym_valid*", "sym_clk_out", "rst_sym_n"],
    "bottom": ["s_axi_*", "cfg_clk_out", "scan_clk", "scan_en", "test_mode", "scan_in*", "scan_out*"],
    "top": ["clk_core", "rst_n"],
}
PIN_LAYER = {"left": "met3", "right": "met3", "top": "met2", "bottom": "met2"}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_site(tech_lef, site="unithd"):
    text = Path(tech_lef).read_text()
    match = re.search(rf"SITE\s+{site}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    if not match:
        sys.exit(f"error: site {site} not found in {tech_lef}")
    return float(match[1]), float(match[2])


def read_layers(tech_lef):
    text = Path(tech_lef).read_text()
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)\s*;", text, re.M)
    return [name for name, _ in layers]


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_macro_instances(netlist):
    pattern = re.compile(r"^\s*(%s)\s+\\?(\S+)\s*\(" % "|".join(MACRO_ROLES), re.M)
    found = {}
    for master, instance in pattern.findall(Path(netlist).read_text()):
        found.setdefault(MACRO_ROLES[master], []).append((instance, master))
    slots = {}
    for role, instances in found.items():
        instances.sort(key=lambda item: natural_key(item[0]))
        if role == "pilot":
            slots.update({"pilot" if i == 0 else f"pilot{i}": item for i, item in enumerate(instances)})
        else:
            slots.update({f"{role}{i}": item for i, item in enumerate(instances)})
    return slots


def read_cell_area(netlist, cell_lef):
    sizes = read_macro_sizes([cell_lef])
    cells = re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\?\S+\s*\(", Path(netlist).read_text(), re.M)
    area = sum(sizes[cell][0] * sizes[cell][1] for cell in cells)
    scan = 0.0
    for cell in cells:
        flop = re.match(r"sky130_fd_sc_hd__(e?df[a-z]+_\d+)$", cell)
        twin = flop and sizes.get(f"sky130_fd_sc_hd__s{flop[1]}")
        if twin:
            scan += twin[0] * twin[1] - sizes[cell][0] * sizes[cell][1]
    tap = sizes["sky130_fd_sc_hd__tapvpwrvgnd_1"]
    return len(cells), area, scan, tap[0] * tap[1]


def estimate_utilization(core, keepout, macros, cell_area, tap_area, site):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])
    macro_area = sum(m["width"] * m["height"] for m in macros)
    free_area = core_area - keepout_area - macro_area
    taps = free_area / (TAP_PITCH * site[1]) * tap_area
    return (macro_area + taps + cell_area * (1 + REPAIR_GROWTH)) / (core_area - keepout_area)


def snap(value, pitch, origin=0.0, up=False):
    steps = (value - origin) / pitch
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(origin + steps * pitch, 4)


def plan_rows(slots, sizes):
    unplaced = set(slots)
    rows = []
    for row in ROWS:
        groups = {side: [slot for slot in row[side] if slot in slots] for side in ("west", "east")}
        unplaced -= set(groups["west"] + groups["east"])
        if groups["west"] or groups["east"]:
            rows.append({"name": row["name"], "orient": row["orient"], **groups})
    if unplaced:
        sys.exit(f"error: no row for macros {sorted(unplaced)}")

    macros = []
    for row in rows:
        row["macros"] = []
        for side in ("west", "east"):
            for slot in row[side]:
                instance, master = slots[slot]
                width, height = sizes[master]
                row["macros"].append({"slot": slot, "side": side, "instance": instance, "master": master,
                                      "width": width, "height": height, "orient": row["orient"]})
        row["height"] = max(m["height"] for m in row["macros"])
        row["span"] = sum(m["width"] for m in row["macros"]) + CHANNEL * (len(row["macros"]) + 1)
        macros += row["macros"]
    return rows, macros


def place_columns(rows, die_width):
    # Pack the west group from the west edge and the east group from the east
    # edge, one channel apart
    for row in rows:
        west = [m for m in row["macros"] if m["side"] == "west"]
        east = [m for m in row["macros"] if m["side"] == "east"]
        x = CHANNEL
        for macro in west:
            macro["x"] = round(x, 4)
            x += macro["width"] + CHANNEL
        x = die_width - CHANNEL
        for macro in reversed(east):
            x -= macro["width"]
            macro["x"] = round(x, 4)
            x -= CHANNEL
        row["macros"].sort(key=lambda m: m["x"])
        row["east"] = round(max(m["x"] + m["width"] for m in row["macros"]), 4)


def crosses_strap(row, core_y):
    for macro in row["macros"]:
        for edge in (row["y"] - GRID_HALO, row["y"] + macro["height"] + GRID_HALO):
            k = round((edge - core_y - STRAP_OFFSET) / STRAP_PITCH)
            if abs(edge - (core_y + STRAP_OFFSET + k * STRAP_PITCH)) < STRAP_WIDTH / 2 + STRAP_MARGIN:
                return True
    return False


def stack_rows(rows, die_height, core_y):
    # The south row stands on the south band. Rows above it hang from the
    # keep-out, one channel below it, each a band below the one above.
    south, upper = rows[0], rows[1:]
    south["y"] = SOUTH_BAND
    top = die_height - KEEPOUT_SIZE - CHANNEL
    for row in reversed(upper):
        row["y"] = snap(top - row["height"], ROW_GRID)
        while crosses_strap(row, core_y):
            row["y"] -= ROW_GRID
        top = row["y"] - SOUTH_BAND
    for row in rows:
        for macro in row["macros"]:
            macro["y"] = row["y"]
    if upper:
        return upper[0]["y"] - (south["y"] + south["height"])
    return die_height - KEEPOUT_SIZE - (south["y"] + south["height"])


def lowest_height(rows):
    # South band, rows with a band between each, one channel and the keep-out
    height = SOUTH_BAND + sum(row["height"] for row in rows) + SOUTH_BAND * (len(rows) - 1)
    return snap(height + CHANNEL + KEEPOUT_SIZE, ROW_GRID, up=True)


def outline(width, height, site):
    die = [0.0, 0.0, width, height]
    core = [snap(CORE_MARGIN, site[0], up=True), snap(CORE_MARGIN, site[1], up=True)]
    core += [snap(width - CORE_MARGIN, site[0], core[0]), snap(height - CORE_MARGIN, site[1], core[1])]
    keepout = [width - KEEPOUT_SIZE, height - KEEPOUT_SIZE, width, height]
    return die, core, keepout


def trunk_path(rows, die, core, site):
    width, height = die[2], die[3]
    south, upper = rows[0], rows[1:]
    keepout_x = width - KEEPOUT_SIZE
    keepout_y = height - KEEPOUT_SIZE

    # Run west in the north band, down a channel of each row above the
    # central band (the one nearest the distribution point), then to the point
    pin_x = snap(keepout_x - CLOCK_PIN_OFFSET, site[0])
    mux = (pin_x, core[3] - site[1])
    path = [mux]
    above = keepout_y
    channels = []
    for row in reversed(upper):
        gaps = [(left["x"] + left["width"], right["x"]) for left, right in zip(row["macros"], row["macros"][1:])]
        gaps.append((row["east"], core[2]))
        crossings = [(min(max(DISTRIBUTION_X, gap[0] + CHANNEL / 2), gap[1] - CHANNEL / 2), gap) for gap in gaps]
        x, gap = min(crossings, key=lambda crossing: abs(crossing[0] - DISTRIBUTION_X))
        channels.append(gap)
        y = (row["y"] + row["height"] + above) / 2
        path += [(path[-1][0], y), (x, y)]
        above = row["y"]
    central_y = (south["y"] + south["height"] + above) / 2
    path += [(path[-1][0], central_y), (DISTRIBUTION_X, central_y)]

    # Put the first inverter beside the mux, which is too weak for a long wire,
    # then space the rest evenly along the path, the last at its end
    total = path_length(path)
    count = math.ceil(total / TRUNK_SPAN_MAX)
    if (count + 1 + TRUNK_MUX_INVERTS) % 2:
        count += 1
    buffers = [mux] + points_along(path, count)
    return {"pin": (pin_x, height), "mux": mux, "path": path, "buffers": buffers,
            "length": round(total, 1), "spacing": round(total / count, 1), "channels": channels}


def path_length(path):
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(path, path[1:]))


def points_along(path, count):
    # Points that cut a path into equal spans, the last at its end
    lengths = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(path, path[1:])]
    step = sum(lengths) / count
    points = []
    for k in range(1, count + 1):
        target = step * k
        for (a, b), length in zip(zip(path, path[1:]), lengths):
            if target <= length + 1e-6:
                t = target / length if length else 0.0
                points.append((round(a[0] + (b[0] - a[0]) * t, 3), round(a[1] + (b[1] - a[1]) * t, 3)))
                break
            target -= length
    return points


def scan_path(rows, core, site, trunk):
    # Enter below the south row's channel nearest the trunk's own, run north
    # through it to the central band, then join the trunk's path at its
    # channel and follow it back to the mux
    south = rows[0]
    channel_x = trunk["path"][-2][0]
    gaps = [(left["x"] + left["width"], right["x"]) for left, right in zip(south["macros"], south["macros"][1:])]
    gap = min(gaps, key=lambda gap: abs((gap[0] + gap[1]) / 2 - channel_x))
    pin_x = snap((gap[0] + gap[1]) / 2, site[0])
    central_y = trunk["path"][-1][1]
    path = [(pin_x, core[1] + site[1]), (pin_x, central_y)] + list(reversed(trunk["path"][:-1]))

    # Put the first buffer beside the pin, then space the rest evenly, the
    # last beside the mux
    total = path_length(path)
    count = math.ceil(total / SCAN_SPAN_MAX)
    buffers = [path[0]] + points_along(path, count)
    return {"pin": (pin_x, 0.0), "path": path, "buffers": buffers, "length": round(total, 1),
            "spacing": round(total / count, 1)}


def write_outputs(out, figures, rows, macros, layers, trunk, scan):
    out.mkdir(parents=True, exist_ok=True)
    die = figures["die"]
    core = figures["core"]
    keepout = figures["keepout"]

    (out / "floorplan.mk").write_text(
        "export DIE_AREA = 0 0 %g %g\n" % tuple(die[2:]) +
        "export CORE_AREA = %g %g %g %g\n" % tuple(core))

    # Keep-out and channel blockages
    lines = ["# PLL keep-out", "set keepout {%g %g %g %g}" % tuple(keepout), "create_blockage -region $keepout"]
    lines += ["create_obstruction -region $keepout -layer %s" % layer for layer in layers]
    lines += ["", "# Channels between macros"]
    lines += ["create_blockage -soft -region {%g %g %g %g}" % tuple(box) for box in figures["channels"]]
    (out / "blockages.tcl").write_text("\n".join(lines) + "\n")

    # Macros
    lines = []
    for row in rows:
        lines.append(f"# {row['name'].capitalize()} row")
        for macro in row["macros"]:
            lines.append("place_macro -macro_name {%s} -location {%g %g} -orientation %s -exact"
                         % (macro["instance"], macro["x"], macro["y"], macro["orient"]))
        lines.append("")
    (out / "macros.tcl").write_text("\n".join(lines))

    # Pins
    keepout_y = keepout[1]
    regions = {"left": "left:*", "bottom": "bottom:*", "right": "right:%g-%g" % (core[1], keepout_y - CHANNEL)}
    lines = []
    for edge, region in regions.items():
        names = " ".join(PIN_EDGES[edge])
        lines.append(f"# {edge.capitalize()} edge")
        lines.append(f"set_io_pin_constraint -region {region} -pin_names [get_ports {{{names}}}]")
        lines.append("")
    pin_x, pin_y = trunk["pin"]
    lines.append("# Clock and reset beside the keep-out")
    lines.append("place_pin -pin_name clk_core -layer %s -location {%g %g} -force_to_die_boundary"
                 % (PIN_LAYER["top"], pin_x, pin_y))
    lines.append("place_pin -pin_name rst_n -layer %s -location {%g %g} -force_to_die_boundary"
                 % (PIN_LAYER["top"], pin_x - RESET_PIN_OFFSET, pin_y))
    scan_x, scan_y = scan["pin"]
    lines.append("")
    lines.append("# Shift clock at the start of its route")
    lines.append("place_pin -pin_name scan_clk -layer %s -location {%g %g} -force_to_die_boundary"
                 % (PIN_LAYER["bottom"], scan_x, scan_y))
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    # Trunk sites
    lines = ["set clock_mux_site {%g %g}" % trunk["mux"],
             f"set clock_mux_cell {TRUNK_MUX}",
             "set clock_trunk_sites {%s}" % " ".join("{%g %g}" % site for site in trunk["buffers"]),
             f"set clock_trunk_buffer {TRUNK_BUFFER}",
             "set scan_clock_sites {%s}" % " ".join("{%g %g}" % site for site in scan["buffers"]),
             f"set scan_clock_buffer {SCAN_BUFFER}"]
    (out / "trunk.tcl").write_text("\n".join(lines) + "\n")

    (out / "floorplan.json").write_text(json.dumps(
        {**figures, "rows": rows, "macros": macros, "trunk": trunk, "scan_clock": scan,
         "pin_edges": PIN_EDGES, "pin_layers": PIN_LAYER}, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan for the synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--cell-lef", required=True, help="cell LEF, for the cell area")
    parser.add_argument("--allowance", type=float, default=0.0,
                        help="share of the core less the keep-out that the layout adds after the estimate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    site = read_site(args.tech_lef)
    layers = read_layers(args.tech_lef)
    sizes = read_macro_sizes(args.macro_lef)
    missing = [master for master in MACRO_ROLES if master not in sizes]
    if missing:
        sys.exit(f"error: no LEF for {missing}")

    # Find the macros and their rows
    slots = read_macro_instances(args.netlist)
    if not slots:
        sys.exit(f"error: no SRAM macro in {args.netlist}")
    print("macros: " + ", ".join(f"{slot} {slots[slot][0]}" for slot in sorted(slots, key=natural_key)), flush=True)
    rows, macros = plan_rows(slots, sizes)

    # Read the cells, with each flop at its scan twin's size
    count, area, scan, tap_area = read_cell_area(args.netlist, args.cell_lef)
    cell_area = area + scan
    macro_area = sum(m["width"] * m["height"] for m in macros)
    print("%d cells, %.3f mm2 with scan flops, macros %.3f mm2" % (count, cell_area / 1e6, macro_area / 1e6), flush=True)

    # Take the widest row for the width, then the lowest height at which the
    # estimate meets the utilization target
    die_width = snap(max(row["span"] for row in rows), ROW_GRID, up=True)
    die_height = lowest_height(rows)
    while True:
        die, core, keepout = outline(die_width, die_height, site)
        utilization = estimate_utilization(core, keepout, macros, cell_area, tap_area, site)
        if utilization + args.allowance <= UTILIZATION_TARGET:
            break
        die_height += ROW_GRID
    if die_width / die_height < OUTLINE_RATIO[0]:
        die_width = snap(die_height * OUTLINE_RATIO[0], ROW_GRID, up=True)
        die, core, keepout = outline(die_width, die_height, site)
        utilization = estimate_utilization(core, keepout, macros, cell_area, tap_area, site)
    if die_width / die_height > OUTLINE_RATIO[1]:
        sys.exit("error: a die %g um wide and %g um high is wider than %g:1"
                 % (die_width, die_height, OUTLINE_RATIO[1]))

    # Place the macros
    place_columns(rows, die_width)
    band = stack_rows(rows, die_height, core[1])
    if band < CHANNEL:
        sys.exit("error: no central band left between the rows")

    # Channels between neighbouring macros
    channels = []
    for row in rows:
        for left, right in zip(row["macros"], row["macros"][1:]):
            top = row["y"] + min(left["height"], right["height"])
            channels.append([round(left["x"] + left["width"], 4), row["y"], right["x"], round(top, 4)])

    trunk = trunk_path(rows, die, core, site)
    scan = scan_path(rows, core, site, trunk)
    figures = {"die": die, "core": core, "keepout": keepout, "channel": CHANNEL, "channels": channels,
               "site": site, "outline_ratio": round(die_width / die_height, 4), "central_band": round(band, 2),
               "cells": count, "cell_area": round(cell_area, 1), "macro_area": round(macro_area, 1),
               "utilization_estimate": round(utilization, 4)}
    write_outputs(Path(args.out), figures, rows, macros, layers, trunk, scan)

    # Report
    print("die %g x %g um, outline ratio %.3f" % (die_width, die_height, die_width / die_height))
    print("core %g %g %g %g" % tuple(core))
    print("keep-out %g %g %g %g" % tuple(keepout))
    for row in rows:
        print("%s row at y %g (%s): %s" % (row["name"], row["y"], row["orient"],
                                           ", ".join("%s x %g" % (m["slot"], m["x"]) for m in row["macros"])))
    print("central band %g um" % band)
    print("clock trunk %g um from a %s, %d inverters %g um apart"
          % (trunk["length"], TRUNK_MUX, len(trunk["buffers"]), trunk["spacing"]))
    print("scan clock route %g um from x %g, %d buffers %g um apart"
          % (scan["length"], scan["pin"][0], len(scan["buffers"]), scan["spacing"]))
    print("utilization after repair about %.1f%% (target %.0f%%)" % (100 * utilization, 100 * UTILIZATION_TARGET))
    if args.allowance:
        print("with the layout's allowance of %.2f%%, about %.1f%%" % (100 * args.allowance,
                                                                      100 * (utilization + args.allowance)))
    print(f"floorplan written to {args.out}")


if __name__ == "__main__":
    main()
