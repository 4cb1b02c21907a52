# Hand-off views with laypnr

PDK_ROOT ?= /opt/pdk
HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT ?= build/layout
HANDOFF_PARASITICS ?= build/signoff/parasitics
HANDOFF_PNR ?= laypnr
HANDOFF_TIMER ?= openroad
HANDOFF_THREADS ?= 2
HANDOFF_JOBS ?= 2
HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CHECK_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
HANDOFF_PIN_ORDER ?= doc/pin_order.csv
FLOW_HOME ?= /opt/orfs/flow

handoff_results := $(HANDOFF_LAYOUT)/results/sky130hd/gaggenau_trk/base
handoff_work := $(HANDOFF_DIR)/work
handoff_check := $(HANDOFF_DIR)/check
handoff_modes := func shift
handoff_cell_libs := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
handoff_sram := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
handoff_sram_libs := $(handoff_sram:%=build/kit/%_TT_1p8V_25C.lib)
handoff_lefs := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(handoff_sram:%=build/kit/%.lef)

# Constraints of each mode, as the sign-off configuration lists them
handoff_mode_sdc = $(shell python3 -c 'import sys, tomllib; \
	modes = tomllib.load(open("signoff/gaggenau_trk_block.toml", "rb"))["mode"]; \
	print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[1])))' $(1))
handoff_func_sdc := $(call handoff_mode_sdc,func)
handoff_shift_sdc := $(call handoff_mode_sdc,shift)

# The modes' files source others from their own folder
handoff_constraints := $(sort $(wildcard $(foreach file,$(handoff_func_sdc) $(handoff_shift_sdc),$(dir $(file))*.sdc)))

# The layout's views are read as plain files, so that this include never
# starts the layout. They are named relative to the project, where the
# layout include has no rule for them.
handoff_inputs := $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_LAYOUT)/6_final.def $(handoff_results)/6_final.odb \
	$(handoff_results)/6_final.v $(handoff_func_sdc) $(handoff_shift_sdc) $(handoff_sram_libs) $(handoff_lefs) \
	$(HANDOFF_CORNERS:%=$(handoff_cell_libs)/sky130_fd_sc_hd__%.lib)

# Sign-off's extraction of each corner, and the DEF that sign-off read
handoff_spefs := $(HANDOFF_CORNERS:%=$(HANDOFF_PARASITICS)/%.spef)
handoff_signoff_def := $(dir $(HANDOFF_PARASITICS:%/=%))layout/final.def

handoff_files := gaggenau_trk.gds gaggenau_trk.lef gaggenau_trk.v \
	$(HANDOFF_CORNERS:%=gaggenau_trk_%.lib) $(HANDOFF_CORNERS:%=gaggenau_trk_%.spef) \
	$(foreach mode,$(handoff_modes),$(HANDOFF_CORNERS:%=gaggenau_trk_$(mode)_%.sdc)) pin_order.csv

.PHONY: handoff handoff-views handoff-sdc-check handoff-sdc-check-fails pin-order pin-order-fails

handoff:
	@echo "handoff: checking the inputs"
	@test -n "$(handoff_func_sdc)" -a -n "$(handoff_shift_sdc)" \
	    || { echo "handoff: the sign-off configuration lists no func or shift constraints"; exit 1; }
	@missing=0; \
	for file in $(handoff_inputs); do \
	    test -s $$file || { echo "handoff: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "handoff: build the layout first (make flow)"; exit 1; }
	@missing=0; \
	for file in $(handoff_spefs) $(handoff_signoff_def); do \
	    test -s $$file || { echo "handoff: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "handoff: run sign-off on this layout first, or point HANDOFF_PARASITICS at its parasitics"; exit 1; }
	@cmp -s $(handoff_signoff_def) $(HANDOFF_LAYOUT)/6_final.def \
	    || { echo "handoff: $(HANDOFF_PARASITICS) was extracted from another layout than $(HANDOFF_LAYOUT)/6_final.def"; exit 1; }
	@echo "handoff: parasitics from $(HANDOFF_PARASITICS), extracted by sign-off from $(HANDOFF_LAYOUT)/6_final.def"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) handoff-views
	@echo "handoff: checking the views"
	@empty=0; \
	for file in $(handoff_files:%=$(HANDOFF_DIR)/%); do \
	    if test -s $$file; then printf "  %12d  %s\n" $$(stat -c %s $$file) $$file; \
	    else echo "handoff: $$file is missing or empty"; empty=1; fi; \
	done; \
	test $$empty -eq 0 || { echo "handoff: FAIL"; exit 1; }
	@cmp -s <(tail -n +2 $(HANDOFF_DIR)/pin_order.csv) <(tail -n +2 $(HANDOFF_PIN_ORDER)) \
	    || echo "handoff: $(HANDOFF_PIN_ORDER) differs from this layout's pin order, run make pin-order"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) handoff-sdc-check
	@echo "handoff: PASS, $(words $(handoff_files)) views in $(HANDOFF_DIR)"

