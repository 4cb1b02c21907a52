# Layout with laypnr

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/gaggenau_trk.v
LAYOUT_SDC ?= constraints/flow.sdc
LAYOUT_GATE_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= 8
LAYOUT_KIT ?= build/kit
LAYOUT_PNR ?= /usr/local/bin/laypnr
LAYOUT_VIEWER ?= openroad
LAYOUT_GRADE ?=
LAYOUT_PLACE_INPUTS ?=

layout_work := $(abspath $(LAYOUT_DIR))
layout_results := $(layout_work)/results/sky130hd/gaggenau_trk/base
layout_logs := $(layout_work)/logs/sky130hd/gaggenau_trk/base
layout_stamps := $(layout_work)/stamps
layout_floorplan := $(layout_work)/floorplan
layout_sram := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
layout_kit_files := $(foreach name,$(layout_sram),$(LAYOUT_KIT)/$(name).lef $(LAYOUT_KIT)/$(name)_TT_1p8V_25C.lib)
layout_tech_lef := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# ORFS on laypnr, from the project's root
layout_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(layout_work) \
	FLOORPLAN_DIR=$(layout_floorplan) KIT_DIR=$(abspath $(LAYOUT_KIT)) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
	OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS) $(if $(LAYOUT_GRADE),GRADE_CONFIG=$(abspath $(LAYOUT_GRADE)))

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns when the content of its inputs changed, not when they were touched.
define layout_stamp
	@mkdir -p $(layout_stamps)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: layout-force
layout-force:

# SRAM run-time views, from the synthesis include when it is there
ifeq ($(KIT_STAMP),)
layout_kit_ready := $(layout_stamps)/kit.done
$(layout_kit_ready): scripts/prepare_sram_views.py
	python3 scripts/prepare_sram_views.py --out $(LAYOUT_KIT)
	@mkdir -p $(dir $@) && touch $@
else
layout_kit_ready := $(KIT_STAMP)
endif

# A settings file may give the share that the layout adds to the floorplan's
# estimate (FLOORPLAN_ALLOWANCE)
layout_allowance = $(if $(LAYOUT_GRADE),$(shell sed -n 's/^export FLOORPLAN_ALLOWANCE = //p' $(LAYOUT_GRADE)))

$(layout_floorplan)/floorplan.json: $(LAYOUT_NETLIST) flow/floorplan.py $(layout_kit_ready) $(LAYOUT_GRADE)
	python3 flow/floorplan.py --netlist $(LAYOUT_NETLIST) --tech-lef $(layout_tech_lef) \
		--cell-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(foreach name,$(layout_sram),--macro-lef $(LAYOUT_KIT)/$(name).lef) \
		$(if $(layout_allowance),--allowance $(layout_allowance)) --out $(layout_floorplan)

$(layout_stamps)/synth.sha: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_GATE_SDC) $(layout_kit_ready) layout-force
	$(call layout_stamp,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_GATE_SDC) constraints/shift_ports.sdc $(layout_kit_files) flow/config.mk $(LAYOUT_GRADE))

