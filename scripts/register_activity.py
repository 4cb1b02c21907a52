#!/usr/bin/env python3
"""Register load shares of a simulated workload."""

import argparse
import collections
import re
import sys


def register_names(netlist):
    """Return each register of a netlist with its bit count."""
    flop = re.compile(r"^\s*sky130_fd_sc_hd__\w*df\w*_\d+\s+\\?(\S+)")
    bits = collections.Counter()
    with open(netlist) as lines:
        for line in lines:
            match = flop.match(line)
            if match:
                name = re.sub(r"\$.*$", "", match.group(1))
                bits[re.sub(r"(\[\d+\])+$", "", name)] += 1
    return bits


def vcd_changes(vcd, scope, registers):
    """Count the clock edges at which any bit of each register changes."""
    groups = collections.defaultdict(set)
    path = []
    changes = collections.Counter()
    last = {}
    time = 0
    with open(vcd) as lines:
        for line in lines:
            if line.startswith("$scope"):
                path.append(line.split()[2])
            elif line.startswith("$upscope"):
                path.pop()
            elif line.startswith("$var"):
                words = line.split()
                full = ".".join(path)
                if full.startswith(scope + "."):
                    name = full[len(scope) + 1:] + "." + words[4]
                elif full == scope:
                    name = words[4]
                else:
                    continue
                base = re.sub(r"(\[\d+\])+$", "", name)
                if base in registers:
                    groups[words[3]].add(base)
            elif line.startswith("$enddefinitions"):
                break
        for line in lines:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                continue
            if head in "bBrR":
                key = line.split()[1]
            elif head in "01xXzZ":
                key = line[1:].strip()
            else:
                continue
            for base in groups.get(key, ()):
                if last.get(base) != time:
                    last[base] = time
                    changes[base] += 1
    found = set().union(*groups.values()) if groups else set()
    return changes, found, time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="gaggenau_trk_tb.dut")
    parser.add_argument("--clock-rates", required=True,
                        help="sign-off activity file, for each register's clock")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--timescale-ps", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the registers and their clocks
    bits = register_names(args.netlist)
    print(f"register_activity: {len(bits)} registers, {sum(bits.values())} bits")
    rate = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.CLK\)" \{(\S+) ')
    with open(args.clock_rates) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                name = re.sub(r"\$.*$", "", name)
                rate.setdefault(re.sub(r"(\[\d+\])+$", "", name), float(match.group(2)))

    # Count changes in the dump
    changes, found, end = vcd_changes(args.vcd, args.scope, set(bits))
    workload_ns = end * args.timescale_ps / 1000.0
    print(f"register_activity: {len(found)} registers in the dump, {workload_ns:.0f} ns of workload")

    # Write each register's share of its clock's edges with a new value
    missing = []
    with open(args.out, "w") as table:
        table.write("register\tbits\tclock_mhz\tedges\tchanges\tshare\n")
        for name in sorted(bits):
            clock = rate.get(name)
            count = changes[name]
            if name not in found or clock is None:
                missing.append(name)
                continue
            edges = workload_ns * 1e-9 * clock / 2
            table.write(f"{name}\t{bits[name]}\t{clock / 2e6:.1f}\t{edges:.0f}\t{count}\t{count / edges:.4f}\n")
    for name in missing:
        print(f"register_activity: no dump or clock for {name}")
    print(f"register_activity: {len(bits) - len(missing)} registers written to {args.out}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
