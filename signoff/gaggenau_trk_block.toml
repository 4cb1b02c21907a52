# gaggenau_trk sign-off settings at 90 MHz (releases 1.0 to 1.3 and the
# four-hypothesis derivative): the shared settings and the two modes at the
# constraints' own period, without the limits

include = "signoff/gaggenau_trk_settings.toml"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
