# gaggenau_trk release 1.2 mutant draws aimed at the register file and the pilot logic

include = ["signoff/gaggenau_trk.limits.toml", "signoff/gaggenau_trk_sources.toml", "signoff/gaggenau_trk_block.toml"]
design = "eco/design_1_2.json"

# Only design, bench and mutants are run with this file, so the layout views
# are release 1.1's and are not read.
[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/gaggenau_trk.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Every other module is simulated as written, so that draws fall in
# trk_axi_regs, trk_pilot and the top

[[mutants.keep]]
module = "trk_clock_gate"
reason = "draws aimed at trk_axi_regs and trk_pilot, as in release 1.1's aimed draws"

[[mutants.keep]]
module = "trk_clocks"
reason = "draws aimed at trk_axi_regs and trk_pilot, as in release 1.1's aimed draws"

[[mutants.keep]]
module = "trk_sram_1024x8"
reason = "draws aimed at trk_axi_regs and trk_pilot, as in release 1.1's aimed draws"

[[mutants.keep]]
module = "trk_input"
reason = "draws aimed at trk_axi_regs and trk_pilot, as in release 1.1's aimed draws"

[[mutants.keep]]
module = "trk_slot_mapper"
reason = "draws aimed at trk_axi_regs and trk_pilot, as in release 1.1's aimed draws"

[[mutants.keep]]
module = "trk_hist_engine"
reason = "draws aimed at trk_axi_regs and trk_pilot, as in release 1.1's aimed draws"

[[mutants.keep]]
module = "trk_nco"
reason = "draws aimed at trk_axi_regs and trk_pilot, as in release 1.1's aimed draws"

[[mutants.keep]]
module = "trk_loop_filter"
reason = "draws aimed at trk_axi_regs and trk_pilot, as in release 1.1's aimed draws"

[[mutants.keep]]
module = "trk_packer"
reason = "draws aimed at trk_axi_regs and trk_pilot, as in release 1.1's aimed draws"
