#!/usr/bin/env python3
"""Power of a sign-off run by group and by unit, as reStructuredText tables."""

import argparse
import collections
import csv
import re
import sys
import tomllib

CLOCK_CELLS = re.compile(r"^(clkbuf_|clk_trunk_buffer_|clk_gate_driver|scan_clk_buffer_|u_clocks\.|u_gate_)")
REGISTER_CELLS = re.compile(r"^sky130_fd_sc_hd__\w*df\w*_\d+$")
GATE_CELLS = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")


def read_powers(name):
    """Return instance -> (cell, watts) of a power_split table."""
    with open(name) as table:
        return {row[0]: (row[1], float(row[2])) for row in csv.reader(table, delimiter="\t")}


def unit_of(instance):
    """Return the unit of an instance name, or None for flat logic."""
    first = instance.split(".")[0]
    if "." in instance and (first.startswith("u_") or first.startswith("g_hyp")):
        return first
    return None


def register_of(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return "\n".join(lines) + "\n"


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--split", required=True, help="folder of power_split.tcl's tables")
    parser.add_argument("--registers", required=True, help="register_activity.py's table")
    parser.add_argument("--limits", required=True, help="limits file with each macro's fixed power")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    measured = read_powers(f"{args.split}/measured.tsv")
    clock_only = read_powers(f"{args.split}/clock_only.tsv")
    port0 = read_powers(f"{args.split}/port0_clock.tsv")
    for name, table in (("clock_only", clock_only), ("port0_clock", port0)):
        if set(table) != set(measured):
            print(f"power_table: {name}.tsv holds other instances than measured.tsv")
            return 1
    with open(args.limits, "rb") as limits:
        fixed = tomllib.load(limits)["power"]["macro_mw"]
    cells = [cell for cell, _ in measured.values() if cell.startswith("sky130_sram_")]
    unknown = sorted(set(cells) - set(fixed))
    if unknown:
        print("power_table: no fixed power for " + " ".join(unknown))
        return 1
    args.fixed_mw = sum(fixed[cell] for cell in cells)
    with open(args.registers) as table:
        registers = {row["register"]: row for row in csv.DictReader(table, delimiter="\t")}

    # Sort every instance into its group and unit
    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    macros = []
    register_clock = collections.Counter()
    for instance, (cell, watts) in measured.items():
        unit = unit_of(instance) or "flat"
        if cell.startswith("sky130_sram_"):
            clk0 = port0[instance][1]
            macros.append((instance, cell, clk0, watts - clk0))
            groups["macro"] += watts
            units[unit]["macro"] += watts
        elif REGISTER_CELLS.match(cell):
            clock = clock_only[instance][1]
            groups["register clock"] += clock
            groups["register data"] += watts - clock
            units[unit]["register clock"] += clock
            units[unit]["register data"] += watts - clock
            register_clock[register_of(instance)] += clock
        elif CLOCK_CELLS.match(instance) or GATE_CELLS.match(cell):
            groups["clock network"] += watts
            units["clock network"]["clock network"] += watts
        else:
            groups["logic"] += watts
            units[unit]["logic"] += watts
    total = sum(groups.values()) + args.fixed_mw / 1e3
    print(f"power_table: {len(measured)} instances, {total * 1e3:.2f} mW with {args.fixed_mw} mW fixed")

    # Power by group
    rows = [
        ["Clock network (trunk, tree, gates, root mux)", milliwatts(groups["clock network"])],
        ["Register clock pins", milliwatts(groups["register clock"])],
        ["Register data and outputs", milliwatts(groups["register data"])],
        ["Combinational logic and signal buffers", milliwatts(groups["logic"])],
    ]
    for instance, cell, clk0, clk1 in sorted(macros):
        rows.append([f"``{instance}`` clk0, clk1", f"{clk0 * 1e3:.2f}, {clk1 * 1e3:.2f}"])
    rows.append(["SRAM power fixed by the specification", f"{args.fixed_mw:.2f}"])
    rows.append(["Total", f"{total * 1e3:.2f}"])
    text = list_table(["Group", "mW"], rows, [70, 30])

    # Power by unit
    order = sorted((unit for unit in units if unit not in ("flat", "clock network")))
    rows = []
    for unit in order + ["clock network", "flat"]:
        parts = units[unit]
        rows.append([f"``{unit}``" if unit not in ("flat", "clock network") else
                     ("Clock network" if unit == "clock network" else "Flat logic (no unit in its name)"),
                     milliwatts(parts["register clock"]), milliwatts(parts["register data"]),
                     milliwatts(parts["logic"]), milliwatts(parts["macro"]),
                     milliwatts(sum(parts.values()))])
    text += "\n" + list_table(["Unit", "Register clock", "Register data", "Logic", "SRAM", "Total"],
                              rows, [30, 14, 14, 14, 14, 14])

    # Register bits and clock power by load share
    bands = [(0.01, "under 1%"), (0.05, "1 to 5%"), (0.30, "5 to 30%"), (1.01, "30% and more")]
    bits = collections.Counter()
    clock = collections.Counter()
    missing = 0
    for register, watts in register_clock.items():
        row = registers.get(register)
        if row is None and register.startswith("spare_"):
            continue
        if row is None:
            print(f"power_table: no load share for {register}")
            missing += 1
            continue
        share = float(row["share"])
        band = next(label for limit, label in bands if share < limit)
        key = (row["clock_mhz"], band)
        bits[key] += int(row["bits"])
        clock[key] += watts
    rows = []
    for mhz in sorted({key[0] for key in bits}, key=float, reverse=True):
        for _, band in bands:
            if (mhz, band) in bits:
                rows.append([f"{float(mhz):.0f} MHz", band, bits[(mhz, band)], milliwatts(clock[(mhz, band)])])
    text += "\n" + list_table(["Clock", "Edges with a new value", "Register bits", "Clock pin mW"],
                              rows, [20, 30, 25, 25])
    if missing:
        print(f"power_table: {missing} registers of the layout have no load share")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"power_table: tables written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