handoff-views: $(handoff_files:%=$(HANDOFF_DIR)/%)

# Layout and netlist as signed off
# The GDS is the one with the pins copied onto the drawing layers, where the
# chip's wires look for them.
$(HANDOFF_DIR)/gaggenau_trk.gds: $(HANDOFF_LAYOUT)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/gaggenau_trk.v: $(handoff_results)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

# Pin order
$(HANDOFF_DIR)/pin_order.csv: $(HANDOFF_LAYOUT)/6_final.def scripts/pin_order.py
	@mkdir -p $(dir $@)
	python3 scripts/pin_order.py --def $< --out $@

pin-order: $(HANDOFF_LAYOUT)/6_final.def scripts/pin_order.py
	python3 scripts/pin_order.py --def $< --out doc/pin_order.csv

# The check must fail on a TDC pin moved from the west edge to the south
pin-order-fails: $(HANDOFF_LAYOUT)/6_final.def scripts/pin_order.py
	@mkdir -p $(handoff_work)
	sed -e '/^ *- tdc_ts\[0\] /,/;/s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( \1 150 )/' $< > $(handoff_work)/wrong_edge.def
	@! cmp -s $< $(handoff_work)/wrong_edge.def || { echo "pin-order-fails: no tdc_ts[0] pin to move"; exit 1; }
	@python3 scripts/pin_order.py --def $(handoff_work)/wrong_edge.def --out $(handoff_work)/wrong_edge.csv \
	    > $(handoff_work)/wrong_edge.log 2>&1; status=$$?; cat $(handoff_work)/wrong_edge.log; \
	test $$status -ne 0 || { echo "pin-order-fails: the check passed a pin on the wrong edge"; exit 1; }; \
	grep -q "tdc_ts\[0\] is on the south edge" $(handoff_work)/wrong_edge.log \
	    || { echo "pin-order-fails: the check failed for another reason"; exit 1; }
	@echo "pin-order-fails: the check failed on the moved pin, as it must"

# Abstract
$(HANDOFF_DIR)/gaggenau_trk.lef: $(handoff_results)/6_final.odb scripts/handoff_views.tcl
	@mkdir -p $(handoff_work)
	@echo "handoff: abstract"
	VIEWS_ODB=$< VIEWS_LEF=$@ $(HANDOFF_PNR) -threads $(HANDOFF_THREADS) -exit -no_init scripts/handoff_views.tcl \
	    > $(handoff_work)/lef.log 2>&1 || { tail -20 $(handoff_work)/lef.log; rm -f $@; exit 1; }
	@grep "^handoff_views:" $(handoff_work)/lef.log
	@grep -A4 -E "^ *PIN (VDD|VSS)$$" $@ | grep -c "LAYER met5 ;" | grep -qx 2 \
	    || { echo "handoff: the abstract has no met5 supply pins"; rm -f $@; exit 1; }

# Constraints for the timing models
# write_timing_model adds the delay of an input's driving cell into every arc
# from that input, and the chip puts its own driver there, so the drivers are
# taken out.
$(handoff_work)/model.sdc: $(handoff_func_sdc)
	@mkdir -p $(dir $@)
	sed -e '/^set_driving_cell /d' $(handoff_func_sdc) > $@
	@! grep -n "set_driving_cell" $@ || { echo "handoff: a driving cell is left in $@"; rm -f $@; exit 1; }

# Parasitics of one corner, as sign-off extracted them
# The SPEF is copied, never extracted again, so that the views hold the
# parasitics that the block was signed off with.
$(HANDOFF_DIR)/gaggenau_trk_%.spef: $(HANDOFF_PARASITICS)/%.spef $(HANDOFF_LAYOUT)/6_final.def
	@mkdir -p $(dir $@)
	@cmp -s $(handoff_signoff_def) $(HANDOFF_LAYOUT)/6_final.def \
	    || { echo "handoff: $< was extracted from another layout"; exit 1; }
	cp $< $@.part
	@mv $@.part $@

