# Release 1.2 spare-cell stage with laypnr on release 1.1's routed database

ECO12_LAYOUT ?= $(ECO12_DIR)/layout

eco12_work := $(abspath $(ECO12_LAYOUT))
eco12_results := $(eco12_work)/results/sky130hd/gaggenau_trk/base
eco12_logs := $(eco12_work)/logs/sky130hd/gaggenau_trk/base
eco12_stamps := $(eco12_work)/stamps
eco12_start := $(eco_results)/6_final.odb
eco12_inputs := $(eco12_start) $(eco_results)/6_final.sdc eco/spares.tcl eco/eco_lib.tcl eco/spares.csv \
	constraints/flow.sdc flow/config.mk

eco12_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(eco12_work) \
	FLOORPLAN_DIR=$(layout_floorplan) KIT_DIR=$(abspath $(LAYOUT_KIT)) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
	OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS)

.PHONY: eco12-layout

# The stage reruns when the content of its inputs changes
$(eco12_stamps)/eco.sha: $(eco12_inputs) eco-force
	@mkdir -p $(eco12_stamps)
	@sha256sum $(eco12_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco12: inputs of the spare-cell stage changed"; fi

$(eco12_results)/5_route.odb: $(eco12_stamps)/eco.sha
	@echo "eco12: spare cells on $(eco12_start)"
	@mkdir -p $(eco12_results)
	rm -f $(eco12_results)/5_* $(eco12_results)/6_* $(eco12_work)/6_final.*
	cp $(eco_results)/6_final.sdc $(eco12_results)/5_route.sdc
	$(eco12_orfs) run RUN_SCRIPT=$(abspath eco/spares.tcl) RUN_LOG_NAME_STEM=5_eco \
		ECO_START=$(eco12_start) ECO_OUT=$(eco12_results)/5_route.odb ECO_SDC=$(abspath constraints/flow.sdc) \
		ECO_LIB=$(abspath eco/eco_lib.tcl) ECO_SPARES=$(abspath eco/spares.csv)
	@grep -q "^eco: database written" $(eco12_logs)/5_eco.log || { rm -f $@; echo "eco12: the spare-cell stage failed"; exit 1; }

$(eco12_results)/6_final.odb: $(eco12_results)/5_route.odb
	@echo "eco12: final database and GDS"
	rm -f $(eco12_results)/6_* $(eco12_work)/6_final.*
	$(eco12_orfs) do-finish
	$(eco12_orfs) do-gds

$(eco12_work)/6_final.gds: $(eco12_results)/6_final.odb flow/gds_pins.py
	python3 flow/gds_pins.py --gds $(eco12_results)/6_final.gds --top gaggenau_trk --out $@

$(eco12_work)/6_final.def: $(eco12_results)/6_final.odb
	$(eco12_orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		ODB_FILE=$< DEF_FILE=$@

$(eco12_work)/6_final.v: $(eco12_results)/6_final.odb flow/write_netlist.tcl
	$(eco12_orfs) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
		NETLIST_ODB=$< NETLIST_FILE=$@
	@test -s $@ || { echo "eco12: no netlist written"; exit 1; }

$(eco12_work)/6_final.png: $(eco12_work)/6_final.def flow/spare_image.tcl eco/spares.csv
	QT_QPA_PLATFORM=offscreen $(eco12_orfs) run RUN_SCRIPT=$(abspath flow/spare_image.tcl) ECO_SPARES=$(abspath eco/spares.csv) \
		RUN_LOG_NAME_STEM=layout_image OPENROAD_EXE=$(LAYOUT_VIEWER) DEF_FILE=$< IMAGE_FILE=$@
	@test -s $@ || { echo "eco12: no picture written"; exit 1; }

eco12-layout: $(eco12_work)/6_final.def $(eco12_work)/6_final.gds $(eco12_work)/6_final.v $(eco12_work)/6_final.png

# Metal-only trial on release 1.2's database, outside make signoff and CI
ECO12_TRIAL ?= $(ECO12_DIR)/trial
eco12_trial_work := $(abspath $(ECO12_TRIAL))
eco12_trial_results := $(eco12_trial_work)/results/sky130hd/gaggenau_trk/base

.PHONY: eco12-spare-trial

eco12-spare-trial: $(eco12_results)/6_final.odb eco/spare_trial.tcl eco/eco_lib.tcl
	rm -rf $(eco12_trial_work) && mkdir -p $(eco12_trial_results)
	cp $(eco12_results)/6_final.sdc $(eco12_trial_results)/6_final.sdc
	$(eco12_orfs) WORK_HOME=$(eco12_trial_work) run RUN_SCRIPT=$(abspath eco/spare_trial.tcl) RUN_LOG_NAME_STEM=trial \
		ECO_START=$(eco12_results)/6_final.odb ECO_OUT=$(eco12_trial_results)/6_final.odb \
		ECO_SDC=$(abspath constraints/flow.sdc) ECO_LIB=$(abspath eco/eco_lib.tcl)
	@grep -q "^trial: database written" $(eco12_trial_work)/logs/sky130hd/gaggenau_trk/base/trial.log \
		|| { echo "eco12-spare-trial: the trial failed"; exit 1; }
	$(eco12_orfs) WORK_HOME=$(eco12_trial_work) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		ODB_FILE=$(eco12_trial_results)/6_final.odb DEF_FILE=$(eco12_trial_work)/6_final.def
	@grep "^trial:\|^Scan chain" $(eco12_trial_work)/logs/sky130hd/gaggenau_trk/base/trial.log
	signoff run signoff/gaggenau_trk_spare_trial.toml -j $(JOBS) --only frozen,routing,antenna --out $(eco12_trial_work)/signoff
