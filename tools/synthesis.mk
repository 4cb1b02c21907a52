# Synthesis and equivalence with gatesyn and eqcheck

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(SRAMS:%=build/kit/%_TT_1p8V_25C.lib)
KIT_STAMP := build/kit/views.stamp
CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/gaggenau_trk.v
EQUIV_DIR := build/equiv
comma := ,
LIBERTY_LIST = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(realpath $(CELL_LIB) $(SRAM_LIBS))))]

.PHONY: kit-views synth equiv tools-check

# The tools that the build calls
tools-check:
	@missing=""; \
	for tool in gatesyn eqcheck laypnr poppy verilator openroad; do \
	    command -v $$tool >/dev/null || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "tools-check: missing$$missing"; exit 1; fi; \
	echo "tools-check: all tools found"

# Run-time SRAM views
kit-views: $(KIT_STAMP)

$(KIT_STAMP): scripts/prepare_sram_views.py
	python3 scripts/prepare_sram_views.py --out build/kit
	@touch $@

# Synthesis: the flat netlist, and a second build that keeps the units apart
# to count their cells
COUNTS_DIR := $(SYNTH_DIR)/counts
COUNTS := $(COUNTS_DIR)/cells_by_module.txt
SYNTH_INPUTS := tools/synth.tcl constraints/func.sdc design.json $(RTL_FILES) $(KIT_STAMP)

synth: $(NETLIST) $(COUNTS)

$(NETLIST): $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages $(NETLIST)
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) constraints/func.sdc netlist $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|SDC-002|netlist written" $(SYNTH_DIR)/synth.log
	@if grep -q "SDC-002" $(SYNTH_DIR)/synth.log; then echo "synthesis: constraints did not apply"; exit 1; fi

$(COUNTS): $(SYNTH_INPUTS)
	@mkdir -p $(COUNTS_DIR)
	gatesyn --run-record $(COUNTS_DIR)/counts.run.json tools/synth.tcl $(COUNTS_DIR) constraints/func.sdc counts $(RTL_FILES) \
	    > $(COUNTS_DIR)/counts.log 2>&1 || { tail -30 $(COUNTS_DIR)/counts.log; exit 1; }
	@grep -E "cell counts written" $(COUNTS_DIR)/counts.log

# Equivalence of the synthesized netlist to the RTL. eqcheck refuses paths
# through links and inputs in its working folder, so it runs in the real
# folder with its inputs copied one level below. An undriven signal in the
# RTL stops the check, since the proof then runs out its budget. An x of the
# RTL may take any value in the netlist, as in sign-off's own comparison.
equiv: $(EQUIV_DIR)/equiv.passed

$(EQUIV_DIR)/equiv.passed: $(NETLIST) tools/eqcheck.yaml.in
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn --run-record $(EQUIV_DIR)/ref.run.json ref --top gaggenau_trk --lib $(CELL_LIB) $(SRAM_LIBS:%=--lib %) \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@! grep -E "^undriven " $(EQUIV_DIR)/in/ref.findings || { echo "equivalence: the RTL leaves these undriven"; exit 1; }
	@golden_x=free; \
	if grep -E "^x " $(EQUIV_DIR)/in/ref.findings; then \
	    echo "equivalence: these unknown values of the RTL may take any value in the netlist"; golden_x=dont_care; \
	fi; \
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	cp $(NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cd "$$(realpath $(EQUIV_DIR))" && { \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -E "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	    test $$status -eq 0 || { echo "equivalence: eqcheck exit $$status"; exit 1; }; }
	@touch $@
