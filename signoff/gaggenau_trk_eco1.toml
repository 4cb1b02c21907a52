# gaggenau_trk release 1.1 sign-off configuration (ECO on release 1.0)

include = "signoff/gaggenau_trk_block.toml"
design = "eco/design.json"

# The patched RTL's own synthesis is the reference for equivalence. The
# layout is release 1.0's routed layout after the ECO script.
[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/gaggenau_trk.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# What the ECO keeps of release 1.0
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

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
