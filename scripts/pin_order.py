#!/usr/bin/env python3
# Pin order of the final layout

import argparse
import csv
import re
import sys

EDGES = ["west", "north", "east", "south"]
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYER = "met5"

# Sides of the floorplan, first match wins
SIDES = [
    (r"tdc_.*", "west", None),
    (r"sym_.*|rst_sym_n", "east", "below"),
    (r"s_axi_.*|cfg_clk_out|scan_.*|test_mode", "south", None),
    (r"clk_core|rst_n", "north", "beside"),
]

# Shape of a pin at the origin turned by a DEF orientation
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin_order: FAIL: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        return 0, ""
    return int(match.group(1)), match.group(2)


def numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    die_points = numbers(die.group(1))
    if len(die_points) != 4:
        fail(f"the die of {path} is not a rectangle")
    return text, int(units.group(1)), tuple(die_points)


def read_keep_out(text, die):
    # Take the hard placement blockage in the northeast corner
    _, body = section(text, "BLOCKAGES")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith("- PLACEMENT") or "+ SOFT" in statement or "+ PARTIAL" in statement:
            continue
        box = numbers(statement.split("RECT", 1)[1]) if "RECT" in statement else []
        if len(box) == 4 and box[2] == die[2] and box[3] == die[3]:
            return tuple(box)
    return None


def read_pins(text):
    declared, body = section(text, "PINS")
    pins = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-":
            fail(f"cannot read the pin statement '{statement[:60]}'")
        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
        field = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        if field:
            pin["direction"] = field.group(1)
        field = re.search(r"\+\s*USE\s+(\w+)", statement)
        if field:
            pin["use"] = field.group(1)
        if "+ POLYGON" in statement:
            fail(f"{pin['name']} has a polygon, which this script does not read")

        # Shapes of each port, placed
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\S+)*\s*\(([^)]*)\)\s*\(([^)]*)\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(([^)]*)\)\s*(\w+)", port)
            if not shapes or not place:
                fail(f"{pin['name']} has a port without a placed shape")
            origin = numbers(place.group(1))
            turn = TURNS[place.group(2)]
            for layer, low, high in shapes:
                corners = [turn(*numbers(low)), turn(*numbers(high))]
                xs = [origin[0] + x for x, _ in corners]
                ys = [origin[1] + y for _, y in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins.append(pin)

    if len(pins) != declared:
        fail(f"read {len(pins)} pins where the DEF declares {declared}")
    return pins


def edge_of(box, die):
    touched = []
    if box[0] <= die[0]:
        touched.append("west")
    if box[2] >= die[2]:
        touched.append("east")
    if box[1] <= die[1]:
        touched.append("south")
    if box[3] >= die[3]:
        touched.append("north")
    return touched


def main():
    parser = argparse.ArgumentParser(description="Writes the pin order of a DEF and checks the pins' sides.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--beside-um", type=float, default=100.0,
                        help="largest distance of a north pin from the keep-out's west edge")
    args = parser.parse_args()

    # Read the layout
    text, units, die = read_def(args.def_file)
    pins = read_pins(text)
    keep_out = read_keep_out(text, die)
    if keep_out is None:
        fail("no hard placement blockage in the northeast corner, so the sides beside the keep-out cannot be checked")
    print(f"pin_order: {len(pins)} pins in {args.def_file}, die {die[2] / units:g} x {die[3] / units:g} um, "
          f"keep-out from ({keep_out[0] / units:g}, {keep_out[1] / units:g})")

    # Check the supply pins
    errors = []
    rows = []
    supplies = 0
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                errors.append(f"supply pin {pin['name']} is on {', '.join(sorted(layers))}, not on {SUPPLY_LAYER} alone")
            continue

        # Place each signal pin on its edge
        if len(pin["shapes"]) != 1:
            errors.append(f"{pin['name']} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, box = pin["shapes"][0]
        if layer not in SIGNAL_LAYERS:
            errors.append(f"{pin['name']} is on {layer}, outside {', '.join(sorted(SIGNAL_LAYERS))}")
        touched = edge_of(box, die)
        if len(touched) != 1:
            errors.append(f"{pin['name']} touches {' and '.join(touched) or 'no'} edge of the die")
            continue
        edge = touched[0]
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        rows.append((edge, along, pin["name"], pin["direction"].lower(), layer))

        # Compare with the floorplan's sides
        rule = next((side for side in SIDES if re.fullmatch(side[0], pin["name"])), None)
        if rule is None:
            errors.append(f"{pin['name']} has no side in the floorplan")
            continue
        if edge != rule[1]:
            errors.append(f"{pin['name']} is on the {edge} edge, the floorplan puts it on the {rule[1]} edge")
        elif rule[2] == "below" and box[3] > keep_out[1]:
            errors.append(f"{pin['name']} is at y {along / units:g} um, not below the keep-out at {keep_out[1] / units:g} um")
        elif rule[2] == "beside":
            gap = keep_out[0] - box[2]
            if gap < 0 or gap > args.beside_um * units:
                errors.append(f"{pin['name']} is at x {along / units:g} um, not within {args.beside_um:g} um "
                              f"west of the keep-out at {keep_out[0] / units:g} um")

    for edge in EDGES:
        print(f"pin_order: {edge} edge, {sum(1 for row in rows if row[0] == edge)} pins")
    print(f"pin_order: {supplies} supply pins")
    if errors:
        for error in errors:
            print(f"pin_order: {error}")
        fail(f"{len(errors)} faults against the floorplan")

    # Write the order
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1], row[2]))
    with open(args.out, "w", newline="") as handle:
        handle.write("# Generated by scripts/pin_order.py from the final layout. Do not edit by hand.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "position_um", "layer"])
        for edge, along, name, direction, layer in rows:
            writer.writerow([name, direction, edge, f"{along / units:.3f}", layer])
    print(f"pin_order: PASS, {len(rows)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
