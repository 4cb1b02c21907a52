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

# Layout stages, by the layout include in a make of its own with the
# derivative's netlist, folder and settings. The floorplan comes from the
# netlist, and the pins from the floorplan's edges.
H4_SETTINGS := flow/derivative_h4.mk
H4_LAYOUT := $(H4_DIR)/layout
h4_layout = $(MAKE) --no-print-directory LAYOUT_DIR=$(H4_LAYOUT) LAYOUT_NETLIST=$(H4_NETLIST) LAYOUT_GRADE=$(H4_SETTINGS)

.PHONY: h4-layout-floorplan h4-layout-place h4-layout-detail h4-layout-cts h4-layout-route

h4-layout-floorplan: $(H4_NETLIST)
	$(h4_layout) layout-floorplan

h4-layout-place: $(H4_NETLIST)
	$(h4_layout) layout-global-place

h4-layout-detail: $(H4_NETLIST)
	$(h4_layout) layout-place

h4-layout-cts: $(H4_NETLIST)
	$(h4_layout) layout-cts

h4-layout-route: $(H4_NETLIST)
	$(h4_layout) layout-route

# Spare cells, as in release 2.1
# Release 1.2's spare plan (eco/spares.csv) is added to the derivative's
# routed database by the release 1.2 stage, each cluster at a target beside
# the registers that it serves in the derivative's placement
# (eco/spare_logic_2_0.csv).
H4_FINAL := $(H4_DIR)/final
H4_SPARES := $(H4_FINAL)/spares.csv

h4_work := $(abspath $(H4_FINAL))
h4_results := $(h4_work)/results/sky130hd/gaggenau_trk/base
h4_logs := $(h4_work)/logs/sky130hd/gaggenau_trk/base
h4_layout_results := $(abspath $(H4_LAYOUT))/results/sky130hd/gaggenau_trk/base
h4_lefs := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(layout_sram:%=$(LAYOUT_KIT)/%.lef)

