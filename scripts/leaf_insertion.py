#!/usr/bin/env python3
# Insertion delay of the sinks of named clock leaves, before and after a
# change, from the own clock check's per-sink files (insertion_CORNER_MODE.txt)

import argparse
import re
import sys
from pathlib import Path


def leaf_sinks(def_path, leaves):
    """Instances on each leaf net, from the DEF's NETS section."""
    text = Path(def_path).read_text()
    start = text.index("\nNETS ")
    sinks = {}
    for leaf in leaves:
        match = re.compile(r"\n\s*- " + re.escape(leaf) + r"\s").search(text, start)
        if not match:
            sys.exit(f"leaf_insertion: error: no net {leaf} in {def_path}")
        body = text[match.end():text.index(";", match.end())]
        body = body.split("+")[0]
        names = [name.replace("\\", "") for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                 if pin == "CLK"]
        if not names:
            sys.exit(f"leaf_insertion: error: {leaf} clocks no register")
        sinks[leaf] = names
    return sinks


def insertions(path):
    values = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["domain", "pin", "insertion_ns"]:
        sys.exit(f"leaf_insertion: error: {path} is no insertion file of the clock check")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"leaf_insertion: error: unparsed line in {path}: {line}")
        values[fields[1].replace("\\", "")] = float(fields[2])
    return values


def summary(values):
    if not values:
        return "none"
    return f"{len(values)} sinks, {min(values):.3f} to {max(values):.3f} ns, mean {sum(values) / len(values):.3f} ns"


def main():
    parser = argparse.ArgumentParser(description="Insertion of a leaf's sinks before and after a change.")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF after the change")
    parser.add_argument("--leaf", action="append", required=True)
    parser.add_argument("--before", required=True, help="insertion file of the layout before the change")
    parser.add_argument("--after", required=True, help="insertion file of the layout after the change")
    args = parser.parse_args()

    before = insertions(args.before)
    after = insertions(args.after)
    for leaf, names in leaf_sinks(args.def_file, args.leaf).items():
        pins = [f"{name}/CLK" for name in names]
        missing = [pin for pin in pins if pin not in after]
        if missing:
            sys.exit(f"leaf_insertion: error: {len(missing)} sinks of {leaf} not in {args.after}, such as {missing[0]}")
        old = [before[pin] for pin in pins if pin in before]
        new = [after[pin] for pin in pins]
        common = [after[pin] - before[pin] for pin in pins if pin in before]
        shift = (f"largest change of a sink that both have {max(common, key=abs) * 1000:+.1f} ps"
                 if common else "no sink in both")
        print(f"{leaf}: before {summary(old)}; after {summary(new)}; {shift}")


if __name__ == "__main__":
    main()
