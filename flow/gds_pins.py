#!/usr/bin/env python3
# GDS pin shapes

import argparse
import sys

import klayout.db as db

# Metal layers of sky130 whose pins the stream writes on datatype 16 only
PIN_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description="Copy the pin shapes of a GDS onto the drawing layers.")
    parser.add_argument("--gds", required=True, help="streamed GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the stream
    print(f"gds_pins: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_pins: no top cell {args.top}")

    # Copy each pin layer of the top cell to its drawing layer
    copied = 0
    for name, number in PIN_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        count = 0
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                count += 1
        copied += count
        print(f"gds_pins: {name}: {count} pin shapes copied to {number}/{DRAWING_DATATYPE}", flush=True)
    if copied == 0:
        sys.exit("gds_pins: no pin shapes found in the top cell")

    layout.write(args.out)
    print(f"gds_pins: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
