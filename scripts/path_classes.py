#!/usr/bin/env python3
# Endpoint classes of a timing run

import argparse
import collections
import csv
import re
import sys


def unit(pin):
    name = pin.split("/")[0]
    match = re.match(r"(g_hyp\[\d+\]\.u_\w+|u_\w+)", name)
    if match:
        return re.sub(r"\[\d+\]", "[*]", match[1])
    return re.sub(r"\[\d+\]", "[*]", name)


def register(pin):
    name = re.sub(r"\$.*", "", pin.split("/")[0])
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="Group the endpoints that scripts/path_classes.tcl wrote into classes.")
    parser.add_argument("endpoints", help="endpoint table of scripts/path_classes.tcl")
    parser.add_argument("--under", type=float, default=2.0, help="list classes whose worst slack lies under this, in ns")
    arguments = parser.parse_args()

    with open(arguments.endpoints) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        print(f"path_classes: FAIL: no endpoints in {arguments.endpoints}")
        return 1
    classes = collections.defaultdict(list)
    for row in rows:
        key = (row["launch"], row["capture"], row["check"], unit(row["start"]), register(row["end"]))
        classes[key].append(float(row["slack"]))

    print(f"path_classes: {len(rows)} endpoints in {len(classes)} classes")
    print(f"{'worst':>8} {'under':>6} {'ends':>6}  launch -> capture, check: start unit -> end register")
    for key, slacks in sorted(classes.items(), key=lambda item: min(item[1])):
        if min(slacks) >= arguments.under:
            break
        launch, capture, check, start, end = key
        under = sum(slack < arguments.under for slack in slacks)
        print(f"{min(slacks):8.3f} {under:6d} {len(slacks):6d}  {launch} -> {capture}, {check}: {start} -> {end}")
    by_clocks = collections.defaultdict(list)
    for row in rows:
        by_clocks[(row["launch"], row["capture"], row["check"])].append(float(row["slack"]))
    print("worst by clocks:")
    for (launch, capture, check), slacks in sorted(by_clocks.items(), key=lambda item: min(item[1])):
        under = sum(slack < arguments.under for slack in slacks)
        print(f"{min(slacks):8.3f} {under:6d} {len(slacks):6d}  {launch} -> {capture}, {check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
