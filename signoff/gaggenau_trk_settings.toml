# gaggenau_trk sign-off settings that every release and grade shares: port
# drivers and budgets, SRAM views, scan, crossings and the power workload.
# The power feed points follow the outline (gaggenau_trk_sources.toml at
# three hypotheses), and the specification's limits are not included here. Each release's
# configuration includes its own (gaggenau_trk.limits.toml at three
# hypotheses, gaggenau_trk_h4.limits.toml at four), since included files add
# up and the three-hypothesis outline must not bind the derivative. The
# modes, whose constraints take the clock period, stand in the file of each
# clock grade (gaggenau_trk_block.toml at 90 MHz, gaggenau_trk_100mhz.toml at
# 100 MHz).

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
