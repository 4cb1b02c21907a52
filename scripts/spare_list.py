#!/usr/bin/env python3
# Spare-cell list

import argparse
import csv
import re
import sys
from pathlib import Path

PREFIX = "spare_"


def read_clusters(path):
    with open(path) as file:
        rows = list(csv.DictReader(file))
    if not rows or "cluster" not in rows[0]:
        sys.exit(f"spare_list: error: no clusters in {path}")
    return {row["cluster"]: row for row in rows}


def read_components(text):
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body):
        name, master, _, x, y, orient = match.groups()
        components[name] = (master, float(x) / units, float(y) / units, orient)
    return units, components


def cluster_of(name, clusters):
    for cluster in sorted(clusters, key=len, reverse=True):
        if name.startswith(f"{PREFIX}{cluster}_"):
            return cluster
    return None


def write_list(components, clusters, path, used=frozenset()):
    every = sorted(name for name in components if name.startswith(PREFIX))
    if not every:
        sys.exit("spare_list: error: the layout has no spare cells")
    unknown = sorted(used - set(every))
    if unknown:
        sys.exit(f"spare_list: error: used spares not in the layout: {', '.join(unknown[:5])}")
    spares = [name for name in every if name not in used]
    with open(path, "w", newline="") as file:
        out = csv.writer(file)
        out.writerow(["instance", "cell", "x_um", "y_um", "orientation", "cluster", "tie_net"])
        for name in spares:
            master, x, y, orient = components[name]
            cluster = cluster_of(name, clusters)
            if cluster is None:
                sys.exit(f"spare_list: error: {name} belongs to no cluster")
            out.writerow([name, master.replace("sky130_fd_sc_hd__", ""), f"{x:.3f}", f"{y:.3f}", orient,
                          cluster, f"{PREFIX}{cluster}_lo"])
    left_out = f", {len(used)} used ones left out" if used else ""
    print(f"spare_list: {len(spares)} spare cells written to {path}{left_out}")


# Bad layouts for the floorplan check's failing cases
def move_into_halo(text, components, units, path):
    name = next(n for n in sorted(components) if n.startswith(PREFIX) and "sdfrtp" in n)
    macro = next((n, c) for n, c in sorted(components.items()) if "sram" in c[0])
    x = round((macro[1][1] - 5.0) * units)
    y = round((macro[1][2] + 20.0) * units)
    pattern = re.compile(rf"(-\s+{re.escape(name)}\s+\S+\s+\+\s+PLACED\s+\()\s*-?\d+\s+-?\d+\s*(\))")
    edited, count = pattern.subn(rf"\g<1> {x} {y} \g<2>", text, count=1)
    if count != 1:
        sys.exit(f"spare_list: error: could not move {name}")
    Path(path).write_text(edited)
    print(f"spare_list: {name} moved 5 um west of {macro[0]} in {path}")


def untie(text, components, path):
    name = next(n for n in sorted(components) if n.startswith(PREFIX) and "nand2" in n)
    pin = f"( {name} A )"
    if pin not in text:
        sys.exit(f"spare_list: error: {name}/A not found among the nets")
    edited = text.replace(pin, "", 1)
    net = re.search(r"^\s*-\s+(\S+)\s+\(\s*\S+\s+\S+\s*\)", edited[edited.index("\nNETS"):], re.M)
    start = edited.index("\nNETS") + net.end()
    edited = edited[:start] + f" {pin}" + edited[start:]
    Path(path).write_text(edited)
    print(f"spare_list: {name}/A moved onto net {net[1]} in {path}")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a layout, or break them for a failing case.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--out", help="the spare-cell list (CSV)")
    parser.add_argument("--used", help="spares that a metal-only change used, one a line, which the list leaves out")
    parser.add_argument("--move-into-halo", help="write a DEF with one spare register beside a macro")
    parser.add_argument("--untie", help="write a DEF with one spare input on a signal net")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units, components = read_components(text)
    clusters = read_clusters(args.clusters)
    used = frozenset()
    if args.used:
        used = frozenset(line.strip() for line in Path(args.used).read_text().splitlines() if line.strip())
        if not used:
            sys.exit(f"spare_list: error: {args.used} names no spare")
    if args.out:
        write_list(components, clusters, args.out, used)
    if args.move_into_halo:
        move_into_halo(text, components, units, args.move_into_halo)
    if args.untie:
        untie(text, components, args.untie)


if __name__ == "__main__":
    main()
