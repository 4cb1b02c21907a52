# Release 2.0, the 100 MHz grade: synthesis with gatesyn, layout with laypnr

G20_GRADE := flow/grade_100mhz.mk
G20_PERIOD := $(shell sed -n 's/^export CLK_CORE_PERIOD_NS = //p' $(G20_GRADE))
G20_SYNTH_DIR := $(G20_DIR)/synth
G20_NETLIST := $(G20_SYNTH_DIR)/gaggenau_trk.v
G20_RTL_FILES := $(patsubst rtl/%,$(G20_SRC)/rtl/%,$(RTL_FILES))
G20_LAYOUT := $(G20_DIR)/layout

.PHONY: g20-synth g20-layout-place g20-layout-route

# Synthesis at the grade's period
g20-synth: $(G20_NETLIST)

$(G20_NETLIST): $(G20_SRC)/applied tools/synth.tcl constraints/func.sdc $(G20_GRADE) $(KIT_STAMP)
	@test -n "$(G20_PERIOD)" || { echo "g20-synth: no period in $(G20_GRADE)"; exit 1; }
	@mkdir -p $(G20_SYNTH_DIR)
	@rm -rf $(G20_SYNTH_DIR)/stages $@
	CLK_CORE_PERIOD_NS=$(G20_PERIOD) gatesyn --run-record $(G20_SYNTH_DIR)/synth.run.json tools/synth.tcl $(G20_SYNTH_DIR) \
	    constraints/func.sdc netlist $(G20_RTL_FILES) > $(G20_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(G20_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|SDC-002|netlist written" $(G20_SYNTH_DIR)/synth.log
	@if grep -q "SDC-002" $(G20_SYNTH_DIR)/synth.log; then echo "g20-synth: constraints did not apply"; exit 1; fi
	@grep -q "the clock of $(G20_PERIOD)0* ns" $(G20_SYNTH_DIR)/synth.log || { echo "g20-synth: the clock is not $(G20_PERIOD) ns"; exit 1; }

# Layout stages, by the layout include in a make of its own with the grade's
# netlist, folder and settings
g20_layout = $(MAKE) --no-print-directory LAYOUT_DIR=$(G20_LAYOUT) LAYOUT_NETLIST=$(G20_NETLIST) LAYOUT_GRADE=$(G20_GRADE) \
	LAYOUT_PLACE_INPUTS="flow/pins_fixed.tcl flow/pins_release_1_3.csv"

g20-layout-place: $(G20_NETLIST)
	$(g20_layout) layout-global-place

g20-layout-route: $(G20_NETLIST)
	$(g20_layout) layout-route

# Spare cells
# Release 1.2's spare plan (eco/spares.csv: clusters, mixes, names) is added
# to the grade's routed database by the release 1.2 stage, each cluster at a
# target beside the registers that it serves in the grade's placement
# (eco/spare_logic_2_0.csv). The targets are written into the build.
G20_FINAL := $(G20_DIR)/final
G20_SPARES := $(G20_FINAL)/spares.csv

g20_work := $(abspath $(G20_FINAL))
g20_results := $(g20_work)/results/sky130hd/gaggenau_trk/base
g20_logs := $(g20_work)/logs/sky130hd/gaggenau_trk/base
g20_layout_results := $(abspath $(G20_LAYOUT))/results/sky130hd/gaggenau_trk/base
g20_lefs := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(layout_sram:%=$(LAYOUT_KIT)/%.lef)

g20_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(g20_work) GRADE_CONFIG=$(abspath $(G20_GRADE)) \
	FLOORPLAN_DIR=$(abspath $(G20_LAYOUT))/floorplan KIT_DIR=$(abspath $(LAYOUT_KIT)) \
	SYNTH_NETLIST_FILES=$(abspath $(G20_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
	OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS)

.PHONY: g20-layout g20-force
g20-force:

# The routed layout comes from its own make, which reruns a stage only when
# its inputs' content changed
$(G20_LAYOUT)/5_route.def: g20-force $(G20_NETLIST)
	$(g20_layout) layout-route

$(G20_SPARES): $(G20_LAYOUT)/5_route.def scripts/spare_targets.py scripts/check_floorplan.py eco/spares.csv eco/spare_logic_2_0.csv
	@mkdir -p $(G20_FINAL)
	python3 scripts/spare_targets.py --def $< $(g20_lefs:%=--lef %) --clusters eco/spares.csv \
	    --logic eco/spare_logic_2_0.csv --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(g20_work)/stamps/spares.sha: $(G20_LAYOUT)/5_route.def $(G20_SPARES) eco/spares.tcl eco/eco_lib.tcl constraints/flow.sdc \
	flow/config.mk $(G20_GRADE)
	@mkdir -p $(dir $@)
	@sha256sum $(g20_layout_results)/5_route.odb $(filter-out $<,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "g20: inputs of the spare-cell stage changed"; fi

$(g20_results)/5_route.odb: $(g20_work)/stamps/spares.sha
	@echo "g20: spare cells on the grade's routed layout"
	@mkdir -p $(g20_results)
	rm -f $(g20_results)/5_* $(g20_results)/6_* $(g20_work)/6_final.*
	cp $(g20_layout_results)/5_route.sdc $(g20_results)/5_route.sdc
	$(g20_orfs) run RUN_SCRIPT=$(abspath eco/spares.tcl) RUN_LOG_NAME_STEM=5_eco \
		ECO_START=$(g20_layout_results)/5_route.odb ECO_OUT=$(g20_results)/5_route.odb ECO_SDC=$(abspath constraints/flow.sdc) \
		ECO_LIB=$(abspath eco/eco_lib.tcl) ECO_SPARES=$(abspath $(G20_SPARES))
	@grep -q "^eco: database written" $(g20_logs)/5_eco.log || { rm -f $@; echo "g20: the spare-cell stage failed"; exit 1; }

$(g20_results)/6_final.odb: $(g20_results)/5_route.odb
	@echo "g20: final database and GDS"
	rm -f $(g20_results)/6_* $(g20_work)/6_final.*
	$(g20_orfs) do-finish
	$(g20_orfs) do-gds

$(g20_work)/6_final.gds: $(g20_results)/6_final.odb flow/gds_pins.py
	python3 flow/gds_pins.py --gds $(g20_results)/6_final.gds --top gaggenau_trk --out $@

$(g20_work)/6_final.def: $(g20_results)/6_final.odb
	$(g20_orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		ODB_FILE=$< DEF_FILE=$@

$(g20_work)/6_final.v: $(g20_results)/6_final.odb flow/write_netlist.tcl
	$(g20_orfs) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
		NETLIST_ODB=$< NETLIST_FILE=$@
	@test -s $@ || { echo "g20: no netlist written"; exit 1; }

$(g20_work)/6_final.png: $(g20_work)/6_final.def flow/spare_image.tcl $(G20_SPARES)
	QT_QPA_PLATFORM=offscreen $(g20_orfs) run RUN_SCRIPT=$(abspath flow/spare_image.tcl) ECO_SPARES=$(abspath $(G20_SPARES)) \
		RUN_LOG_NAME_STEM=layout_image OPENROAD_EXE=$(LAYOUT_VIEWER) DEF_FILE=$< IMAGE_FILE=$@
	@test -s $@ || { echo "g20: no picture written"; exit 1; }

g20-layout: $(g20_work)/6_final.def $(g20_work)/6_final.gds $(g20_work)/6_final.v $(g20_work)/6_final.png

# The grade's time base
# The RTL patch turns the clk_core period in TDC units into the parameter
# CYCLE_TICKS (1,000 at 10 ns). With it set back to 1,111, the grade's RTL
# must be equal to release 1.3's synthesized netlist, which shows that the
# patch changes nothing else. With 1,000 the proof must not pass, and its
# diagnosis must name the time count (it ends undecided, exit 2, within its
# budget, having found points that differ at u_input.now).
G20_TIME_BASE := $(G20_DIR)/time_base

.PHONY: g20-time-base g20-time-base-fails

define g20_time_base_proof
	@rm -rf $(G20_TIME_BASE)/$(1) && mkdir -p $(G20_TIME_BASE)/$(1)/rtl $(G20_TIME_BASE)/$(1)/in
	cp $(G20_RTL_FILES) $(G20_TIME_BASE)/$(1)/rtl/
	sed -i -e 's/^\(    parameter int CYCLE_TICKS = \)1000$$/\1$(2)/' $(G20_TIME_BASE)/$(1)/rtl/gaggenau_trk.sv
	@grep -q "^    parameter int CYCLE_TICKS = $(2)$$" $(G20_TIME_BASE)/$(1)/rtl/gaggenau_trk.sv \
	    || { echo "$@: no CYCLE_TICKS parameter to set in the grade's top"; exit 1; }
	gatesyn ref --top gaggenau_trk --lib $(CELL_LIB) $(SRAM_LIBS:%=--lib %) -o $(G20_TIME_BASE)/$(1)/in/ref.v \
	    --findings $(G20_TIME_BASE)/$(1)/in/ref.findings $(addprefix $(G20_TIME_BASE)/$(1)/rtl/,$(notdir $(G20_RTL_FILES))) \
	    > $(G20_TIME_BASE)/$(1)/ref.log 2>&1 || { tail -20 $(G20_TIME_BASE)/$(1)/ref.log; exit 1; }
	cp $(ECO13_NETLIST) $(G20_TIME_BASE)/$(1)/in/net.v
	cp -r $(ECO13_SYNTH_DIR)/stages $(G20_TIME_BASE)/$(1)/in/stages
	@golden_x=free; if grep -qE "^x " $(G20_TIME_BASE)/$(1)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml.in > $(G20_TIME_BASE)/$(1)/job.yaml
	cd "$$(realpath $(G20_TIME_BASE)/$(1))" && { \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; \
	    grep -E "Verdict" eqcheck.out || tail -5 eqcheck.out; }
endef

g20-time-base: $(G20_SRC)/applied $(ECO13_NETLIST)
	$(call g20_time_base_proof,release_1_3,1111)
	@test "$$(cat $(G20_TIME_BASE)/release_1_3/status)" = 0 \
	    || { echo "$@: eqcheck exit $$(cat $(G20_TIME_BASE)/release_1_3/status)"; exit 1; }
	@echo "$@: the grade's RTL at 1,111 units a cycle is equal to release 1.3's netlist"

g20-time-base-fails: $(G20_SRC)/applied $(ECO13_NETLIST)
	$(call g20_time_base_proof,grade,1000)
	@test "$$(cat $(G20_TIME_BASE)/grade/status)" != 0 \
	    || { echo "$@: the proof passed with 1,000 units a cycle"; exit 1; }
	@grep -q "diagnosis: suspect: u_input.now" $(G20_TIME_BASE)/grade/eqcheck.out \
	    || { echo "$@: the proof did not pass, but its diagnosis does not name the time count"; exit 1; }
	@echo "$@: the proof does not pass at 1,000 units a cycle (eqcheck exit $$(cat $(G20_TIME_BASE)/grade/status)) and names u_input.now, as it must"
