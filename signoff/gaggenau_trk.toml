# gaggenau_trk sign-off configuration

include = "signoff/gaggenau_trk.limits.toml"
design = "design.json"

# Views of the implementation. The layout's own database is not readable by
# OpenROAD, so the routed design is given as DEF (make layout-final).
[files]
synth = "build/synth/gaggenau_trk.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port drivers, loads and budgets that the specification leaves to the block
[[timing.port]]
name = "clk_core"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "scan_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*_clk_out"
load_ff = 30

[[timing.port]]
name = "rst_sym_n"
modes = ["func"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.5, 2.0]
output_ns = [-0.5, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [-0.5, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# SRAM pins
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM Liberty limits these pins to a 0.04 ns slew that no standard cell can drive, so they are held to the design's slew limit"

# SRAMs, with the run-time LEF (antenna gate area) and Liberty (no pin slew limit)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/models/trk_sram_model.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v", "tb/models/trk_sram_model.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/models/trk_sram_model.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, so the functional mode is compared and shift is tested on its own"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan stitching puts a lockup latch (dlxtn) where a chain passes from one domain's registers to another's, and it holds the data half a cycle, so the shift has no hold race between the two trees"

# Chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous chip reset, taken only by the two-stage synchronizer u_clocks.u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the same synchronizer on scan_clk, kept out of the scan chains"

# Power
[power]
workload = "test=workload"

# Feed points
# The chip rings the block with its own met5 and met4 straps, which meet
# every met5 strap of the block at its west and east ends, so each strap is
# fed 1 um inside both ends. The straps above y 1,620 um stop at the PLL
# keep-out, where the chip has no wire, and are fed from the west alone.
# The points follow the grid (pitch 27.2 um, VDD from y 38.08 um, VSS from
# y 24.48 um) and must move with it.
sources.VDD = [
  ["met5", 11.12, 38.08], ["met5", 2318.78, 38.08], ["met5", 11.12, 65.28], ["met5", 2318.78, 65.28],
  ["met5", 11.12, 92.48], ["met5", 2318.78, 92.48], ["met5", 11.12, 119.68], ["met5", 2318.78, 119.68],
  ["met5", 11.12, 146.88], ["met5", 2318.78, 146.88], ["met5", 11.12, 174.08], ["met5", 2318.78, 174.08],
  ["met5", 11.12, 201.28], ["met5", 2318.78, 201.28], ["met5", 11.12, 228.48], ["met5", 2318.78, 228.48],
  ["met5", 11.12, 255.68], ["met5", 2318.78, 255.68], ["met5", 11.12, 282.88], ["met5", 2318.78, 282.88],
  ["met5", 11.12, 310.08], ["met5", 2318.78, 310.08], ["met5", 11.12, 337.28], ["met5", 2318.78, 337.28],
  ["met5", 11.12, 364.48], ["met5", 2318.78, 364.48], ["met5", 11.12, 391.68], ["met5", 2318.78, 391.68],
  ["met5", 11.12, 418.88], ["met5", 2318.78, 418.88], ["met5", 11.12, 446.08], ["met5", 2318.78, 446.08],
  ["met5", 11.12, 473.28], ["met5", 2318.78, 473.28], ["met5", 11.12, 500.48], ["met5", 2318.78, 500.48],
  ["met5", 11.12, 527.68], ["met5", 2318.78, 527.68], ["met5", 11.12, 554.88], ["met5", 2318.78, 554.88],
  ["met5", 11.12, 582.08], ["met5", 2318.78, 582.08], ["met5", 11.12, 609.28], ["met5", 2318.78, 609.28],
  ["met5", 11.12, 636.48], ["met5", 2318.78, 636.48], ["met5", 11.12, 663.68], ["met5", 2318.78, 663.68],
  ["met5", 11.12, 690.88], ["met5", 2318.78, 690.88], ["met5", 11.12, 718.08], ["met5", 2318.78, 718.08],
  ["met5", 11.12, 745.28], ["met5", 2318.78, 745.28], ["met5", 11.12, 772.48], ["met5", 2318.78, 772.48],
  ["met5", 11.12, 799.68], ["met5", 2318.78, 799.68], ["met5", 11.12, 826.88], ["met5", 2318.78, 826.88],
  ["met5", 11.12, 854.08], ["met5", 2318.78, 854.08], ["met5", 11.12, 881.28], ["met5", 2318.78, 881.28],
  ["met5", 11.12, 908.48], ["met5", 2318.78, 908.48], ["met5", 11.12, 935.68], ["met5", 2318.78, 935.68],
  ["met5", 11.12, 962.88], ["met5", 2318.78, 962.88], ["met5", 11.12, 990.08], ["met5", 2318.78, 990.08],
  ["met5", 11.12, 1017.28], ["met5", 2318.78, 1017.28], ["met5", 11.12, 1044.48], ["met5", 2318.78, 1044.48],
  ["met5", 11.12, 1071.68], ["met5", 2318.78, 1071.68], ["met5", 11.12, 1098.88], ["met5", 2318.78, 1098.88],
  ["met5", 11.12, 1126.08], ["met5", 2318.78, 1126.08], ["met5", 11.12, 1153.28], ["met5", 2318.78, 1153.28],
  ["met5", 11.12, 1180.48], ["met5", 2318.78, 1180.48], ["met5", 11.12, 1207.68], ["met5", 2318.78, 1207.68],
  ["met5", 11.12, 1234.88], ["met5", 2318.78, 1234.88], ["met5", 11.12, 1262.08], ["met5", 2318.78, 1262.08],
  ["met5", 11.12, 1289.28], ["met5", 2318.78, 1289.28], ["met5", 11.12, 1316.48], ["met5", 2318.78, 1316.48],
  ["met5", 11.12, 1343.68], ["met5", 2318.78, 1343.68], ["met5", 11.12, 1370.88], ["met5", 2318.78, 1370.88],
  ["met5", 11.12, 1398.08], ["met5", 2318.78, 1398.08], ["met5", 11.12, 1425.28], ["met5", 2318.78, 1425.28],
  ["met5", 11.12, 1452.48], ["met5", 2318.78, 1452.48], ["met5", 11.12, 1479.68], ["met5", 2318.78, 1479.68],
  ["met5", 11.12, 1506.88], ["met5", 2318.78, 1506.88], ["met5", 11.12, 1534.08], ["met5", 2318.78, 1534.08],
  ["met5", 11.12, 1561.28], ["met5", 2318.78, 1561.28], ["met5", 11.12, 1588.48], ["met5", 2318.78, 1588.48],
  ["met5", 11.12, 1615.68], ["met5", 2318.78, 1615.68], ["met5", 11.12, 1642.88], ["met5", 11.12, 1670.08],
  ["met5", 11.12, 1697.28], ["met5", 11.12, 1724.48], ["met5", 11.12, 1751.68], ["met5", 11.12, 1778.88],
  ["met5", 11.12, 1806.08], ["met5", 11.12, 1833.28], ["met5", 11.12, 1860.48], ["met5", 11.12, 1887.68],
]
sources.VSS = [
  ["met5", 11.12, 24.48], ["met5", 2318.78, 24.48], ["met5", 11.12, 51.68], ["met5", 2318.78, 51.68],
  ["met5", 11.12, 78.88], ["met5", 2318.78, 78.88], ["met5", 11.12, 106.08], ["met5", 2318.78, 106.08],
  ["met5", 11.12, 133.28], ["met5", 2318.78, 133.28], ["met5", 11.12, 160.48], ["met5", 2318.78, 160.48],
  ["met5", 11.12, 187.68], ["met5", 2318.78, 187.68], ["met5", 11.12, 214.88], ["met5", 2318.78, 214.88],
  ["met5", 11.12, 242.08], ["met5", 2318.78, 242.08], ["met5", 11.12, 269.28], ["met5", 2318.78, 269.28],
  ["met5", 11.12, 296.48], ["met5", 2318.78, 296.48], ["met5", 11.12, 323.68], ["met5", 2318.78, 323.68],
  ["met5", 11.12, 350.88], ["met5", 2318.78, 350.88], ["met5", 11.12, 378.08], ["met5", 2318.78, 378.08],
  ["met5", 11.12, 405.28], ["met5", 2318.78, 405.28], ["met5", 11.12, 432.48], ["met5", 2318.78, 432.48],
  ["met5", 11.12, 459.68], ["met5", 2318.78, 459.68], ["met5", 11.12, 486.88], ["met5", 2318.78, 486.88],
  ["met5", 11.12, 514.08], ["met5", 2318.78, 514.08], ["met5", 11.12, 541.28], ["met5", 2318.78, 541.28],
  ["met5", 11.12, 568.48], ["met5", 2318.78, 568.48], ["met5", 11.12, 595.68], ["met5", 2318.78, 595.68],
  ["met5", 11.12, 622.88], ["met5", 2318.78, 622.88], ["met5", 11.12, 650.08], ["met5", 2318.78, 650.08],
  ["met5", 11.12, 677.28], ["met5", 2318.78, 677.28], ["met5", 11.12, 704.48], ["met5", 2318.78, 704.48],
  ["met5", 11.12, 731.68], ["met5", 2318.78, 731.68], ["met5", 11.12, 758.88], ["met5", 2318.78, 758.88],
  ["met5", 11.12, 786.08], ["met5", 2318.78, 786.08], ["met5", 11.12, 813.28], ["met5", 2318.78, 813.28],
  ["met5", 11.12, 840.48], ["met5", 2318.78, 840.48], ["met5", 11.12, 867.68], ["met5", 2318.78, 867.68],
  ["met5", 11.12, 894.88], ["met5", 2318.78, 894.88], ["met5", 11.12, 922.08], ["met5", 2318.78, 922.08],
  ["met5", 11.12, 949.28], ["met5", 2318.78, 949.28], ["met5", 11.12, 976.48], ["met5", 2318.78, 976.48],
  ["met5", 11.12, 1003.68], ["met5", 2318.78, 1003.68], ["met5", 11.12, 1030.88], ["met5", 2318.78, 1030.88],
  ["met5", 11.12, 1058.08], ["met5", 2318.78, 1058.08], ["met5", 11.12, 1085.28], ["met5", 2318.78, 1085.28],
  ["met5", 11.12, 1112.48], ["met5", 2318.78, 1112.48], ["met5", 11.12, 1139.68], ["met5", 2318.78, 1139.68],
  ["met5", 11.12, 1166.88], ["met5", 2318.78, 1166.88], ["met5", 11.12, 1194.08], ["met5", 2318.78, 1194.08],
  ["met5", 11.12, 1221.28], ["met5", 2318.78, 1221.28], ["met5", 11.12, 1248.48], ["met5", 2318.78, 1248.48],
  ["met5", 11.12, 1275.68], ["met5", 2318.78, 1275.68], ["met5", 11.12, 1302.88], ["met5", 2318.78, 1302.88],
  ["met5", 11.12, 1330.08], ["met5", 2318.78, 1330.08], ["met5", 11.12, 1357.28], ["met5", 2318.78, 1357.28],
  ["met5", 11.12, 1384.48], ["met5", 2318.78, 1384.48], ["met5", 11.12, 1411.68], ["met5", 2318.78, 1411.68],
  ["met5", 11.12, 1438.88], ["met5", 2318.78, 1438.88], ["met5", 11.12, 1466.08], ["met5", 2318.78, 1466.08],
  ["met5", 11.12, 1493.28], ["met5", 2318.78, 1493.28], ["met5", 11.12, 1520.48], ["met5", 2318.78, 1520.48],
  ["met5", 11.12, 1547.68], ["met5", 2318.78, 1547.68], ["met5", 11.12, 1574.88], ["met5", 2318.78, 1574.88],
  ["met5", 11.12, 1602.08], ["met5", 2318.78, 1602.08], ["met5", 11.12, 1629.28], ["met5", 11.12, 1656.48],
  ["met5", 11.12, 1683.68], ["met5", 11.12, 1710.88], ["met5", 11.12, 1738.08], ["met5", 11.12, 1765.28],
  ["met5", 11.12, 1792.48], ["met5", 11.12, 1819.68], ["met5", 11.12, 1846.88], ["met5", 11.12, 1874.08],
  ["met5", 11.12, 1901.28],
]
