# gaggenau_trk sign-off settings of releases 1.0 to 1.3 (90 MHz): the
# shared settings and the two modes at the constraints' own period

include = "signoff/gaggenau_trk_settings.toml"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
