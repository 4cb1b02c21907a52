#!/usr/bin/env python3
# Power feed points from the grid

import argparse
import difflib
import importlib.util
import re
import sys
import tomllib
from pathlib import Path

BEGIN = "# begin generated: power feed points"
END = "# end generated: power feed points"
LAYER = "met5"
POINTS_PER_LINE = 4

# Distance of a feed point from its strap's end
FEED_INSET = 1.0

# Progress goes to stderr while the section itself is printed
progress = sys.stdout


def say(message):
    print(f"power_sources: {message}", file=progress, flush=True)


def fail(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def number(value):
    return f"{round(value, 3):.3f}".rstrip("0").rstrip(".")


def grouped(value):
    whole, _, fraction = number(value).partition(".")
    return f"{int(whole):,}" + (f".{fraction}" if fraction else "")


def read_tcl_commands(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the grid: {error}")
    text = re.sub(r"\\\n", " ", text)
    return [line.split() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def option(words, name):
    if name not in words:
        return None
    index = words.index(name)
    if index + 1 >= len(words):
        fail(f"{name} has no value in: {' '.join(words)}")
    return words[index + 1]


def read_grid(pdn_path, layer=LAYER):
    commands = read_tcl_commands(pdn_path)
    stripes = [words for words in commands if words[0] == "add_pdn_stripe" and option(words, "-layer") == layer]
    if len(stripes) != 1:
        fail(f"{pdn_path} has {len(stripes)} {layer} stripe commands, expected one")
    stripe = stripes[0]
    grid_name = option(stripe, "-grid")
    grids = [words for words in commands if words[0] == "define_pdn_grid" and option(words, "-name") == grid_name]
    if len(grids) != 1:
        fail(f"{pdn_path} defines the grid {grid_name} {len(grids)} times")

    # Read the strap figures
    grid = {"name": grid_name}
    for key in ("-width", "-pitch", "-offset"):
        value = option(stripe, key)
        if value is None:
            fail(f"the {layer} stripe in {pdn_path} has no {key}")
        try:
            grid[key[1:]] = float(value)
        except ValueError:
            fail(f"the {layer} stripe's {key} is not a number: {value}")
    spacing = option(stripe, "-spacing")

    # The grid puts its first strap at the offset and the other net half a
    # pitch above it, unless a spacing is given
    grid["step"] = grid["pitch"] / 2 if spacing is None else grid["width"] + float(spacing)
    starts_with = (option(grids[0], "-starts_with") or "GROUND").upper()
    if starts_with not in ("GROUND", "POWER"):
        fail(f"unknown -starts_with {starts_with}")
    grid["nets"] = ["VSS", "VDD"] if starts_with == "GROUND" else ["VDD", "VSS"]
    for words in stripe, grids[0]:
        if "-nets" in words:
            fail("a grid restricted by -nets is not handled")
    return grid


def read_spacing(tech_lef, layer):
    try:
        text = Path(tech_lef).read_text()
    except OSError as error:
        fail(f"cannot read the technology LEF: {error}")
    block = re.search(rf"^LAYER\s+{layer}\b(.*?)^END\s+{layer}\b", text, re.S | re.M)
    if not block:
        fail(f"no layer {layer} in {tech_lef}")
    body = re.sub(r"#.*", "", block[1])
    match = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+\S+\s+WIDTH\s+\S+\s+(\S+)", body) \
        or re.search(r"\bSPACING\s+(\S+)\s*;", body)
    if not match:
        fail(f"no spacing for {layer} in {tech_lef}")
    return float(match[1])


def load_floorplan(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    if spec is None:
        fail(f"cannot load the floorplan generator {path}")
    module = importlib.util.module_from_spec(spec)
    try:
        spec.loader.exec_module(module)
    except (OSError, SyntaxError) as error:
        fail(f"cannot load the floorplan generator: {error}")
    return module


# Outer edges of each net's upright stripes, where they pass the core's
def stripe_reach(stripes, core):
    reach = {}
    half = stripes["width"] / 2
    k = 0
    while True:
        placed = False
        for index, net in enumerate(stripes["nets"]):
            x = core[0] + stripes["offset"] + k * stripes["pitch"] + index * stripes["step"]
            if x - half > core[2] + 1e-6:
                continue
            placed = True
            west, east = reach.get(net, (core[0], core[2]))
            reach[net] = (round(min(west, x - half), 4), round(max(east, x + half), 4))
        if not placed:
            return reach
        k += 1


def make_straps(grid, core, keepout, spacing, reach):
    straps = []
    base = core[1] + grid["offset"]
    half = grid["width"] / 2
    k = 0
    while True:
        placed = False
        for index, net in enumerate(grid["nets"]):
            y = round(base + k * grid["pitch"] + index * grid["step"], 4)
            if y + half > core[3] + 1e-6:
                continue
            placed = True

            # A strap that comes within spacing of the keep-out stops there.
            # Otherwise it spans the core, and runs on over an upright
            # stripe of its net that the core's edge cuts, to cover the via.
            blocked = y + half + spacing > keepout[1] and y - half - spacing < keepout[3] and keepout[0] < core[2]
            west, east = reach.get(net, (core[0], core[2]))
            east = round(keepout[0] - spacing, 4) if blocked else east
            straps.append({"net": net, "y": y, "west": west, "east": east, "width": grid["width"],
                           "both_ends": not blocked})
        if not placed:
            break
        k += 1
    return straps


def make_points(straps):
    points = {net: [] for net in ("VDD", "VSS")}
    for strap in sorted(straps, key=lambda s: s["y"]):
        points[strap["net"]].append([LAYER, round(strap["west"] + FEED_INSET, 4), strap["y"]])
        if strap["both_ends"]:
            points[strap["net"]].append([LAYER, round(strap["east"] - FEED_INSET, 4), strap["y"]])
    return points


def render_section(points, grid, keepout, command):
    first = {}
    for net in grid["nets"]:
        first[net] = points[net][0][2]
    lines = [
        BEGIN,
        "# Generated by scripts/power_sources.py from flow/pdn.tcl and the floorplan",
        f"# ({command}). Change the grid and run it again, never these lines.",
        "# The chip rings the block with its own met5 and met4 straps, which meet",
        "# every met5 strap of the block at its west and east ends, so each strap is",
        f"# fed {number(FEED_INSET)} um inside both ends. The straps above y {grouped(keepout[1])} um stop"
        " at the PLL",
        "# keep-out, where the chip has no wire, and are fed from the west alone.",
        f"# Grid: pitch {number(grid['pitch'])} um, VDD from y {number(first['VDD'])} um, "
        f"VSS from y {number(first['VSS'])} um.",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        items = [f'["{layer}", {number(x)}, {number(y)}]' for layer, x, y in points[net]]
        for start in range(0, len(items), POINTS_PER_LINE):
            lines.append("  " + ", ".join(items[start:start + POINTS_PER_LINE]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def split_config(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the configuration: {error}")
    lines = text.splitlines(keepends=True)
    begins = [i for i, line in enumerate(lines) if line.rstrip("\n") == BEGIN]
    ends = [i for i, line in enumerate(lines) if line.rstrip("\n") == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        fail(f"{path} must hold exactly one pair of marker lines '{BEGIN}' and '{END}'")
    return "".join(lines[:begins[0]]), "".join(lines[begins[0]:ends[0] + 1]), "".join(lines[ends[0] + 1:])


def read_committed_points(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot parse {path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        fail(f"{path} gives feed points for {sorted(sources)}, expected VDD and VSS")
    return sources


def read_def_straps(path):
    straps = []
    die = None
    units = None
    net = None
    in_special = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start[1]
                    continue
                wire = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)\s+(.*)", line)
                if not wire or wire[1] != LAYER:
                    continue
                body = wire[3]
                coordinates = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body)
                after = body[body.rfind(")") + 1:].strip(" ;\n")
                if len(coordinates) != 2 or after:
                    fail(f"unparsed {LAYER} wire of {net} in the DEF: {line.strip()}")
                (x0, y0), (x1, y1) = coordinates
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                if y0 != y1:
                    fail(f"a {LAYER} wire of {net} in the DEF is not horizontal: {line.strip()}")
                straps.append((net, y0, min(x0, x1), max(x0, x1), int(wire[2])))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not in_special:
        fail(f"{path} has no SPECIALNETS section")
    return units, die, straps


def check_def(path, straps, die, committed):
    say(f"reading the {LAYER} straps of {path}")
    units, def_die, def_straps = read_def_straps(path)
    problems = []

    # Hold the layout's die and straps to the grid
    scaled_die = [round(value * units) for value in die]
    if def_die != scaled_die:
        problems.append(f"the DEF's die {def_die} is not the floorplan's {scaled_die}")
    expected = {(s["net"], round(s["y"] * units), round(s["west"] * units), round(s["east"] * units),
                 round(s["width"] * units)) for s in straps}
    found = set(def_straps)
    for strap in sorted(found - expected):
        problems.append("the DEF has a %s strap that the grid does not give: y %s um, x %s to %s um, width %s um"
                        % (strap[0], *(number(v / units) for v in strap[1:])))
    for strap in sorted(expected - found):
        problems.append("the grid gives a %s strap that the DEF does not have: y %s um, x %s to %s um, width %s um"
                        % (strap[0], *(number(v / units) for v in strap[1:])))
    if not problems:
        say(f"the DEF's {len(found)} {LAYER} straps are those of the grid")

    # Put every committed point on a strap of its own net
    off = 0
    for net, points in committed.items():
        for point in points:
            if len(point) != 3 or point[0] != LAYER:
                problems.append(f"{net} point {point} is not a {LAYER} point")
                off += 1
                continue
            x, y = point[1] * units, point[2] * units
            if not any(s[0] == net and s[2] <= x <= s[3] and abs(y - s[1]) <= s[4] / 2 for s in def_straps):
                problems.append(f"{net} point ({number(point[1])}, {number(point[2])}) is not on a {LAYER} strap of {net}")
                off += 1
    total = sum(len(points) for points in committed.values())
    if not off:
        say(f"every one of the {total} committed points lies on a {LAYER} strap of its net")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write or check the met5 feed points of the sign-off configuration.")
    parser.add_argument("--config", default="signoff/gaggenau_trk_sources.toml")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--floorplan", default="flow/floorplan.py", help="the floorplan generator")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--command", default="make power-sources", help="the command named in the section")
    parser.add_argument("--check", action="store_true", help="compare the committed section, write nothing")
    parser.add_argument("--print", dest="print_only", action="store_true", help="print the section, write nothing")
    parser.add_argument("--def", dest="def_file", help="also hold the committed points to this layout")
    args = parser.parse_args()
    if args.print_only:
        global progress
        progress = sys.stderr

    # Read the grid and the outline
    grid = read_grid(args.pdn)
    spacing = read_spacing(args.tech_lef, LAYER)
    floorplan = load_floorplan(args.floorplan)
    site = floorplan.read_site(args.tech_lef)
    die, core, keepout = floorplan.outline(args.die[0], args.die[1], site)
    say("die %s x %s um, core %s, keep-out %s"
        % (number(die[2]), number(die[3]), " ".join(map(number, core)), " ".join(map(number, keepout))))
    say(f"{LAYER} straps {number(grid['width'])} um wide, pitch {number(grid['pitch'])} um, "
        f"offset {number(grid['offset'])} um, {grid['nets'][0]} first")

    # Make the straps and their feed points
    reach = stripe_reach(read_grid(args.pdn, "met4"), core)
    for net, (west, east) in sorted(reach.items()):
        if west < core[0] or east > core[2]:
            say(f"{net} straps reach x {number(west)} to {number(east)} um over their met4 stripes")
    straps = make_straps(grid, core, keepout, spacing, reach)
    if not straps:
        fail("the grid gives no strap inside the core")
    points = make_points(straps)
    both = sum(s["both_ends"] for s in straps)
    say(f"{len(straps)} straps, {both} fed at both ends, {len(straps) - both} from the west alone, "
        f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")
    section = render_section(points, grid, keepout, args.command)

    if args.print_only:
        sys.stdout.write(section)
        return

    head, committed_section, tail = split_config(args.config)
    if not args.check:
        if committed_section == section:
            say(f"{args.config} is up to date")
        else:
            Path(args.config).write_text(head + section + tail)
            say(f"rewrote the feed points in {args.config}")
        return

    # Check the committed section, and the layout when one is given
    problems = []
    if committed_section != section:
        diff = difflib.unified_diff(committed_section.splitlines(), section.splitlines(),
                                    "committed", "generated", lineterm="", n=1)
        print("\n".join(list(diff)[:40]))
        problems.append(f"the feed points in {args.config} differ from the grid; run {args.command}")
    else:
        say(f"the section in {args.config} equals the generated one")
    if args.def_file:
        problems += check_def(args.def_file, straps, die, read_committed_points(args.config))
    else:
        say("no DEF given, so the points were not held to a layout")
    for problem in problems[:20]:
        say(problem)
    if len(problems) > 20:
        say(f"and {len(problems) - 20} more")
    if problems:
        fail(f"{len(problems)} problems")
    say("PASS")


if __name__ == "__main__":
    main()
