#!/usr/bin/env python3
"""Share of clock edges at which a clock gate's enable is high."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--clock", required=True, help="full name of the clock, as top.dut.clk_core")
    parser.add_argument("--gate", action="append", default=[],
                        help="NAME=SIGNAL[,SIGNAL..]: the gate is open where any signal is 1"
                             " (a leading ! takes the signal's complement)")
    args = parser.parse_args()

    # Read the gates
    gates = {}
    for entry in args.gate:
        name, signals = entry.split("=", 1)
        gates[name] = [(signal.lstrip("!"), signal.startswith("!")) for signal in signals.split(",")]
    wanted = {signal for terms in gates.values() for signal, _ in terms} | {args.clock}

    # Find the variables
    ids = {}
    path = []
    with open(args.vcd) as lines:
        for line in lines:
            if line.startswith("$scope"):
                path.append(line.split()[2])
            elif line.startswith("$upscope"):
                path.pop()
            elif line.startswith("$var"):
                words = line.split()
                full = ".".join(path + [words[4]])
                if full in wanted:
                    ids.setdefault(words[3], []).append(full)
            elif line.startswith("$enddefinitions"):
                break
        found = {name for names in ids.values() for name in names}
        missing = sorted(wanted - found)
        if missing:
            print("enable_share: not in the dump: " + " ".join(missing))
            return 1

        # Sample the enables just before each rising clock edge
        value = {name: "x" for name in wanted}
        before = dict(value)
        time = None
        edges = 0
        open_edges = {name: 0 for name in gates}
        for line in lines:
            head = line[0]
            if head == "#":
                before = dict(value)
                continue
            if head in "bB":
                bits, key = line[1:].split()
            elif head in "01xXzZ":
                bits, key = head, line[1:].strip()
            else:
                continue
            for name in ids.get(key, ()):
                if name == args.clock and bits == "1" and before[args.clock] == "0":
                    edges += 1
                    for gate, terms in gates.items():
                        if any((before[signal] == "1") != inverted for signal, inverted in terms):
                            open_edges[gate] += 1
                value[name] = bits

    # Report each gate
    print(f"enable_share: {edges} rising edges of {args.clock}")
    for gate in gates:
        print(f"{gate}\t{open_edges[gate]}\t{open_edges[gate] / edges:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
