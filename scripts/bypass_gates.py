#!/usr/bin/env python3
"""Copy a flat netlist with chosen clock gates taken out and their clocks passed through."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gates", required=True, help="regular expression on the gate instance names")
    parser.add_argument("--count", type=int, required=True, help="number of gates that must match")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    block = re.compile(r"\n  sky130_fd_sc_hd__sdlclkp_\d+ (\\?\S+)\s+\((.*?)\);", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^\s)]+)\s*\)")
    chosen = re.compile(args.gates)

    # Take out each chosen gate, keeping its clock and output nets
    passed = {}
    kept = []
    last = 0
    for match in block.finditer(text):
        name = match.group(1).lstrip("\\")
        if not chosen.search(name):
            continue
        pins = {pin_name: net.strip() for pin_name, net in pin.findall(match.group(2))}
        if "CLK" not in pins or "GCLK" not in pins:
            print(f"bypass_gates: cannot read the pins of {name}")
            return 1
        passed[pins["GCLK"]] = pins["CLK"]
        kept.append(text[last:match.start()])
        last = match.end()
        print(f"bypass_gates: {name}: {pins['GCLK']} now {pins['CLK']}")
    kept.append(text[last:])
    text = "".join(kept)
    if len(passed) != args.count:
        print(f"bypass_gates: {len(passed)} gates match, not {args.count}")
        return 1

    # Drop the gated clocks' declarations, then connect every reader of a
    # gated clock to the gate's clock
    for gated in passed:
        text, count = re.subn(r"\n  wire " + re.escape(gated) + r"\s*;", "", text)
        if count != 1:
            print(f"bypass_gates: {count} declarations of {gated}")
            return 1
    for gated, clock in passed.items():
        escaped = gated.startswith("\\")
        token = re.escape(gated + (" " if escaped else ""))
        boundary = "" if escaped else r"(?![\w$\[])"
        uses = re.compile(r"(?<![\w$\\])" + token + boundary)
        text, count = uses.subn(clock + (" " if clock.startswith("\\") else ""), text)
        if count < 1:
            print(f"bypass_gates: the gated clock {gated} has no reader")
            return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"bypass_gates: {len(passed)} gates taken out, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
