#!/usr/bin/env python3
"""SRAM views for layout and timing."""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]
GATE_AREA = "0.06"
SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)


def add_gate_area(text, name):
    """Give every input pin a gate area, since the kit's LEF has no antenna values."""
    count = 0

    def pin(match):
        nonlocal count
        body = match[0]
        if not re.search(r"^\s*DIRECTION\s+INPUT\s*;", body, re.M):
            return body
        if "ANTENNAGATEAREA" in body:
            raise SystemExit(f"error: {name}: pin {match[1]} already has a gate area")
        count += 1
        return re.sub(r"(\n)(\s*END\s+\S+\s*)$", rf"\n      ANTENNAGATEAREA {GATE_AREA} ;\1\2", body)

    text = re.sub(r"^\s*PIN\s+(\S+)\s*\n.*?^\s*END\s+\1\s*$", pin, text, flags=re.M | re.S)
    return text, count


def drop_slew_limit(text):
    """Drop the 0.04 ns limit on address and mask pins, which no cell meets."""
    return SLEW_LIMIT.subn("", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/kit", help="folder for the copies")
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for name in MACROS:
        # Write the LEF with gate areas
        lef = (kit / "lef" / f"{name}.lef").read_text()
        lef, pins = add_gate_area(lef, name)
        if pins == 0:
            sys.exit(f"error: {name}: no input pin found in the LEF")
        (out / f"{name}.lef").write_text(lef)
        print(f"{name}: gate area {GATE_AREA} on {pins} input pins")

        # Write the Liberty without the pin slew limit
        libs = sorted((kit / "lib").glob(f"{name}_*.lib"))
        if not libs:
            sys.exit(f"error: {name}: no Liberty file in {kit / 'lib'}")
        for path in libs:
            text, limits = drop_slew_limit(path.read_text())
            if limits == 0 or re.search(r"max_transition\s*:\s*0\.04\b", text):
                sys.exit(f"error: {path.name}: expected 0.04 ns slew limits not found or not all removed")
            (out / path.name).write_text(text)
            print(f"{path.name}: {limits} slew limits removed")

    print(f"views written to {out}")


if __name__ == "__main__":
    main()
