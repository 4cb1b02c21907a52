# gaggenau_trk release 2.0 mutant draws aimed at the input stage, on bench 2.0 at the grade's 10 ns

include = ["signoff/gaggenau_trk.limits.toml", "signoff/gaggenau_trk_sources.toml", "signoff/gaggenau_trk_block.toml"]
design = "eco/design_2_0.json"

# Only design, bench and mutants are run with this file, so the layout views
# are release 1.1's and are not read.
[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/gaggenau_trk.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Every other module is simulated as written, so that draws fall in trk_input
# and the top. The SRAM wrappers, the clock mux and the reset synchronizer sit
# only inside kept modules and are not listed, because the check fails on an
# entry with no instance of its own.

[[mutants.keep]]
module = "trk_clock_gate"
reason = "draws aimed at trk_input, as in release 1.3's draws in the input stage"

[[mutants.keep]]
module = "trk_clocks"
reason = "draws aimed at trk_input, as in release 1.3's draws in the input stage"

[[mutants.keep]]
module = "trk_slot_mapper"
reason = "draws aimed at trk_input, as in release 1.3's draws in the input stage"

[[mutants.keep]]
module = "trk_hist_engine"
reason = "draws aimed at trk_input, as in release 1.3's draws in the input stage"

[[mutants.keep]]
module = "trk_pilot"
reason = "draws aimed at trk_input, as in release 1.3's draws in the input stage"

[[mutants.keep]]
module = "trk_nco"
reason = "draws aimed at trk_input, as in release 1.3's draws in the input stage"

[[mutants.keep]]
module = "trk_loop_filter"
reason = "draws aimed at trk_input, as in release 1.3's draws in the input stage"

[[mutants.keep]]
module = "trk_packer"
reason = "draws aimed at trk_input, as in release 1.3's draws in the input stage"

[[mutants.keep]]
module = "trk_axi_regs"
reason = "draws aimed at trk_input, as in release 1.3's draws in the input stage"
