# Release 3.0, the four-hypothesis derivative: synthesis with gatesyn,
# equivalence with eqcheck, layout with laypnr

H4_DESIGN := eco/design_3_0.json
H4_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(H4_DESIGN)"))["clocks"][0]["period_ns"])')
H4_SYNTH_DIR := $(H4_DIR)/synth
H4_NETLIST := $(H4_SYNTH_DIR)/gaggenau_trk.v
H4_COUNTS := $(H4_SYNTH_DIR)/counts/cells_by_module.txt
H4_RTL_FILES := $(patsubst rtl/%,$(H4_SRC)/rtl/%,$(RTL_FILES))

.PHONY: h4-synth h4-counts h4-equiv

# Synthesis at the constraints' own period (11.111 ns), flat for the layout
# and with the units kept apart for the cell counts
h4-synth: $(H4_NETLIST)

$(H4_NETLIST): $(H4_SRC)/applied tools/synth.tcl constraints/func.sdc $(KIT_STAMP)
	@mkdir -p $(H4_SYNTH_DIR)
	@rm -rf $(H4_SYNTH_DIR)/stages $@
	gatesyn --run-record $(H4_SYNTH_DIR)/synth.run.json tools/synth.tcl $(H4_SYNTH_DIR) \
	    constraints/func.sdc netlist $(H4_RTL_FILES) > $(H4_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(H4_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|SDC-002|netlist written" $(H4_SYNTH_DIR)/synth.log
	@if grep -q "SDC-002" $(H4_SYNTH_DIR)/synth.log; then echo "h4-synth: constraints did not apply"; exit 1; fi
	@grep -q "the clock of 11.11 ns" $(H4_SYNTH_DIR)/synth.log || { echo "h4-synth: the clock is not 11.111 ns"; exit 1; }
	@test "$$(grep -c '^ *sky130_sram_2kbyte_1rw1r_32x512_8 ' $@)" = 4 || { echo "h4-synth: the netlist does not hold four histogram SRAMs"; exit 1; }

h4-counts: $(H4_COUNTS)

$(H4_COUNTS): $(H4_SRC)/applied tools/synth.tcl constraints/func.sdc $(KIT_STAMP)
	@mkdir -p $(dir $@)
	gatesyn --run-record $(dir $@)counts.run.json tools/synth.tcl $(dir $@) constraints/func.sdc counts $(H4_RTL_FILES) \
	    > $(dir $@)counts.log 2>&1 || { tail -30 $(dir $@)counts.log; exit 1; }
	@grep -E "cell counts written" $(dir $@)counts.log

# Equivalence of the derivative's netlist to its own RTL, as make equiv does
# it for release 1.0. The proof runs in its real folder with its inputs one
# level below, and only exit code 0 passes.
H4_EQUIV_DIR := $(H4_DIR)/equiv

h4-equiv: $(H4_EQUIV_DIR)/equiv.passed

$(H4_EQUIV_DIR)/equiv.passed: $(H4_NETLIST) tools/eqcheck.yaml.in
	@rm -rf $(H4_EQUIV_DIR) && mkdir -p $(H4_EQUIV_DIR)/in
	gatesyn --run-record $(H4_EQUIV_DIR)/ref.run.json ref --top gaggenau_trk --lib $(CELL_LIB) $(SRAM_LIBS:%=--lib %) \
	    -o $(H4_EQUIV_DIR)/in/ref.v --findings $(H4_EQUIV_DIR)/in/ref.findings $(H4_RTL_FILES) > $(H4_EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(H4_EQUIV_DIR)/ref.log; exit 1; }
	@! grep -E "^undriven " $(H4_EQUIV_DIR)/in/ref.findings || { echo "h4-equiv: the RTL leaves these undriven"; exit 1; }
	@golden_x=free; \
	if grep -E "^x " $(H4_EQUIV_DIR)/in/ref.findings; then \
	    echo "h4-equiv: these unknown values of the RTL may take any value in the netlist"; golden_x=dont_care; \
	fi; \
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml.in > $(H4_EQUIV_DIR)/job.yaml
	cp $(H4_NETLIST) $(H4_EQUIV_DIR)/in/net.v
	cp -r $(H4_SYNTH_DIR)/stages $(H4_EQUIV_DIR)/in/stages
	cd "$$(realpath $(H4_EQUIV_DIR))" && { \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -E "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	    test $$status -eq 0 || { echo "h4-equiv: eqcheck exit $$status"; exit 1; }; }
	@touch $@
