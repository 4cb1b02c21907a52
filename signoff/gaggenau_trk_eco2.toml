# gaggenau_trk release 1.2 sign-off configuration (spare cells on release 1.1)

include = ["signoff/gaggenau_trk.limits.toml", "signoff/gaggenau_trk_sources.toml", "signoff/gaggenau_trk_block.toml"]
design = "eco/design_1_2.json"

# Equivalence reads release 1.1's multipliers, as in release 1.1
patience = 4

# Release 1.2 has release 1.1's RTL, so equivalence takes release 1.1's
# reference synthesis (make eco-synth). The layout is release 1.1's routed
# layout with the spare cells.
[vars]
layout = "build/eco12/layout"

[files]
synth = "build/eco/synth/gaggenau_trk.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# What the spare-cell stage keeps of release 1.1
# Everything but the base layers, which change where the spares stand in
# place of fillers. The spares are new cells by design, with inputs on their
# own tie nets and outputs open, so they join no net of release 1.1.
[frozen]
start = "build/eco/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist", "logic"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are the change itself, added by the spare-cell stage with all inputs tied and outputs open"

# The stage's own bounds, set in its plan before its first run
[[goal]]
figure = "cells_added"
max = 676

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
max = 1500
