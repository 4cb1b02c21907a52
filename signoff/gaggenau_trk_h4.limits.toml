# gaggenau_trk_h4: limits from the specification, for the derivative with four
# slot-width hypotheses and seven SRAMs

kind = "block"
kit = "sky130hd"

# planned 35,000 cells at four hypotheses; ceiling at twice that
cells = 70000

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# functional clocks; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.667]

[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 44.444
uncertainty_ns = [0.05, 1.333]

[[timing.clock]]
name = "v_tdc"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

# forwarded divided clocks
[[timing.clock]]
name = "cfg_clk_out"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.667]

[[timing.clock]]
name = "sym_clk_out"
modes = ["func"]
period_ns = 44.444
uncertainty_ns = [0.05, 1.333]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# TDC timestamps. v_tdc leads clk_core by 0.4 ns at the pins, so 1.2 and
# 5.0 ns after a v_tdc edge are 0.8 and 4.6 ns after the clk_core pin edge.
[[timing.port]]
name = "tdc_*"
modes = ["func"]
input_ns = [0.8, 4.6]
against = "pin"

# decoder output on clk_sym
[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [-0.5, 17.8]

# AXI4-Lite on clk_cfg
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [1.0, 10.0]
output_ns = [-0.3, 8.9]

# static IR drop per rail
[limits]
ir_drop_pct = 3

# signals on met1 to met4, chip power on met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# macro power for IR analysis
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 2.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0

# sustained workload: 90 M photons/s accepted and delivered, loop within 24 cycles
[[goal]]
figure = "bench_throughput_mphotons_s"
min = 90.0

[[goal]]
figure = "bench_dropped_photons"
max = 0

[[goal]]
figure = "bench_max_lost_photons"
max = 0

[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 24
