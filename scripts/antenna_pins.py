#!/usr/bin/env python3
# Gate pins that break an antenna rule

import argparse
import re
import sys

NET = re.compile(r"^Net: (\S+)$")
PIN = re.compile(r"^  Pin: +(\S+) \((\S+)\)$")
LAYER = re.compile(r"^    Layer: (\S+)$")


def main():
    parser = argparse.ArgumentParser(description="List the pins of an antenna report whose ratio is violated.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True, help="log of the check, which must have finished")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        log = open(args.log).read()
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"antenna_pins: FAIL: {error}")
        sys.exit(1)
    if "antenna_probe: report written" not in log:
        print(f"antenna_pins: FAIL: the check in {args.log} did not finish")
        sys.exit(1)

    net = pin = layer = None
    found = {}
    for line in lines:
        if match := NET.match(line):
            net = match[1]
        elif match := PIN.match(line):
            pin = match[1].replace("\\", "")
        elif match := LAYER.match(line):
            layer = match[1]
        elif "(VIOLATED)" in line:
            if not (net and pin and layer):
                print(f"antenna_pins: FAIL: a violation outside a net, pin and layer: {line.strip()}")
                sys.exit(1)
            found.setdefault((net, pin), set()).add(layer)
    counts = re.findall(r"Found (\d+) net violations", log)
    if not counts:
        print(f"antenna_pins: FAIL: no count of net violations in {args.log}")
        sys.exit(1)
    if int(counts[-1]) != len({net for net, _ in found}):
        print(f"antenna_pins: FAIL: the log counts {counts[-1]} nets, the report holds {len({n for n, _ in found})}")
        sys.exit(1)

    with open(args.out, "w") as out:
        for (net, pin), layers in sorted(found.items()):
            inst, _, term = pin.rpartition("/")
            out.write(f"{inst} {term} {net} {','.join(sorted(layers))}\n")
    print(f"antenna_pins: {len(found)} pins on {counts[-1]} nets break an antenna rule")
    for (net, pin), layers in sorted(found.items()):
        print(f"  {pin} on {net}: {', '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
