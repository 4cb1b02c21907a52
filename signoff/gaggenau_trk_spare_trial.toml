# Metal-only trial on release 1.2's spares (make eco12-spare-trial)

include = ["signoff/gaggenau_trk.limits.toml", "signoff/gaggenau_trk_sources.toml", "signoff/gaggenau_trk_block.toml"]
design = "eco/design_1_2.json"

[files]
synth = "build/eco/synth/gaggenau_trk.v"
def = "build/eco12/trial/6_final.def"
gds = "build/eco12/layout/6_final.gds"

# A metal-only change keeps every cell, fill included, in its place
[frozen]
start = "build/eco12/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