$(layout_stamps)/floorplan.sha: $(layout_stamps)/synth.sha $(layout_floorplan)/floorplan.json layout-force
	$(call layout_stamp,$< $(layout_floorplan)/*.tcl $(layout_floorplan)/floorplan.mk \
		flow/floorplan_hook.tcl flow/scan_replace.tcl flow/clock_trunk.tcl flow/pdn.tcl)

$(layout_stamps)/place.sha: $(layout_stamps)/floorplan.sha layout-force
	$(call layout_stamp,$< flow/scan_stitch.tcl flow/pins.tcl flow/scan_enable.tcl flow/global_place_hook.tcl $(LAYOUT_PLACE_INPUTS))

$(layout_stamps)/detail.sha: $(layout_stamps)/place.sha layout-force
	$(call layout_stamp,$< flow/detail_place_hook.tcl)

$(layout_stamps)/cts.sha: $(layout_stamps)/detail.sha layout-force
	$(call layout_stamp,$< flow/clock_tree.tcl flow/cts_hook.tcl)

$(layout_stamps)/route.sha: $(layout_stamps)/cts.sha layout-force
	$(call layout_stamp,$< flow/global_route_hook.tcl flow/antenna_hook.tcl flow/eco_hold.tcl constraints/shift.sdc)

$(layout_stamps)/final.sha: $(layout_stamps)/route.sha layout-force
	$(call layout_stamp,$< flow/gds_pins.py)

# Stages
# Each stage starts from the last one's database and writes its own. The
# flow's SDC is sourced from its own folder, because it reads the functional
# one beside it. Routing ends with a hold repair in shift mode on the routed
# database, whose constraints the flow's SDC does not hold.
$(layout_results)/1_synth.odb: $(layout_stamps)/synth.sha
	@echo "layout: loading the netlist"
	@mkdir -p $(layout_results)
	rm -f $(layout_results)/[1-6]_*
	cp $(LAYOUT_NETLIST) $(layout_results)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(layout_results)/1_2_yosys.sdc
	$(layout_orfs) do-1_synth
	@! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|left out)' $(layout_logs)/1_synth.log \
		|| { rm -f $@; echo "layout: a constraint matches nothing"; exit 1; }

$(layout_results)/2_floorplan.odb: $(layout_stamps)/floorplan.sha $(layout_results)/1_synth.odb
	@echo "layout: floorplan"
	rm -f $(layout_results)/[2-6]_*
	$(layout_orfs) do-floorplan

$(layout_results)/3_3_place_gp.odb: $(layout_stamps)/place.sha $(layout_results)/2_floorplan.odb
	@echo "layout: global placement"
	rm -f $(layout_results)/[3-6]_*
	$(layout_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(layout_results)/3_place.odb: $(layout_stamps)/detail.sha $(layout_results)/3_3_place_gp.odb
	@echo "layout: resizing and detailed placement"
	rm -f $(layout_results)/3_[4-9]_* $(layout_results)/3_place.* $(layout_results)/[4-6]_*
	$(layout_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(layout_results)/4_cts.odb: $(layout_stamps)/cts.sha $(layout_results)/3_place.odb
	@echo "layout: clock tree"
	rm -f $(layout_results)/[4-6]_*
	$(layout_orfs) do-cts

$(layout_results)/5_route.odb: $(layout_stamps)/route.sha $(layout_results)/4_cts.odb
	@echo "layout: routing"
	rm -f $(layout_results)/[5-6]_*
	$(layout_orfs) do-5_1_grt do-5_2_route
	$(layout_orfs) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=5_2_eco \
		ECO_ODB=$(layout_results)/5_2_route.odb ECO_SDC=$(abspath constraints/shift.sdc) ECO_HOLD_MARGIN=0.1
	@grep -q "^Shift hold met, database written" $(layout_logs)/5_2_eco.log || { echo "layout: the shift-mode hold repair failed"; exit 1; }
	$(layout_orfs) do-5_3_fillcell do-5_route do-5_route.sdc

$(layout_results)/6_final.odb: $(layout_stamps)/final.sha $(layout_results)/5_route.odb
	@echo "layout: final database and GDS"
	rm -f $(layout_results)/6_* $(layout_work)/6_final.*
	$(layout_orfs) do-finish
	$(layout_orfs) do-gds

# The stream writes pins on datatype 16 alone, so they are copied onto the
# drawing layers, where the DRC deck and the top's wires look for metal
$(layout_work)/6_final.gds: $(layout_results)/6_final.odb flow/gds_pins.py
	python3 flow/gds_pins.py --gds $(layout_results)/6_final.gds --top gaggenau_trk --out $@

# DEF, netlist and picture of a stage
$(layout_work)/%.def: $(layout_results)/%.odb
	$(layout_orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		ODB_FILE=$< DEF_FILE=$@

$(layout_work)/%.v: $(layout_results)/%.odb flow/write_netlist.tcl
	$(layout_orfs) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
		NETLIST_ODB=$< NETLIST_FILE=$@
	@test -s $@ || { echo "layout: no netlist written"; exit 1; }

$(layout_work)/%.png: $(layout_work)/%.def
	QT_QPA_PLATFORM=offscreen $(layout_orfs) run RUN_SCRIPT=$(abspath flow/layout_image.tcl) \
		RUN_LOG_NAME_STEM=layout_image OPENROAD_EXE=$(LAYOUT_VIEWER) DEF_FILE=$< IMAGE_FILE=$@
	@test -s $@ || { echo "layout: no picture written"; exit 1; }

# Gates on the placed design
$(layout_work)/%.checked: $(layout_results)/%.odb flow/check_placed.tcl
	$(layout_orfs) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=check_$* \
		CHECK_ODB=$< CHECK_LEGAL=$(if $(filter 3_3_%,$*),0,1) \
		CHECK_SDC=$(abspath $(LAYOUT_GATE_SDC))
	@! grep -q '^check_placed: FAIL' $(layout_logs)/check_$*.log || exit 1
	@grep -q '^check_placed: PASS' $(layout_logs)/check_$*.log || { echo "layout: checks did not finish"; exit 1; }
	touch $@

.PHONY: layout-floorplan layout-global-place layout-place layout-cts layout-route layout-final layout-clean
layout-floorplan: $(layout_work)/2_floorplan.def
layout-global-place: $(layout_work)/3_3_place_gp.def $(layout_work)/3_3_place_gp.png $(layout_work)/3_3_place_gp.checked
layout-place: $(layout_work)/3_place.def $(layout_work)/3_place.png $(layout_work)/3_place.checked
layout-cts: $(layout_results)/4_cts.odb
layout-route: $(layout_work)/5_route.def
layout-final: $(layout_work)/6_final.def $(layout_work)/6_final.png $(layout_work)/6_final.gds $(layout_work)/6_final.v
layout-clean:
	rm -rf $(layout_work)

# Project checks on the placed design
layout_check = python3 scripts/check_floorplan.py --config flow/config.mk --tech-lef $(layout_tech_lef) \
	--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach name,$(layout_sram),--lef $(LAYOUT_KIT)/$(name).lef)

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(layout_work)/3_3_place_gp.def
	$(layout_check) --def $<

# The check must fail on a turned macro, on a setting that lets signals onto
# met5, and on histogram SRAMs swapped for smaller ones, which leave the
# utilization below its band
check-floorplan-fails: $(layout_work)/3_3_place_gp.def
	sed -e '/u_hist\.u_ram\.u_macro sky130/s/ FS ;/ N ;/' $< > $(layout_work)/bad_orientation.def
	! $(layout_check) --def $(layout_work)/bad_orientation.def
	sed -e 's/^export MAX_ROUTING_LAYER = met4/export MAX_ROUTING_LAYER = met5/' flow/config.mk > $(layout_work)/bad_config.mk
	! $(layout_check) --def $< --config $(layout_work)/bad_config.mk
	sed -e '/u_hist\.u_ram\.u_macro sky130/s/sky130_sram_2kbyte_1rw1r_32x512_8/sky130_sram_1kbyte_1rw1r_32x256_8/' $< \
	    > $(layout_work)/bad_utilization.def
	! $(layout_check) --def $(layout_work)/bad_utilization.def
	@echo "check-floorplan-fails: the check failed on all three bad inputs, as it must"

# Equivalence of the placed netlist to the RTL
# The scan chains exist only in the layout, so the proof holds scan_en at 0
# and takes scan_out off the reference and off a copy of the netlist, where
# the port becomes a plain wire. eqcheck refuses paths through links and
# inputs in its working folder, so it runs in the real folder with its inputs
# one level below. Only exit code 0 passes.
layout_equiv := $(layout_work)/equiv

.PRECIOUS: $(layout_work)/%.v $(layout_equiv)/%/in/ref.v $(layout_equiv)/%/job.yaml

$(layout_equiv)/%/in/ref.v: $(RTL_FILES) $(layout_kit_ready)
	@test -n "$(RTL_FILES)" -a -n "$(LIBERTY_LIST)" || { echo "equivalence: the synthesis include is missing"; exit 1; }
	@rm -rf $(layout_equiv)/$* && mkdir -p $(layout_equiv)/$*/in
	gatesyn --run-record $(layout_equiv)/$*/ref.run.json ref --top gaggenau_trk --lib $(CELL_LIB) $(SRAM_LIBS:%=--lib %) \
	    --remove-port scan_out -o $(layout_equiv)/$*/in/ref.v --findings $(layout_equiv)/$*/in/ref.findings $(RTL_FILES) \
	    > $(layout_equiv)/$*/ref.log 2>&1 || { tail -20 $(layout_equiv)/$*/ref.log; exit 1; }
	@! grep -E "^undriven " $(layout_equiv)/$*/in/ref.findings || { rm -f $@; echo "equivalence: the RTL leaves these undriven"; exit 1; }

$(layout_equiv)/%/job.yaml: $(layout_equiv)/%/in/ref.v $(layout_work)/%.v tools/eqcheck_placed.yaml.in tools/layout.mk
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' \
	    $(layout_work)/$*.v > $(layout_equiv)/$*/in/net.v
	@! grep -qE "^ *output .*scan_out;" $(layout_equiv)/$*/in/net.v || { echo "equivalence: scan_out is still a port"; exit 1; }
	@rm -rf $(layout_equiv)/$*/in/stages
	@if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(layout_equiv)/$*/in/stages; \
	else mkdir -p $(layout_equiv)/$*/in/stages; fi
	@golden_x=free; \
	if grep -qE "^x " $(layout_equiv)/$*/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(LAYOUT_THREADS)|" \
	    tools/eqcheck_placed.yaml.in > $@

$(layout_equiv)/%.passed: $(layout_equiv)/%/job.yaml
	@rm -f $@
	@echo "equivalence: $* netlist against the RTL"
	cd "$$(realpath $(layout_equiv)/$*)" && { \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -E "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	    test $$status -eq 0 || { echo "equivalence: eqcheck exit $$status"; exit 1; }; }
	@touch $@

.PHONY: placed-equiv placed-equiv-fails
placed-equiv: $(layout_equiv)/3_3_place_gp.passed

# The proof must fail on a netlist with one gate changed
placed-equiv-fails: $(layout_equiv)/3_3_place_gp/job.yaml
	@rm -rf $(layout_equiv)/bad && mkdir -p $(layout_equiv)/bad
	cp -r $(layout_equiv)/3_3_place_gp/in $(layout_equiv)/3_3_place_gp/job.yaml $(layout_equiv)/bad/
	sed -i -e '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(layout_equiv)/bad/in/net.v
	cd "$$(realpath $(layout_equiv)/bad)" && { \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -E "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	    test $$status -eq 1 || { echo "placed-equiv-fails: eqcheck exit $$status, not 1"; exit 1; }; }
	@echo "placed-equiv-fails: the proof failed on the changed netlist, as it must"

# CI: netlist to global placement, the gates, the project's checks, the
# placed netlist's equivalence and the early sign-off. Every step runs, so
# that one report shows all misses.
.PHONY: ci-flow
ci-flow: $(layout_work)/3_3_place_gp.def
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(layout_work)/3_3_place_gp.checked $(layout_work)/3_3_place_gp.png || status=1; \
	$(layout_check) --def $< || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) placed-equiv || status=1; \
	signoff run signoff/gaggenau_trk.toml --early $< --out build/signoff-early || status=1; \
	test $$status -eq 0 || echo "ci-flow: failed"; \
	exit $$status
