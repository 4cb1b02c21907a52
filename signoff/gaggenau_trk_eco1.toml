# gaggenau_trk release 1.1 sign-off configuration (ECO on release 1.0)

include = ["signoff/gaggenau_trk.limits.toml", "signoff/gaggenau_trk_sources.toml", "signoff/gaggenau_trk_block.toml"]
design = "eco/design.json"

# The layout keeps release 1.0's multipliers in the loop filter, and their
# proof against a new synthesis outlasts the default time-outs (128
# registers undecided). At four times the time-outs it passed in 25 minutes.
patience = 4

# Equivalence takes the patched RTL's synthesis, built with the operators of
# release 1.0 (make eco-synth). The layout is release 1.0's routed layout
# after the ECO script.
[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/gaggenau_trk.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# What the ECO keeps of release 1.0
# The logic and the netlist change by the patch's cells. The base layers
# change where those cells stand in place of fillers. The clock tree keeps
# its cells and places, and gains the three new registers as sinks.
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_pilot.pilot_miss$_DFFE_PP0P_", "u_pilot.pilot_miss_clear_seen$_DFF_PP0_", "u_regs.pilot_miss_clear$_DFF_PP0_"]
reason = "the three registers of the change are new sinks of the clock tree"

# The ECO's own bounds, set in its plan before its first run
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
