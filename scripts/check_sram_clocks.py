#!/usr/bin/env python3
"""Each SRAM clock pin toggles, in a sign-off run's activity, twice for each edge with an access."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="activity file of a sign-off run")
    parser.add_argument("--access", required=True, help="enable_share.py's table of the workload's accesses")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=0.01)
    args = parser.parse_args()

    # Read the accesses of each SRAM wrapper
    shares = {}
    with open(args.access) as lines:
        for line in lines:
            words = line.split("\t")
            if len(words) == 3:
                shares[words[0]] = float(words[2])
    if not shares:
        print(f"check_sram_clocks: no access shares in {args.access}")
        return 1

    # Read the clock pins' toggle rates
    pattern = re.compile(r'^set "::so::activity\((.*)\.u_macro\.(clk[01])\)" \{(\S+) ')
    rates = {}
    with open(args.activity) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                rates[(match.group(1).replace("\\", ""), match.group(2))] = float(match.group(3))

    # Compare each pin with twice its wrapper's access edges
    misses = 0
    for wrapper, share in sorted(shares.items()):
        expected = 2 * share * 1e3 / args.period_ns * 1e6
        for pin in ("clk0", "clk1"):
            rate = rates.get((wrapper, pin))
            if rate is None:
                print(f"check_sram_clocks: MISS: no activity for {wrapper}.u_macro.{pin}")
                misses += 1
                continue
            error = abs(rate - expected) / expected
            result = "pass" if error <= args.tolerance else "MISS"
            misses += result == "MISS"
            print(f"check_sram_clocks: {wrapper}.u_macro.{pin}: {rate:.4g} toggles/s, "
                  f"{expected:.4g} expected from {share:.2%} of edges with an access, {result}")
    print(f"check_sram_clocks: {'PASS' if misses == 0 else 'FAIL'}, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
