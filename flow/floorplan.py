#!/usr/bin/env python3
# Floorplan generator

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Die and keep-out
DIE_WIDTH = 2510.0
DIE_HEIGHT = 2050.0
KEEPOUT_SIZE = 300.0
CORE_MARGIN = 10.0
OUTLINE_RATIO_MIN = 1.0

# Macro rows
# Every macro keeps one channel from its neighbours, the core's west edge and
# the keep-out. The south band below the first row carries the write ports and
# the AXI pins.
CHANNEL = 70.0
SOUTH_BAND = 230.0
ROW_GRID = 10.0
ROWS = [
    {"name": "south", "orient": "R0", "slots": ["pilot", "hist3", "bank0", "bank1"]},
    {"name": "north", "orient": "MX", "slots": ["hist0", "hist1", "hist2"]},
    {"name": "third", "orient": "MX", "slots": ["hist4", "hist5", "hist6"]},
]
MACRO_ROLES = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": "hist",
    "sky130_sram_1kbyte_1rw1r_8x1024_8": "pilot",
    "sky130_sram_1kbyte_1rw1r_32x256_8": "bank",
}

# Utilization estimate
# Taps stand every 28 um along each row (tapcell -distance 14, in alternate
# rows), and the tree, timing repair and hold buffers add about a tenth to
# the cells after the scan swap.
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
TRUNK_SPAN_MAX = 600.0
TRUNK_BUFFER = "sky130_fd_sc_hd__clkbuf_16"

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


def place_rows(slots, sizes):
    unplaced = set(slots)
    rows = []
    for row in ROWS:
        present = [slot for slot in row["slots"] if slot in slots]
        unplaced -= set(present)
        if present:
            rows.append({"name": row["name"], "orient": row["orient"], "slots": present})
    if unplaced:
        sys.exit(f"error: no row for macros {sorted(unplaced)}")

    # Pack each row west to east, one channel apart
    macros = []
    for row in rows:
        x = CHANNEL
        height = 0.0
        row["macros"] = []
        for slot in row["slots"]:
            instance, master = slots[slot]
            width, macro_height = sizes[master]
            row["macros"].append({"slot": slot, "instance": instance, "master": master,
                                  "x": round(x, 4), "width": width, "height": macro_height,
                                  "orient": row["orient"]})
            x += width + CHANNEL
            height = max(height, macro_height)
        row["height"] = height
        row["east"] = round(x - CHANNEL, 4)
        macros += row["macros"]
    return rows, macros


def stack_rows(rows):
    # Rows above the south one hang from the keep-out, one channel below it,
    # and each further row adds its height and a band to the die.
    south, upper = rows[0], rows[1:]
    south["y"] = SOUTH_BAND
    extra = sum(SOUTH_BAND + row["height"] for row in upper[1:])
    die_height = snap(DIE_HEIGHT + extra, ROW_GRID, up=True)
    top = die_height - KEEPOUT_SIZE - CHANNEL
    for row in reversed(upper):
        row["y"] = snap(top - row["height"], ROW_GRID)
        top = row["y"] - SOUTH_BAND
    if upper and upper[0]["y"] - (south["y"] + south["height"]) < CHANNEL:
        sys.exit("error: no central band left between the rows")
    for row in rows:
        for macro in row["macros"]:
            macro["y"] = row["y"]
    return die_height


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

    # Space the buffers evenly along the path, the last at its end
    lengths = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(path, path[1:])]
    total = sum(lengths)
    count = math.ceil(total / TRUNK_SPAN_MAX)
    step = total / count
    buffers = []
    for k in range(1, count + 1):
        target = step * k
        for (a, b), length in zip(zip(path, path[1:]), lengths):
            if target <= length + 1e-6:
                t = target / length if length else 0.0
                buffers.append((round(a[0] + (b[0] - a[0]) * t, 3), round(a[1] + (b[1] - a[1]) * t, 3)))
                break
            target -= length
    return {"pin": (pin_x, height), "mux": mux, "path": path, "buffers": buffers,
            "length": round(total, 1), "spacing": round(step, 1), "channels": channels}


