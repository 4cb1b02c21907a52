# gaggenau_trk sign-off configuration

include = "signoff/gaggenau_trk.limits.toml"
design = "design.json"

# Views of the implementation. The layout's own database is not readable by
# OpenROAD, so the routed design is given as DEF (make layout-final).
[files]
synth = "build/synth/gaggenau_trk.v"
def = "build/layout/6_final.def"
gds = "build/layout/results/sky130hd/gaggenau_trk/base/6_final.gds"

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
# power.sources: the met5 feed points of vccd1 and vssd1 come from the flow's
# power grid and are added with it.