# Timing model of one corner, alone in its session
# With several corners loaded, every model gets the slow clock-to-output.
$(HANDOFF_DIR)/gaggenau_trk_%.lib: $(handoff_results)/6_final.odb $(HANDOFF_DIR)/gaggenau_trk_%.spef \
		$(handoff_work)/model.sdc $(handoff_cell_libs)/sky130_fd_sc_hd__%.lib $(handoff_sram_libs) scripts/handoff_views.tcl
	@mkdir -p $(handoff_work)
	@echo "handoff: $* timing model"
	VIEWS_ODB=$< VIEWS_LIBERTY_IN="$(handoff_cell_libs)/sky130_fd_sc_hd__$*.lib $(handoff_sram_libs)" \
	    VIEWS_SDC=$(handoff_work)/model.sdc VIEWS_SPEF=$(HANDOFF_DIR)/gaggenau_trk_$*.spef \
	    VIEWS_LIBERTY=$@ VIEWS_LIBRARY_NAME=gaggenau_trk_$* \
	    $(HANDOFF_PNR) -threads $(HANDOFF_THREADS) -exit -no_init scripts/handoff_views.tcl > $(handoff_work)/$*.log 2>&1 \
	    || { tail -20 $(handoff_work)/$*.log; rm -f $@; exit 1; }
	@! grep -E "^\[(ERROR|WARNING) " $(handoff_work)/$*.log \
	    || { echo "handoff: the $* session warned, see $(handoff_work)/$*.log"; rm -f $@; exit 1; }
	@grep "^handoff_views:" $(handoff_work)/$*.log

# Netlist and parasitics of one corner for the timer
# The timer is OpenROAD rather than laypnr, because sign-off resolves the
# port budgets in OpenROAD, and the helper that it sources takes another
# path in laypnr and picks other register pins.
handoff_design = HANDOFF_LEFS="$(handoff_lefs)" \
	HANDOFF_LIBERTY="$(handoff_cell_libs)/sky130_fd_sc_hd__$(1).lib $(handoff_sram_libs)" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/gaggenau_trk.v HANDOFF_SPEF=$(HANDOFF_DIR)/gaggenau_trk_$(1).spef
handoff_design_files = $(HANDOFF_DIR)/gaggenau_trk.v $(HANDOFF_DIR)/gaggenau_trk_$(1).spef $(handoff_lefs) \
	$(handoff_cell_libs)/sky130_fd_sc_hd__$(1).lib $(handoff_sram_libs) scripts/handoff_sdc_design.tcl

# Run the timer on a script and fail on any warning but the antenna diodes,
# which the SPEF names and the netlist leaves out
define handoff_timer
$(HANDOFF_TIMER) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
    || { tail -20 $(2); rm -f $@; exit 1; }; \
! grep -E "^\[(ERROR|WARNING) " $(2) | grep -v -E "STA-16(48|50)\] .* (instance|net) ANTENNA_[0-9]+(:DIODE)? not found" \
    || { echo "handoff: warnings in $(2)"; rm -f $@; exit 1; }
endef

$(handoff_work)/layout.sha256: $(handoff_results)/6_final.odb
	@mkdir -p $(dir $@)
	sha256sum $< > $@

# Constraints of each mode and corner, with the port budgets resolved
define handoff_resolve
@mkdir -p $(handoff_work)
@echo "handoff: $(1) constraints at $(2)"
@$(call handoff_design,$(2)) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE_SDC="$(3)" HANDOFF_OUT=$@ \
    HANDOFF_LAYOUT="$$(awk '{ print $$2 ", sha256 " $$1 }' $(handoff_work)/layout.sha256)" \
    $(call handoff_timer,scripts/handoff_sdc.tcl,$(handoff_work)/sdc_$(1)_$(2).log)
@grep "^handoff_sdc:" $(handoff_work)/sdc_$(1)_$(2).log
endef

$(HANDOFF_DIR)/gaggenau_trk_func_%.sdc: $(call handoff_design_files,%) $(handoff_work)/layout.sha256 \
		$(handoff_constraints) signoff/gaggenau_trk_block.toml scripts/handoff_sdc.tcl
	$(call handoff_resolve,func,$*,$(handoff_func_sdc))

$(HANDOFF_DIR)/gaggenau_trk_shift_%.sdc: $(call handoff_design_files,%) $(handoff_work)/layout.sha256 \
		$(handoff_constraints) signoff/gaggenau_trk_block.toml scripts/handoff_sdc.tcl
	$(call handoff_resolve,shift,$*,$(handoff_shift_sdc))

