#!/usr/bin/env python3
# Scan chain flush check

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^Scan chain (\d+): (\d+) flops, (\d+) domain\(s\)$")
SUMMARY_LINE = re.compile(r"^Scan stitching: (\d+) chains, (\d+) flops, (\d+) lockup latches$")
TRACE_LINE = re.compile(r"^(\d+) ([01xXzZ]+) ([01xXzZ]+)$")

# Fewest pattern bits that must come out of a chain for its length to count
MIN_COMPARED = 64


def fail(message):
    print(f"check_chains: FAIL: {message}")
    sys.exit(1)


def read_stitching(path, chain_count):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the stitching log: {error}")

    lengths = {}
    summary = None
    for line in lines:
        line = line.strip()
        if line.startswith("Scan chain "):
            match = CHAIN_LINE.match(line)
            if not match:
                fail(f"unparsed line in the stitching log: {line}")
            chain = int(match.group(1))
            if chain in lengths:
                fail(f"chain {chain} is recorded twice in {path}")
            lengths[chain] = int(match.group(2))
        elif line.startswith("Scan stitching:"):
            match = SUMMARY_LINE.match(line)
            if not match or summary is not None:
                fail(f"unparsed or repeated summary in the stitching log: {line}")
            summary = (int(match.group(1)), int(match.group(2)))

    if summary is None:
        fail(f"no stitching summary in {path}")
    if sorted(lengths) != list(range(chain_count)) or summary[0] != chain_count:
        fail(f"expected chains 0 to {chain_count - 1}, the log records {sorted(lengths)}")
    if sum(lengths.values()) != summary[1]:
        fail(f"chain lengths add up to {sum(lengths.values())}, the summary says {summary[1]}")
    return lengths


def read_trace(path, chain_count, cycles):
    inputs = [[] for _ in range(chain_count)]
    outputs = [[] for _ in range(chain_count)]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the simulation trace: {error}")

    for number, line in enumerate(lines):
        match = TRACE_LINE.match(line.strip())
        if not match or int(match.group(1)) != number:
            fail(f"unparsed trace line {number + 1}: {line}")
        bits_in, bits_out = match.group(2).lower(), match.group(3).lower()
        if len(bits_in) != chain_count or len(bits_out) != chain_count:
            fail(f"trace line {number + 1} has {len(bits_in)} inputs and {len(bits_out)} outputs")
        # Bit 0 of a bus is printed last
        for chain in range(chain_count):
            inputs[chain].append(bits_in[chain_count - 1 - chain])
            outputs[chain].append(bits_out[chain_count - 1 - chain])
    if len(lines) != cycles:
        fail(f"the trace holds {len(lines)} cycles, not {cycles}")
    return inputs, outputs


def mismatches(bits_in, bits_out, lag):
    return [t for t in range(len(bits_in) - lag) if bits_out[t + lag] != bits_in[t]]


def measure_length(bits_in, bits_out):
    sent = "".join(bits_in)
    seen = "".join(bits_out)
    for lag in range(1, len(sent) - MIN_COMPARED + 1):
        if seen[lag:] == sent[:len(sent) - lag]:
            return lag
    return None


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains' lengths and contents from a shift simulation.")
    parser.add_argument("--stitching-log", required=True, help="log of the layout step that stitched the chains")
    parser.add_argument("--trace", help="trace of the shift simulation")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--cycles", action="store_true", help="print the shift cycles that the chains need, and stop")
    arguments = parser.parse_args()

    lengths = read_stitching(arguments.stitching_log, arguments.chains)
    cycles = 2 * max(lengths.values()) + MIN_COMPARED
    if arguments.cycles:
        print(cycles)
        return
    if not arguments.trace:
        fail("no trace given")

    print(f"check_chains: {arguments.chains} chains, {sum(lengths.values())} flops as stitched, "
          f"{cycles} shift cycles")
    inputs, outputs = read_trace(arguments.trace, arguments.chains, cycles)

    # Compare each chain's output with its input delayed by the stitched length
    failed = 0
    print(f"{'chain':>5} {'stitched':>8} {'measured':>8} {'compared':>8}  result")
    for chain in range(arguments.chains):
        expected = lengths[chain]
        wrong = mismatches(inputs[chain], outputs[chain], expected)
        measured = measure_length(inputs[chain], outputs[chain])
        compared = cycles - expected
        passed = not wrong and measured == expected
        result = "pass" if passed else "MISS"
        if wrong:
            first = wrong[0]
            result += (f", {len(wrong)} of {compared} bits differ, first at cycle {first + expected}"
                       f" ({outputs[chain][first + expected]} for {inputs[chain][first]})")
        if measured != expected:
            result += ", no length fits" if measured is None else f", the pattern comes out after {measured}"
        print(f"{chain:>5} {expected:>8} {measured if measured is not None else '-':>8} {compared:>8}  {result}")
        failed += not passed

    if failed:
        fail(f"{failed} of {arguments.chains} chains did not shift their pattern through exactly")
    print("check_chains: PASS, every chain shifted its pattern through at its stitched length")


if __name__ == "__main__":
    main()
