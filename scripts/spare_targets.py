#!/usr/bin/env python3
# Spare cluster targets on a placement

import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import MACRO_HALO, keepout_box, placed_box, read_def, read_lef  # noqa: E402

REACH = 40.0
CLEARANCE = 45.0
SQUARE = 40.0
STEP = 5.0
SPACING = 60.0
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf)")
LEFT_OUT = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)")


def main():
    parser = argparse.ArgumentParser(description="Place each spare cluster's target beside the registers it serves.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--clusters", required=True, help="clusters of the spare plan (cluster, mix, clock, serves)")
    parser.add_argument("--logic", required=True, help="registers that each cluster serves, as a pattern")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    with open(arguments.clusters) as file:
        clusters = list(csv.DictReader(file))
    with open(arguments.logic) as file:
        logic = {row["cluster"]: re.compile(row["registers"]) for row in csv.DictReader(file)}
    missing = [row["cluster"] for row in clusters if row["cluster"] not in logic]
    if missing:
        sys.exit(f"spare_targets: error: no registers named for {', '.join(missing)}")

    # Boxes of placed cells, and the zones that a target keeps clear of
    boxes = []
    registers = []
    zones = [keepout_box(design)]
    for name, component in design["components"].items():
        if component["x"] is None or component["master"] not in masters or LEFT_OUT.match(component["master"]):
            continue
        box = placed_box(component, masters)
        if masters[component["master"]]["block"]:
            zones.append([box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO])
        boxes.append(box)
        if REGISTER.match(component["master"]):
            registers.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    zones += [b["box"] for b in design["blockages"] if b["kind"] == "placement"]
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows) + 2.72]

    # Index the cell boxes by tile
    tile = 20.0
    index = {}
    for box in boxes:
        for tx in range(int(box[0] // tile), int(box[2] // tile) + 1):
            for ty in range(int(box[1] // tile), int(box[3] // tile) + 1):
                index.setdefault((tx, ty), []).append(box)

    def free_fraction(x, y):
        half = SQUARE / 2
        square = [max(x - half, core[0]), max(y - half, core[1]), min(x + half, core[2]), min(y + half, core[3])]
        area = max(0.0, square[2] - square[0]) * max(0.0, square[3] - square[1])
        seen = set()
        used = 0.0
        for tx in range(int(square[0] // tile), int(square[2] // tile) + 1):
            for ty in range(int(square[1] // tile), int(square[3] // tile) + 1):
                for box in index.get((tx, ty), []):
                    if id(box) in seen:
                        continue
                    seen.add(id(box))
                    used += max(0.0, min(box[2], square[2]) - max(box[0], square[0])) * \
                        max(0.0, min(box[3], square[3]) - max(box[1], square[1]))
        return (area - used) / (SQUARE * SQUARE)

    def clearance(x, y):
        return min(math.hypot(max(zone[0] - x, 0.0, x - zone[2]), max(zone[1] - y, 0.0, y - zone[3])) for zone in zones)

    # Search outward from the middle of each cluster's registers
    targets = []
    out_rows = []
    for row in clusters:
        name = row["cluster"]
        served = [(x, y) for register, x, y in registers if logic[name].search(register)]
        if not served:
            sys.exit(f"spare_targets: error: no register of the layout matches the pattern of {name}")
        xs = sorted(x for x, _ in served)
        ys = sorted(y for _, y in served)
        middle = (xs[len(xs) // 2], ys[len(ys) // 2])
        found = None
        for radius in range(0, 400, int(STEP)):
            ring = []
            for dx in range(-radius, radius + 1, int(STEP)):
                for dy in range(-radius, radius + 1, int(STEP)):
                    if max(abs(dx), abs(dy)) != radius:
                        continue
                    ring.append((math.hypot(dx, dy), middle[0] + dx, middle[1] + dy))
            for _, x, y in sorted(ring):
                x, y = round(x), round(y)
                if not (core[0] + SQUARE / 2 <= x <= core[2] - SQUARE / 2 and core[1] + SQUARE / 2 <= y <= core[3] - SQUARE / 2):
                    continue
                if any(math.hypot(x - tx, y - ty) < SPACING for tx, ty in targets):
                    continue
                if clearance(x, y) < CLEARANCE:
                    continue
                if min(math.hypot(x - rx, y - ry) for rx, ry in served) > REACH:
                    continue
                if free_fraction(x, y) < 0.5:
                    continue
                found = (x, y)
                break
            if found:
                break
        if not found:
            sys.exit(f"spare_targets: error: no free target near the registers of {name}")
        targets.append(found)
        print(f"spare_targets: {name}: {len(served)} registers round ({middle[0]:.0f}, {middle[1]:.0f}) um, "
              f"target ({found[0]}, {found[1]}) um, {free_fraction(*found):.0%} free, {clearance(*found):.0f} um clear")
        out_rows.append({**row, "x_um": found[0], "y_um": found[1]})

    with open(arguments.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["cluster", "mix", "x_um", "y_um", "clock", "serves"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(out_rows)
    print(f"spare_targets: {len(out_rows)} targets written to {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
