#!/usr/bin/env python3
# Clock tree check at the slow and fast corners

import argparse
import glob
import os
import subprocess
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIB_DIR = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib"
PLATFORM = f"{FLOW_HOME}/platforms/sky130hd"
CORNER_LIBS = {
    "ss": f"{CELL_LIB_DIR}/sky130_fd_sc_hd__ss_100C_1v60.lib",
    "ff": f"{CELL_LIB_DIR}/sky130_fd_sc_hd__ff_n40C_1v95.lib",
}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clocks.tcl")


def main():
    parser = argparse.ArgumentParser(description="Check clock insertion delay and skew on a layout with its clock tree.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of a database with its clock tree")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints of the functional mode")
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc", help="constraints of the shift mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--kit", default="build/kit", help="folder of the SRAMs' run-time LEF and Liberty")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"], choices=sorted(CORNER_LIBS))
    parser.add_argument("--spef", nargs="*", default=[], metavar="CORNER=FILE",
                        help="parasitics of a corner; a corner without them is estimated from placement")
    parser.add_argument("--log-dir", default=None, help="folder for each corner's log")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()

    spef = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if corner not in CORNER_LIBS or not path:
            print(f"check_clocks: FAIL: cannot read --spef {item}")
            return 1
        spef[corner] = path

    # Inputs
    sram_lefs = sorted(glob.glob(f"{arguments.kit}/*.lef"))
    sram_libs = sorted(glob.glob(f"{arguments.kit}/*.lib"))
    lefs = [f"{PLATFORM}/lef/sky130_fd_sc_hd.tlef", f"{PLATFORM}/lef/sky130_fd_sc_hd_merged.lef"] + sram_lefs
    mode_sdc = {"func": arguments.sdc, "shift": arguments.shift_sdc}
    inputs = [arguments.def_file, f"{PLATFORM}/setRC.tcl", SCRIPT] + lefs + sram_libs
    inputs += [mode_sdc[mode] for mode in arguments.modes]
    inputs += [CORNER_LIBS[corner] for corner in arguments.corners] + list(spef.values())
    missing = [path for path in inputs if not os.path.isfile(path)]
    if not sram_lefs or not sram_libs:
        missing.append(f"{arguments.kit}/*.lef and *.lib")
    if missing:
        print(f"check_clocks: FAIL: missing {' '.join(missing)}")
        return 1

    log_dir = arguments.log_dir or os.path.dirname(os.path.abspath(arguments.def_file))
    os.makedirs(log_dir, exist_ok=True)

    # One session a corner and mode, so that no corner's delays leak into another's
    failed = []
    runs = [(corner, mode) for corner in arguments.corners for mode in arguments.modes]
    for corner, mode in runs:
        tag = f"{corner} {mode}"
        print(f"check_clocks: {tag}: {arguments.def_file}")
        environment = dict(os.environ,
                           CLOCKS_CORNER=corner,
                           CLOCKS_MODE=mode,
                           CLOCKS_LEFS=" ".join(lefs),
                           CLOCKS_LIBERTY=" ".join([CORNER_LIBS[corner]] + sram_libs),
                           CLOCKS_DEF=arguments.def_file,
                           CLOCKS_SDC=mode_sdc[mode],
                           CLOCKS_SPEF=spef.get(corner, ""),
                           CLOCKS_RC=f"{PLATFORM}/setRC.tcl",
                           CLOCKS_TABLE=os.path.join(log_dir, f"insertion_{corner}_{mode}.txt"))
        log_path = os.path.join(log_dir, f"check_clocks_{corner}_{mode}.log")
        start = time.time()
        verdict = None
        with open(log_path, "w") as log:
            try:
                process = subprocess.Popen([arguments.openroad, "-no_init", "-no_splash", "-exit", SCRIPT],
                                           env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                           text=True)
            except OSError as error:
                print(f"check_clocks: FAIL: cannot start {arguments.openroad}: {error}")
                return 1
            for line in process.stdout:
                log.write(line)
                if not line.startswith(("[INFO", "OpenROAD ", "Features included", "This program", "Components of")):
                    print(line, end="")
                if line.startswith(f"check_clocks: {tag}: PASS"):
                    verdict = "PASS"
                elif line.startswith(f"check_clocks: {tag}: FAIL"):
                    verdict = "FAIL"
            status = process.wait()
        print(f"check_clocks: {tag}: {time.time() - start:.0f} s, log {log_path}")
        if status != 0 or verdict != "PASS":
            if verdict is None:
                print(f"check_clocks: {tag}: the session ended with status {status} before its verdict")
            failed.append(tag)

    if failed:
        print(f"check_clocks: FAIL at {', '.join(failed)}")
        return 1
    print(f"check_clocks: PASS at {', '.join(f'{corner} {mode}' for corner, mode in runs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
