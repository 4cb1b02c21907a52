# gaggenau_trk release 3.0 sign-off configuration: the four-hypothesis
# derivative at 90 MHz, in an outline of its own

include = ["signoff/gaggenau_trk_h4.limits.toml", "signoff/gaggenau_trk_h4_sources.toml", "signoff/gaggenau_trk_block.toml"]
name = "gaggenau_trk_h4"
design = "eco/design_3_0.json"

# The layout is the derivative's own, from the synthesis that equivalence
# takes (make h4-synth h4-layout)
[vars]
layout = "build/h4/final"

[files]
synth = "build/h4/synth/gaggenau_trk.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Outline at RTL freeze, as flow/floorplan.py derives it from the netlist:
# the widest macro row (pilot, histogram SRAM 3 and both count banks with
# five 70 um channels, 2,447.96 um) sets the width at 2,450 um, and the
# height grows in 10 um steps until SRAMs, cells at their scan size with a
# tenth for repair, and taps fill at most 45% of the core less the PLL
# keep-out, less the 0.46 points that the layout and its spares add after
# the estimate (flow/derivative_h4.mk): 2,180 um, a ratio of 1.124
[[goal]]
figure = "die_area_um2"
max = 5341000

# The plan's margins
[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.10
