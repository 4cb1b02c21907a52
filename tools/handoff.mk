# Hand-off views with laypnr

PDK_ROOT ?= /opt/pdk
HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT ?= build/layout
HANDOFF_PNR ?= laypnr
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

handoff_results := $(HANDOFF_LAYOUT)/results/sky130hd/gaggenau_trk/base
handoff_work := $(HANDOFF_DIR)/work
handoff_cell_libs := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
handoff_rc_rules := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
handoff_sram_libs := $(foreach name,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 \
	sky130_sram_1kbyte_1rw1r_32x256_8,build/kit/$(name)_TT_1p8V_25C.lib)

# RC rules of each corner, the sets that sign-off extracts with
handoff_rc_ss_100C_1v60 := max
handoff_rc_tt_025C_1v80 := nom
handoff_rc_ff_n40C_1v95 := min

# Constraints of each mode, as the sign-off configuration lists them
handoff_mode_sdc = $(shell python3 -c 'import sys, tomllib; \
	modes = tomllib.load(open("signoff/gaggenau_trk.toml", "rb"))["mode"]; \
	print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[1])))' $(1))
handoff_func_sdc := $(call handoff_mode_sdc,func)
handoff_shift_sdc := $(call handoff_mode_sdc,shift)

# The layout's views are read as plain files, so that this include never
# starts the layout. They are named relative to the project, where the
# layout include has no rule for them.
handoff_inputs := $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_LAYOUT)/6_final.def $(handoff_results)/6_final.odb \
	$(handoff_results)/6_final.v $(handoff_func_sdc) $(handoff_shift_sdc) $(handoff_sram_libs) \
	$(HANDOFF_CORNERS:%=$(handoff_cell_libs)/sky130_fd_sc_hd__%.lib) \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_rc_rules).$(handoff_rc_$(corner)).calibre)

handoff_files := gaggenau_trk.gds gaggenau_trk.lef gaggenau_trk.v \
	$(HANDOFF_CORNERS:%=gaggenau_trk_%.lib) $(HANDOFF_CORNERS:%=gaggenau_trk_%.spef) \
	gaggenau_trk_func.sdc gaggenau_trk_shift.sdc pin_order.csv

.PHONY: handoff handoff-views pin-order pin-order-fails

handoff:
	@echo "handoff: checking the inputs"
	@test -n "$(handoff_func_sdc)" -a -n "$(handoff_shift_sdc)" \
	    || { echo "handoff: the sign-off configuration lists no func or shift constraints"; exit 1; }
	@missing=0; \
	for file in $(handoff_inputs); do \
	    test -s $$file || { echo "handoff: $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "handoff: build the layout first (make flow)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views
	@echo "handoff: checking the views"
	@empty=0; \
	for file in $(handoff_files:%=$(HANDOFF_DIR)/%); do \
	    if test -s $$file; then printf "  %12d  %s\n" $$(stat -c %s $$file) $$file; \
	    else echo "handoff: $$file is missing or empty"; empty=1; fi; \
	done; \
	test $$empty -eq 0 || { echo "handoff: FAIL"; exit 1; }
	@cmp -s <(tail -n +2 $(HANDOFF_DIR)/pin_order.csv) <(tail -n +2 doc/pin_order.csv) \
	    || echo "handoff: doc/pin_order.csv differs from this layout's pin order, run make pin-order"
	@echo "handoff: PASS, $(words $(handoff_files)) views in $(HANDOFF_DIR)"

handoff-views: $(handoff_files:%=$(HANDOFF_DIR)/%)

# Layout, netlist and constraints as signed off
# The GDS is the one with the pins copied onto the drawing layers, where the
# chip's wires look for them.
$(HANDOFF_DIR)/gaggenau_trk.gds: $(HANDOFF_LAYOUT)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/gaggenau_trk.v: $(handoff_results)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/gaggenau_trk_func.sdc: $(handoff_func_sdc) signoff/gaggenau_trk.toml
	@mkdir -p $(dir $@)
	cat $(handoff_func_sdc) > $@

$(HANDOFF_DIR)/gaggenau_trk_shift.sdc: $(handoff_shift_sdc) signoff/gaggenau_trk.toml
	@mkdir -p $(dir $@)
	cat $(handoff_shift_sdc) > $@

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

# Parasitics and timing model of one corner, alone in its session
# With several corners loaded, every model gets the slow clock-to-output.
$(HANDOFF_DIR)/gaggenau_trk_%.lib $(HANDOFF_DIR)/gaggenau_trk_%.spef: $(handoff_results)/6_final.odb $(handoff_work)/model.sdc \
		$(handoff_cell_libs)/sky130_fd_sc_hd__%.lib $(handoff_sram_libs) scripts/handoff_views.tcl
	@echo "handoff: $* with the $(handoff_rc_$*) RC rules"
	@test -n "$(handoff_rc_$*)" || { echo "handoff: no RC rules for corner $*"; exit 1; }
	VIEWS_ODB=$< VIEWS_LIBERTY_IN="$(handoff_cell_libs)/sky130_fd_sc_hd__$*.lib $(handoff_sram_libs)" \
	    VIEWS_RC_RULES=$(handoff_rc_rules).$(handoff_rc_$*).calibre VIEWS_SDC=$(handoff_work)/model.sdc \
	    VIEWS_SPEF=$(HANDOFF_DIR)/gaggenau_trk_$*.spef VIEWS_LIBERTY=$(HANDOFF_DIR)/gaggenau_trk_$*.lib \
	    VIEWS_LIBRARY_NAME=gaggenau_trk_$* \
	    $(HANDOFF_PNR) -threads $(HANDOFF_THREADS) -exit -no_init scripts/handoff_views.tcl > $(handoff_work)/$*.log 2>&1 \
	    || { tail -20 $(handoff_work)/$*.log; rm -f $(HANDOFF_DIR)/gaggenau_trk_$*.lib; exit 1; }
	@! grep -E "^\[(ERROR|WARNING) " $(handoff_work)/$*.log \
	    || { echo "handoff: the $* session warned, see $(handoff_work)/$*.log"; rm -f $(HANDOFF_DIR)/gaggenau_trk_$*.lib; exit 1; }
	@grep "^handoff_views:" $(handoff_work)/$*.log