h4_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(h4_work) GRADE_CONFIG=$(abspath $(H4_SETTINGS)) \
	FLOORPLAN_DIR=$(abspath $(H4_LAYOUT))/floorplan KIT_DIR=$(abspath $(LAYOUT_KIT)) \
	SYNTH_NETLIST_FILES=$(abspath $(H4_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
	OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS)

.PHONY: h4-layout h4-force
h4-force:

# The routed layout comes from its own make, which reruns a stage only when
# its inputs' content changed
$(H4_LAYOUT)/5_route.def: h4-force $(H4_NETLIST)
	$(h4_layout) layout-route

$(H4_SPARES): $(H4_LAYOUT)/5_route.def scripts/spare_targets.py scripts/check_floorplan.py eco/spares.csv eco/spare_logic_2_0.csv
	@mkdir -p $(H4_FINAL)
	python3 scripts/spare_targets.py --def $< $(h4_lefs:%=--lef %) --clusters eco/spares.csv \
	    --logic eco/spare_logic_2_0.csv --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(h4_work)/stamps/spares.sha: $(H4_LAYOUT)/5_route.def $(H4_SPARES) eco/spares.tcl eco/eco_lib.tcl constraints/flow.sdc \
	flow/config.mk $(H4_SETTINGS)
	@mkdir -p $(dir $@)
	@sha256sum $(h4_layout_results)/5_route.odb $(filter-out $<,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "h4: inputs of the spare-cell stage changed"; fi

$(h4_results)/5_spares.odb: $(h4_work)/stamps/spares.sha
	@echo "h4: spare cells on the derivative's routed layout"
	@mkdir -p $(h4_results)
	rm -f $(h4_results)/5_* $(h4_results)/6_* $(h4_work)/6_final.* $(h4_work)/5_spares.def
	cp $(h4_layout_results)/5_route.sdc $(h4_results)/5_route.sdc
	$(h4_orfs) run RUN_SCRIPT=$(abspath eco/spares.tcl) RUN_LOG_NAME_STEM=5_eco \
		ECO_START=$(h4_layout_results)/5_route.odb ECO_OUT=$(h4_results)/5_spares.odb ECO_SDC=$(abspath constraints/flow.sdc) \
		ECO_LIB=$(abspath eco/eco_lib.tcl) ECO_SPARES=$(abspath $(H4_SPARES))
	@grep -q "^eco: database written" $(h4_logs)/5_eco.log || { rm -f $@; echo "h4: the spare-cell stage failed"; exit 1; }

# Antenna check of a routed DEF by the stock OpenROAD, into folder $(2)
# The router's check passed an SRAM pin that sign-off's check failed, on a
# net that reaches the pin through a via under the macro's edge. The stock
# tool's check reads the DEF as sign-off does and finds it.
h4_antenna_lefs = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(h4_lefs)

define h4_antenna_probe
	@rm -rf $(2) && mkdir -p $(2)
	cd $(2) && PROBE_LEFS="$(abspath $(h4_antenna_lefs))" PROBE_DEF=$(abspath $(1)) PROBE_REPORT=$(abspath $(2))/antenna.rpt \
	    timeout 1800 openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) $(abspath flow/antenna_probe.tcl) \
	    > $(abspath $(2))/antenna.log 2>&1 || { tail -5 $(abspath $(2))/antenna.log; exit 1; }
	python3 scripts/antenna_pins.py --report $(2)/antenna.rpt --log $(2)/antenna.log --out $(2)/pins.txt
endef

$(h4_work)/5_spares.def: $(h4_results)/5_spares.odb
	$(h4_orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_spares_def \
		ODB_FILE=$< DEF_FILE=$@

$(h4_work)/antenna_spares/pins.txt: $(h4_work)/5_spares.def flow/antenna_probe.tcl scripts/antenna_pins.py
	$(call h4_antenna_probe,$<,$(h4_work)/antenna_spares)

# Closure on the routed database: drivers of nets within a tenth of the slew
# limit are upsized, and SRAM pins that break an antenna rule are buffered
$(h4_work)/stamps/closure.sha: $(h4_results)/5_spares.odb $(h4_work)/antenna_spares/pins.txt eco/closure_3_0.tcl eco/eco_lib.tcl
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "h4: inputs of the closure stage changed"; fi

$(h4_results)/5_route.odb: $(h4_work)/stamps/closure.sha
	@echo "h4: closure on the derivative's routed layout"
	rm -f $(h4_results)/5_route.odb $(h4_results)/6_* $(h4_work)/6_final.*
	$(h4_orfs) run RUN_SCRIPT=$(abspath eco/closure_3_0.tcl) RUN_LOG_NAME_STEM=5_closure \
		ECO_START=$(h4_results)/5_spares.odb ECO_OUT=$(h4_results)/5_route.odb ECO_SDC=$(abspath constraints/flow.sdc) \
		ECO_LIB=$(abspath eco/eco_lib.tcl) ECO_SLEW_LIMIT=1.0 ECO_SLEW_MARGIN=0.1 \
		ECO_ANTENNA_PINS=$(h4_work)/antenna_spares/pins.txt
	@grep -q "^eco: database written" $(h4_logs)/5_closure.log || { rm -f $@; echo "h4: the closure stage failed"; exit 1; }

$(h4_results)/6_final.odb: $(h4_results)/5_route.odb
	@echo "h4: final database and GDS"
	rm -f $(h4_results)/6_* $(h4_work)/6_final.*
	$(h4_orfs) do-finish
	$(h4_orfs) do-gds

$(h4_work)/6_final.gds: $(h4_results)/6_final.odb flow/gds_pins.py
	python3 flow/gds_pins.py --gds $(h4_results)/6_final.gds --top gaggenau_trk --out $@

$(h4_work)/6_final.def: $(h4_results)/6_final.odb
	$(h4_orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		ODB_FILE=$< DEF_FILE=$@

$(h4_work)/6_final.v: $(h4_results)/6_final.odb flow/write_netlist.tcl
	$(h4_orfs) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
		NETLIST_ODB=$< NETLIST_FILE=$@
	@test -s $@ || { echo "h4: no netlist written"; exit 1; }

$(h4_work)/6_final.png: $(h4_work)/6_final.def flow/spare_image.tcl $(H4_SPARES)
	QT_QPA_PLATFORM=offscreen $(h4_orfs) run RUN_SCRIPT=$(abspath flow/spare_image.tcl) ECO_SPARES=$(abspath $(H4_SPARES)) \
		RUN_LOG_NAME_STEM=layout_image OPENROAD_EXE=$(LAYOUT_VIEWER) DEF_FILE=$< IMAGE_FILE=$@
	@test -s $@ || { echo "h4: no picture written"; exit 1; }

# The final DEF must pass the stock tool's antenna check
$(h4_work)/antenna_final/pins.txt: $(h4_work)/6_final.def flow/antenna_probe.tcl scripts/antenna_pins.py
	$(call h4_antenna_probe,$<,$(h4_work)/antenna_final)
	@test ! -s $@ || { echo "h4: pins of the final layout break an antenna rule"; rm -f $@; exit 1; }

h4-layout: $(h4_work)/6_final.def $(h4_work)/6_final.gds $(h4_work)/6_final.v $(h4_work)/6_final.png \
	$(h4_work)/antenna_final/pins.txt

# Power of the derivative's sign-off run, by group, unit and SRAM clock pin,
# as release 2.1's. The SRAM wrappers are those of the netlist.
H4_SRAMS = $(shell sed -n 's/^ *sky130_sram_[a-z0-9_]* \\\?\([^ ]*\)\.u_macro .*/\1/p' $(H4_NETLIST) 2>/dev/null)

.PHONY: h4-power
h4-power: $(H4_SRC)/applied $(H4_NETLIST)
	@test "$(words $(H4_SRAMS))" = 7 || { echo "$@: $(words $(H4_SRAMS)) SRAM wrappers found in $(H4_NETLIST), not 7"; exit 1; }
	$(call g21_power_analysis,$(H4_DESIGN),$(H4_NETLIST),$(H4_DIR)/signoff,$(H4_DIR)/power_3_0,$(H4_PERIOD),$(H4_SRAMS),signoff/gaggenau_trk_h4.limits.toml)

# SRAM gates and read data between accesses, as release 2.1's check
H4_POISON_DIR := $(H4_DIR)/sram_poison

.PHONY: h4-sram-poison
h4-sram-poison: $(H4_SRC)/applied
	$(call g21_poison_runs,$(H4_DESIGN),$(H4_SRC)/rtl,$(H4_POISON_DIR)/release)
	@test "$$(cat $(H4_POISON_DIR)/release/failed)" = 0 || { echo "$@: runs failed with unknown read data between accesses"; exit 1; }
	@echo "$@: every bench run passes with the read data unknown between accesses"
