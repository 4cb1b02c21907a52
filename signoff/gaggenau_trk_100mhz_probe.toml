# Probe for the 100 MHz grade's plan: release 1.3's routed layout timed
# with the grade's constraints (clk_core at 10.0 ns). Only the timing group
# is run with it (make grade-probe); it signs nothing off.

include = ["signoff/gaggenau_trk.limits.toml", "signoff/gaggenau_trk_sources.toml", "signoff/gaggenau_trk_settings.toml"]
design = "eco/design_1_3.json"

[vars]
layout = "build/eco13/layout"

[files]
synth = "build/eco13/synth/gaggenau_trk.v"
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
