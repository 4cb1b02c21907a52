# Release 1.3: synthesis of the patched RTL with gatesyn, and the metal-only
# stage with laypnr on release 1.2's routed database

# Reference synthesis, built with release 1.0's choices as for release 1.1
ECO13_SYNTH_DIR := $(ECO13_DIR)/synth
ECO13_NETLIST := $(ECO13_SYNTH_DIR)/gaggenau_trk.v
ECO13_RTL_FILES := $(patsubst rtl/%,$(ECO13_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco13-synth

eco13-synth: $(ECO13_NETLIST)

$(ECO13_NETLIST): $(ECO13_SRC)/applied $(ECO_CHOICES) tools/eco_synth.tcl constraints/func.sdc $(KIT_STAMP)
	@mkdir -p $(ECO13_SYNTH_DIR)
	@rm -rf $(ECO13_SYNTH_DIR)/stages $@
	gatesyn --run-record $(ECO13_SYNTH_DIR)/synth.run.json tools/eco_synth.tcl $(ECO13_SYNTH_DIR) constraints/func.sdc like \
	    $(ECO_CHOICES) $(ECO13_RTL_FILES) > $(ECO13_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO13_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|FLOW-063|SDC-002|netlist written" $(ECO13_SYNTH_DIR)/synth.log
	@if grep -q "SDC-002" $(ECO13_SYNTH_DIR)/synth.log; then echo "eco13-synth: constraints did not apply"; exit 1; fi

# Metal-only stage
ECO13_LAYOUT ?= $(ECO13_DIR)/layout
ECO13_HOLD_MARGIN ?= 0.1

eco13_work := $(abspath $(ECO13_LAYOUT))
eco13_results := $(eco13_work)/results/sky130hd/gaggenau_trk/base
eco13_logs := $(eco13_work)/logs/sky130hd/gaggenau_trk/base
eco13_stamps := $(eco13_work)/stamps
eco13_start := $(eco12_results)/6_final.odb
eco13_inputs := $(eco13_start) $(eco12_results)/6_final.sdc eco/tdc_loss.tcl eco/eco_lib.tcl \
	constraints/flow.sdc constraints/shift.sdc flow/config.mk

eco13_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(eco13_work) \
	FLOORPLAN_DIR=$(layout_floorplan) KIT_DIR=$(abspath $(LAYOUT_KIT)) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
	OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS)

.PHONY: eco13-layout

# The stage reruns when the content of its inputs changes
$(eco13_stamps)/eco.sha: $(eco13_inputs) eco-force
	@mkdir -p $(eco13_stamps)
	@sha256sum $(eco13_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco13: inputs of the metal-only stage changed"; fi

# The stage writes the filled database directly, since the fill of release
# 1.2 is kept; the final report step then writes the final database, DEF and
# netlist from it
$(eco13_results)/6_1_fill.odb: $(eco13_stamps)/eco.sha
	@echo "eco13: metal-only change on $(eco13_start)"
	@mkdir -p $(eco13_results)
	rm -f $(eco13_results)/5_* $(eco13_results)/6_* $(eco13_work)/6_final.*
	cp $(eco12_results)/6_final.sdc $(eco13_results)/5_route.sdc
	cp $(eco12_results)/6_final.sdc $(eco13_results)/6_1_fill.sdc
	$(eco13_orfs) run RUN_SCRIPT=$(abspath eco/tdc_loss.tcl) RUN_LOG_NAME_STEM=5_eco \
		ECO_START=$(eco13_start) ECO_OUT=$(eco13_results)/6_1_fill.odb ECO_SDC=$(abspath constraints/flow.sdc) \
		ECO_SHIFT_SDC=$(abspath constraints/shift.sdc) ECO_HOLD_MARGIN=$(ECO13_HOLD_MARGIN) ECO_LIB=$(abspath eco/eco_lib.tcl)
	@grep -q "^eco: database written" $(eco13_logs)/5_eco.log || { rm -f $@; echo "eco13: the metal-only stage failed"; exit 1; }

$(eco13_results)/6_final.odb: $(eco13_results)/6_1_fill.odb
	@echo "eco13: final database and GDS"
	rm -f $(eco13_results)/6_final.* $(eco13_work)/6_final.*
	$(eco13_orfs) do-6_final.sdc do-6_report
	$(eco13_orfs) do-gds

$(eco13_work)/6_final.gds: $(eco13_results)/6_final.odb flow/gds_pins.py
	python3 flow/gds_pins.py --gds $(eco13_results)/6_final.gds --top gaggenau_trk --out $@

$(eco13_work)/6_final.def: $(eco13_results)/6_final.odb
	$(eco13_orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		ODB_FILE=$< DEF_FILE=$@

$(eco13_work)/6_final.v: $(eco13_results)/6_final.odb flow/write_netlist.tcl
	$(eco13_orfs) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
		NETLIST_ODB=$< NETLIST_FILE=$@
	@test -s $@ || { echo "eco13: no netlist written"; exit 1; }

# The used spares, from the stage's log, for the picture and the hand-off
$(eco13_work)/used_spares.txt: $(eco13_results)/6_1_fill.odb
	@grep "^eco: spares used: " $(eco13_logs)/5_eco.log | sed 's/^eco: spares used: //; s/, /\n/g' > $@
	@test -s $@ || { echo "eco13: no used spares in the stage's log"; exit 1; }

$(eco13_work)/6_final.png: $(eco13_work)/6_final.def $(eco13_work)/used_spares.txt flow/spare_image.tcl eco/spares.csv
	QT_QPA_PLATFORM=offscreen $(eco13_orfs) run RUN_SCRIPT=$(abspath flow/spare_image.tcl) ECO_SPARES=$(abspath eco/spares.csv) \
		ECO_USED_SPARES=$(eco13_work)/used_spares.txt \
		RUN_LOG_NAME_STEM=layout_image OPENROAD_EXE=$(LAYOUT_VIEWER) DEF_FILE=$< IMAGE_FILE=$@
	@test -s $@ || { echo "eco13: no picture written"; exit 1; }

eco13-layout: $(eco13_work)/6_final.def $(eco13_work)/6_final.gds $(eco13_work)/6_final.v $(eco13_work)/6_final.png
