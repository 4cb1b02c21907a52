# Release 1.1 ECO: synthesis of the patched RTL with gatesyn

ECO_DIR := build/eco
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/gaggenau_trk.v
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

# Release 1.0's synthesis is run again to record how it built each
# operator, and must give the released netlist byte for byte. The patched RTL
# is then built the same way (-like), so that equivalence can follow the
# unchanged logic into the released layout.
ECO_CHOICES_DIR := $(ECO_SYNTH_DIR)/release_1_0
ECO_CHOICES := $(ECO_CHOICES_DIR)/choices.txt

$(ECO_CHOICES): $(NETLIST) tools/eco_synth.tcl
	@mkdir -p $(ECO_CHOICES_DIR)
	@rm -rf $(ECO_CHOICES_DIR)/stages $@
	gatesyn --run-record $(ECO_CHOICES_DIR)/synth.run.json tools/eco_synth.tcl $(ECO_CHOICES_DIR) constraints/func.sdc choices \
	    $@ $(RTL_FILES) > $(ECO_CHOICES_DIR)/synth.log 2>&1 || { tail -30 $(ECO_CHOICES_DIR)/synth.log; exit 1; }
	@cmp -s $(ECO_CHOICES_DIR)/gaggenau_trk.v $(NETLIST) \
	    || { rm -f $@; echo "eco-synth: the rebuilt release 1.0 netlist differs from $(NETLIST)"; exit 1; }
	@echo "eco-synth: release 1.0 rebuilt byte for byte, its choices in $@"

$(ECO_NETLIST): $(ECO_SRC)/applied $(ECO_CHOICES) tools/eco_synth.tcl constraints/func.sdc $(KIT_STAMP)
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -rf $(ECO_SYNTH_DIR)/stages $@
	gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json tools/eco_synth.tcl $(ECO_SYNTH_DIR) constraints/func.sdc like \
	    $(ECO_CHOICES) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|FLOW-063|SDC-002|netlist written" $(ECO_SYNTH_DIR)/synth.log
	@if grep -q "SDC-002" $(ECO_SYNTH_DIR)/synth.log; then echo "eco-synth: constraints did not apply"; exit 1; fi

# Layout ECO with laypnr on release 1.0's routed database
ECO_LAYOUT ?= build/eco/layout
ECO_HOLD_MARGIN ?= 0.1

eco_work := $(abspath $(ECO_LAYOUT))
eco_results := $(eco_work)/results/sky130hd/gaggenau_trk/base
eco_logs := $(eco_work)/logs/sky130hd/gaggenau_trk/base
eco_stamps := $(eco_work)/stamps
eco_start := $(layout_results)/6_final.odb
eco_inputs := $(eco_start) $(layout_results)/5_route.sdc eco/pilot_miss.tcl \
	constraints/flow.sdc constraints/func.sdc constraints/shift.sdc constraints/shift_ports.sdc flow/config.mk

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(eco_work) \
	FLOORPLAN_DIR=$(layout_floorplan) KIT_DIR=$(abspath $(LAYOUT_KIT)) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
	OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS)

.PHONY: eco-layout eco-force

eco-force:

# The ECO reruns when the content of its inputs changes
$(eco_stamps)/eco.sha: $(eco_inputs) eco-force
	@mkdir -p $(eco_stamps)
	@sha256sum $(eco_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of the layout ECO changed"; fi

$(eco_results)/5_route.odb: $(eco_stamps)/eco.sha
	@echo "eco: the layout ECO on $(eco_start)"
	@mkdir -p $(eco_results)
	rm -f $(eco_results)/5_* $(eco_results)/6_* $(eco_work)/6_final.*
	cp $(layout_results)/5_route.sdc $(eco_results)/5_route.sdc
	$(eco_orfs) run RUN_SCRIPT=$(abspath eco/pilot_miss.tcl) RUN_LOG_NAME_STEM=5_eco \
		ECO_START=$(eco_start) ECO_OUT=$(eco_results)/5_route.odb ECO_SDC=$(abspath constraints/flow.sdc) \
		ECO_SHIFT_SDC=$(abspath constraints/shift.sdc) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	@grep -q "^eco: database written" $(eco_logs)/5_eco.log || { rm -f $@; echo "eco: the layout ECO failed"; exit 1; }

$(eco_results)/6_final.odb: $(eco_results)/5_route.odb
	@echo "eco: final database and GDS"
	rm -f $(eco_results)/6_* $(eco_work)/6_final.*
	$(eco_orfs) do-finish
	$(eco_orfs) do-gds

$(eco_work)/6_final.gds: $(eco_results)/6_final.odb flow/gds_pins.py
	python3 flow/gds_pins.py --gds $(eco_results)/6_final.gds --top gaggenau_trk --out $@

$(eco_work)/6_final.def: $(eco_results)/6_final.odb
	$(eco_orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		ODB_FILE=$< DEF_FILE=$@

$(eco_work)/6_final.v: $(eco_results)/6_final.odb flow/write_netlist.tcl
	$(eco_orfs) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
		NETLIST_ODB=$< NETLIST_FILE=$@
	@test -s $@ || { echo "eco: no netlist written"; exit 1; }

$(eco_work)/6_final.png: $(eco_work)/6_final.def
	QT_QPA_PLATFORM=offscreen $(eco_orfs) run RUN_SCRIPT=$(abspath flow/layout_image.tcl) \
		RUN_LOG_NAME_STEM=layout_image OPENROAD_EXE=$(LAYOUT_VIEWER) DEF_FILE=$< IMAGE_FILE=$@
	@test -s $@ || { echo "eco: no picture written"; exit 1; }

eco-layout: $(eco_work)/6_final.def $(eco_work)/6_final.gds $(eco_work)/6_final.v $(eco_work)/6_final.png
