# gaggenau_trk sign-off configuration

include = ["signoff/gaggenau_trk.limits.toml", "signoff/gaggenau_trk_sources.toml", "signoff/gaggenau_trk_block.toml"]
design = "design.json"

# Views of the implementation. The layout's own database is not readable by
# OpenROAD, so the routed design is given as DEF (make layout-final).
[vars]
layout = "build/layout"

[files]
synth = "build/synth/gaggenau_trk.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
