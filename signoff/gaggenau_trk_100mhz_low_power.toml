# gaggenau_trk release 2.1 sign-off configuration: release 2.0 at lower power

include = ["signoff/gaggenau_trk.limits.toml", "signoff/gaggenau_trk_sources.toml", "signoff/gaggenau_trk_settings.toml"]
design = "eco/design_2_1.json"

# The layout is release 2.1's own, from the synthesis that equivalence takes
# (make g21-synth g21-layout)
[vars]
layout = "build/g21/final"

[files]
synth = "build/g21/synth/gaggenau_trk.v"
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
# Release 2.1 takes release 2.0's slot in the chip's floorplan, so the
# abstract that the chip holds must not change. Cells, wires, clock gates and
# the clock tree are release 2.1's own.
[frozen]
start = "build/g20/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for release 2.0: the chip's abstract (ports, pin shapes, pin order, die and core) stays as released, while the netlist, clock gates, placement, clock tree and wiring are laid out afresh"

# The grade's clock and workload
[[goal]]
figure = "period_ns"
max = 10.0

[[goal]]
figure = "bench_throughput_mphotons_s"
min = 100.0

# The plan's margins at 10 ns, as release 2.0's
[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.10

# Power at tt on the workload, 10% below release 2.0's 90.09 mW
[[goal]]
figure = "power_mw"
max = 81.0
