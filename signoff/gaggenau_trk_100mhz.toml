# gaggenau_trk release 2.0 sign-off configuration: the 100 MHz grade of
# release 1.3, laid out afresh

include = ["signoff/gaggenau_trk.limits.toml", "signoff/gaggenau_trk_sources.toml", "signoff/gaggenau_trk_settings.toml"]
design = "eco/design_2_0.json"

# The layout is the grade's own, from the synthesis that equivalence takes
# (make g20-synth g20-layout)
[vars]
layout = "build/g20/final"

[files]
synth = "build/g20/synth/gaggenau_trk.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Modes at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drop-in
# The grade takes release 1.3's slot in the chip's floorplan, so the abstract
# that the chip holds must not change. Cells, wires and the clock tree are
# the grade's own.
[frozen]
start = "build/eco13/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for release 1.3: the chip's abstract (ports, pin shapes, pin order, die and core) stays as released, while the netlist, placement, clock tree and wiring are laid out afresh at 100 MHz"

# The grade's clock and workload
[[goal]]
figure = "period_ns"
max = 10.0

[[goal]]
figure = "bench_throughput_mphotons_s"
min = 100.0

# The plan's margins at 10 ns: 3% of the period for setup at ss, and 0.1 ns
# for hold at ff
[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.10
