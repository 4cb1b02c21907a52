# Release 1.1 ECO: synthesis of the patched RTL with gatesyn

ECO_DIR := build/eco
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/gaggenau_trk.v
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

# The patched RTL is synthesized as the released one was, so that its
# registers keep their names and equivalence can match them
$(ECO_NETLIST): $(ECO_SRC)/applied tools/synth.tcl constraints/func.sdc $(KIT_STAMP)
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -rf $(ECO_SYNTH_DIR)/stages $@
	gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json tools/synth.tcl $(ECO_SYNTH_DIR) constraints/func.sdc netlist \
	    $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|SDC-002|netlist written" $(ECO_SYNTH_DIR)/synth.log
	@if grep -q "SDC-002" $(ECO_SYNTH_DIR)/synth.log; then echo "eco-synth: constraints did not apply"; exit 1; fi