def write_outputs(out, figures, rows, macros, layers, trunk):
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
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    # Trunk sites
    lines = ["set clock_mux_site {%g %g}" % trunk["mux"],
             "set clock_trunk_sites {%s}" % " ".join("{%g %g}" % site for site in trunk["buffers"]),
             f"set clock_trunk_buffer {TRUNK_BUFFER}"]
    (out / "trunk.tcl").write_text("\n".join(lines) + "\n")

    (out / "floorplan.json").write_text(json.dumps(
        {**figures, "rows": rows, "macros": macros, "trunk": trunk,
         "pin_edges": PIN_EDGES, "pin_layers": PIN_LAYER}, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan for the synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--cell-lef", help="cell LEF, to estimate the utilization")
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
    print("macros: " + ", ".join(f"{slot} {slots[slot][0]}" for slot in sorted(slots, key=natural_key)))
    rows, macros = place_rows(slots, sizes)
    die_height = stack_rows(rows)

    # Size the die and core
    widest = max(row["east"] for row in rows) + CHANNEL
    die_width = max(DIE_WIDTH, snap(widest, ROW_GRID, up=True), snap(die_height * OUTLINE_RATIO_MIN, ROW_GRID, up=True))
    die = [0.0, 0.0, die_width, die_height]
    core = [snap(CORE_MARGIN, site[0], up=True), snap(CORE_MARGIN, site[1], up=True)]
    core += [snap(die_width - CORE_MARGIN, site[0], core[0]), snap(die_height - CORE_MARGIN, site[1], core[1])]
    keepout = [die_width - KEEPOUT_SIZE, die_height - KEEPOUT_SIZE, die_width, die_height]
    for row in rows:
        if row is not rows[0] and row["y"] + row["height"] + CHANNEL > keepout[1] + 1e-6:
            sys.exit(f"error: {row['name']} row reaches into the keep-out channel")
        if row["east"] + CHANNEL > die_width + 1e-6:
            sys.exit(f"error: {row['name']} row is wider than the die")

    # Channels between neighbouring macros
    channels = []
    for row in rows:
        for left, right in zip(row["macros"], row["macros"][1:]):
            top = row["y"] + min(left["height"], right["height"])
            channels.append([round(left["x"] + left["width"], 4), row["y"], right["x"], round(top, 4)])

    trunk = trunk_path(rows, die, core, site)
    figures = {"die": die, "core": core, "keepout": keepout, "channel": CHANNEL, "channels": channels,
               "site": site, "outline_ratio": round(die_width / die_height, 4)}
    write_outputs(Path(args.out), figures, rows, macros, layers, trunk)

    # Report
    print("die %g x %g um, outline ratio %.3f" % (die_width, die_height, die_width / die_height))
    print("core %g %g %g %g" % tuple(core))
    print("keep-out %g %g %g %g" % tuple(keepout))
    for row in rows:
        print("%s row at y %g (%s): %s" % (row["name"], row["y"], row["orient"],
                                           ", ".join("%s x %g" % (m["slot"], m["x"]) for m in row["macros"])))
    print("clock trunk %g um, %d buffers %g um apart" % (trunk["length"], len(trunk["buffers"]), trunk["spacing"]))

    # Estimate the utilization, and the die height that would meet the target
    if args.cell_lef:
        count, area, scan, tap_area = read_cell_area(args.netlist, args.cell_lef)
        cell_area = area + scan
        utilization = estimate_utilization(core, keepout, macros, cell_area, tap_area, site)
        print("%d cells, %.3f mm2 with scan flops; utilization after repair about %.1f%% (target %.0f%%)"
              % (count, cell_area / 1e6, 100 * utilization, 100 * UTILIZATION_TARGET))
        height = die_height
        while estimate_utilization([core[0], core[1], core[2], core[3] + height - die_height],
                                   [keepout[0], keepout[1] + height - die_height, keepout[2], keepout[3] + height - die_height],
                                   macros, cell_area, tap_area, site) > UTILIZATION_TARGET:
            height += ROW_GRID
        if height > die_height:
            print("warning: the target needs a die %g um high, %g um more than this one" % (height, height - die_height))
    print(f"floorplan written to {args.out}")


if __name__ == "__main__":
    main()
