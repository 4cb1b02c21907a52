# gaggenau_trk release 1.3 sign-off configuration (metal-only change on
# release 1.2's spare cells)

include = ["signoff/gaggenau_trk.limits.toml", "signoff/gaggenau_trk_sources.toml", "signoff/gaggenau_trk_block.toml"]
design = "eco/design_1_3.json"

# Equivalence reads release 1.1's multipliers, as in releases 1.1 and 1.2
patience = 4

# Equivalence takes the synthesis of release 1.3's RTL, built with the
# operators of release 1.0 (make eco13-synth). The layout is release 1.2's
# routed layout after the metal-only stage.
[vars]
layout = "build/eco13/layout"

[files]
synth = "build/eco13/synth/gaggenau_trk.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# What the metal-only stage keeps of release 1.2
# Every cell, fill included, keeps its master and place, so the base layers
# and the placement are kept. The netlist and the logic change, since spares
# are wired into the function, and the clock tree gains the used spare
# registers as sinks of existing leaves.
[frozen]
start = "build/eco12/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the change rewires spare cells into the function: the netlist and logic change by design, and the spare registers join existing clock leaves, which the clock tree check counts as a change of its sinks"

# The stage's own bounds, set in its plan after the stage's first runs and a
# first partial sign-off run, and tightened after its review
[[goal]]
figure = "cells_added"
max = 0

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
max = 100