# Worst slack at every port with one set of constraints
define handoff_slacks
@mkdir -p $(dir $(4))
@$(call handoff_design,$(2)) HANDOFF_TAG="$(1)" HANDOFF_SDC="$(3)" HANDOFF_SLACKS=$(4) \
    $(call handoff_timer,scripts/compare_port_slacks.tcl,$(basename $(4)).log)
@grep "^compare_port_slacks:" $(basename $(4)).log
endef

handoff_slack_files = $(call handoff_design_files,%) scripts/compare_port_slacks.tcl

$(handoff_check)/func_%.signoff.csv: $(handoff_slack_files) $(handoff_constraints) signoff/gaggenau_trk_block.toml
	$(call handoff_slacks,func $* sign-off,$*,$(handoff_func_sdc),$@)

$(handoff_check)/shift_%.signoff.csv: $(handoff_slack_files) $(handoff_constraints) signoff/gaggenau_trk_block.toml
	$(call handoff_slacks,shift $* sign-off,$*,$(handoff_shift_sdc),$@)

$(handoff_check)/func_%.handoff.csv: $(handoff_slack_files) $(HANDOFF_DIR)/gaggenau_trk_func_%.sdc
	$(call handoff_slacks,func $* hand-off,$*,$(HANDOFF_DIR)/gaggenau_trk_func_$*.sdc,$@)

$(handoff_check)/shift_%.handoff.csv: $(handoff_slack_files) $(HANDOFF_DIR)/gaggenau_trk_shift_%.sdc
	$(call handoff_slacks,shift $* hand-off,$*,$(HANDOFF_DIR)/gaggenau_trk_shift_$*.sdc,$@)

# Both sets must give every port the same slack to 1 ps, and the timer
# must hold the same constraints from both
handoff_check_runs := $(foreach mode,$(handoff_modes),$(HANDOFF_CHECK_CORNERS:%=$(mode)_%))

handoff-sdc-check: $(foreach run,$(handoff_check_runs),$(handoff_check)/$(run).signoff.csv $(handoff_check)/$(run).handoff.csv)
	python3 scripts/compare_port_slacks.py --tolerance-ps 1 \
	    $(foreach run,$(handoff_check_runs),--pair $(run) $(handoff_check)/$(run).signoff.csv $(handoff_check)/$(run).handoff.csv)
	@for run in $(handoff_check_runs); do \
	    cmp -s $(handoff_check)/$$run.signoff_as_read.sdc $(handoff_check)/$$run.handoff_as_read.sdc \
	        || { echo "handoff-sdc-check: $$run: the timer holds other constraints from the hand-off SDC"; exit 1; }; \
	done
	@echo "handoff-sdc-check: PASS, the timer holds the same constraints from both sets in $(words $(handoff_check_runs)) runs"

# The comparison must fail on a scan_in budget moved by 0.1 ns
handoff_fail_corner := $(firstword $(HANDOFF_CHECK_CORNERS))
handoff_fail_sdc := $(HANDOFF_DIR)/gaggenau_trk_func_$(handoff_fail_corner).sdc

handoff-sdc-check-fails: $(handoff_check)/func_$(handoff_fail_corner).signoff.csv $(handoff_fail_sdc) \
		$(call handoff_design_files,$(handoff_fail_corner)) scripts/compare_port_slacks.tcl
	@mkdir -p $(handoff_work)
	sed -e '/-reference_pin .*scan_in/s/ -max 2\.0 / -max 2.1 /' $(handoff_fail_sdc) > $(handoff_work)/changed_budget.sdc
	@! cmp -s $(handoff_fail_sdc) $(handoff_work)/changed_budget.sdc \
	    || { echo "handoff-sdc-check-fails: no scan_in budget to change"; exit 1; }
	$(call handoff_slacks,func $(handoff_fail_corner) changed budget,$(handoff_fail_corner),$(handoff_work)/changed_budget.sdc,$(handoff_work)/changed_budget.csv)
	@python3 scripts/compare_port_slacks.py --tolerance-ps 1 --pair func_$(handoff_fail_corner) \
	    $(handoff_check)/func_$(handoff_fail_corner).signoff.csv $(handoff_work)/changed_budget.csv \
	    > $(handoff_work)/changed_budget.compare 2>&1; status=$$?; cat $(handoff_work)/changed_budget.compare; \
	test $$status -ne 0 || { echo "handoff-sdc-check-fails: the comparison passed a changed budget"; exit 1; }; \
	grep -q "scan_in\[0\] setup" $(handoff_work)/changed_budget.compare \
	    || { echo "handoff-sdc-check-fails: the comparison failed for another reason"; exit 1; }
	@echo "handoff-sdc-check-fails: the comparison failed on the changed budget, as it must"
