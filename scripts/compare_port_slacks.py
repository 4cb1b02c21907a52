#!/usr/bin/env python3
# Port slacks of two constraint sets

import argparse
import csv
import math
import sys

CHECKS = ("setup_ns", "hold_ns")


def read_slacks(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"port", "direction", *CHECKS}:
        raise ValueError(f"{path} has no port slacks")
    slacks = {}
    for row in rows:
        values = {check: float(row[check]) for check in CHECKS}
        slacks[row["port"]] = (row["direction"], values)
    return slacks


def compare(label, reference_path, candidate_path, tolerance):
    reference = read_slacks(reference_path)
    candidate = read_slacks(candidate_path)
    misses = []
    for port in sorted(set(reference) ^ set(candidate)):
        misses.append(f"{port} is timed with one set only")

    largest = 0.0
    counts = {check: 0 for check in CHECKS}
    for port in sorted(set(reference) & set(candidate)):
        for check in CHECKS:
            expected = reference[port][1][check]
            found = candidate[port][1][check]
            if math.isinf(expected) and math.isinf(found):
                continue
            if math.isinf(expected) or math.isinf(found):
                misses.append(f"{port} {check[:-3]}: {expected} against {found}")
                continue
            counts[check] += 1
            difference = abs(found - expected)
            largest = max(largest, difference)
            if difference > tolerance + 1e-9:
                misses.append(f"{port} {check[:-3]}: {expected:.6f} ns against {found:.6f} ns")

    inputs = sum(1 for direction, _ in reference.values() if direction == "input")
    outputs = len(reference) - inputs
    result = "PASS" if not misses else "FAIL"
    print(f"compare_port_slacks: {label}: {len(reference)} ports ({inputs} in, {outputs} out), "
          f"{counts['setup_ns']} setup and {counts['hold_ns']} hold slacks, "
          f"largest difference {largest * 1000:.3f} ps: {result}")
    for miss in misses:
        print(f"compare_port_slacks: {label}: {miss}")
    return not misses


def main():
    parser = argparse.ArgumentParser(description="Compare the worst slack at every port between two constraint sets.")
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "REFERENCE", "CANDIDATE"),
                        help="port slacks with the reference constraints and with the candidate ones")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    arguments = parser.parse_args()

    passed = True
    for label, reference, candidate in arguments.pair:
        try:
            passed &= compare(label, reference, candidate, arguments.tolerance_ps / 1000)
        except (OSError, ValueError, KeyError) as error:
            print(f"compare_port_slacks: {label}: FAIL, {error}")
            passed = False

    runs = len(arguments.pair)
    print(f"compare_port_slacks: {'PASS' if passed else 'FAIL'}, {runs} run{'s' if runs > 1 else ''} compared")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
