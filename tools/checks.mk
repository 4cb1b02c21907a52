# Scan, reset and clock tree checks with poppy and laypnr

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECKS_LAYOUT ?= build/layout
CHECKS_PNR ?= laypnr
CHECKS_SEED ?= 1
CHECKS_THREADS ?= 4

checks_results := $(CHECKS_LAYOUT)/results/sky130hd/gaggenau_trk/base
checks_logs := $(CHECKS_LAYOUT)/logs/sky130hd/gaggenau_trk/base
CHECKS_DESIGN ?= design.json
checks_rtl := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECKS_DESIGN))
cell_models_dir := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_models := -DFUNCTIONAL -DUNIT_DELAY= -v $(cell_models_dir)/primitives.v -v $(cell_models_dir)/sky130_fd_sc_hd.v

.PHONY: check-scan check-scan-fails check-reset-x check-reset-x-fails check-clocks check-clocks-fails

# Netlist and DEF of a layout stage
.PRECIOUS: $(CHECKS_DIR)/layout/%.v $(CHECKS_DIR)/layout/%.def

$(CHECKS_DIR)/layout/%.v: $(checks_results)/%.odb scripts/export_layout.tcl
	@mkdir -p $(dir $@)
	EXPORT_ODB=$< EXPORT_NETLIST=$@ $(CHECKS_PNR) -threads $(CHECKS_THREADS) -exit -no_init scripts/export_layout.tcl \
	    > $(CHECKS_DIR)/layout/$*.v.log 2>&1 || { tail -5 $(CHECKS_DIR)/layout/$*.v.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "checks: no netlist written from $<"; exit 1; }

$(CHECKS_DIR)/layout/%.def: $(checks_results)/%.odb scripts/export_layout.tcl
	@mkdir -p $(dir $@)
	EXPORT_ODB=$< EXPORT_DEF=$@ $(CHECKS_PNR) -threads $(CHECKS_THREADS) -exit -no_init scripts/export_layout.tcl \
	    > $(CHECKS_DIR)/layout/$*.def.log 2>&1 || { tail -5 $(CHECKS_DIR)/layout/$*.def.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "checks: no DEF written from $<"; exit 1; }

# Scan shift through every chain
# The chain lengths are those that the stitching step printed into the log
# of the same layout run. SCAN_SIMULATOR=verilator runs the same bench in
# Verilator, in two states from a random start. Its C++ is compiled at -O0,
# because the default optimization takes the build from two minutes to most
# of an hour.
# The shift also counts the rising edges at each clock pin of the SRAM
# macros that the netlist contains. Each pin must rise exactly once a shift
# cycle, as scan_clk does, so a clock gate in front of a macro must pass the
# clock while scan_en is high.
SCAN_STAGE ?= 3_place
SCAN_SIMULATOR ?= poppy
scan_dir := $(CHECKS_DIR)/scan
scan_netlist := $(CHECKS_DIR)/layout/$(SCAN_STAGE).v
SCAN_STITCHING_LOG ?= $(checks_logs)/3_1_place_gp_skip_io.log
scan_stitching_log := $(SCAN_STITCHING_LOG)
scan_chains = python3 scripts/scan_shift/check_chains.py --stitching-log $(scan_stitching_log)
scan_clocks = python3 scripts/scan_shift/macro_clocks.py
scan_bench := tb/models/*.v scripts/scan_shift/scan_shift_tb.sv

ifeq ($(SCAN_SIMULATOR),verilator)
scan_simulate = verilator --binary --timing --build-jobs $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique --top-module scan_shift_tb \
	    -Mdir $(2)/obj -o sim -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    $(1) $(scan_bench) $(2)/macro_clocks.sv $(cell_models_dir)/primitives.v $(cell_models_dir)/sky130_fd_sc_hd.v \
	    > $(2)/build.log 2>&1 && \
	    $(2)/obj/sim +verilator+rand+reset+2 +verilator+seed+$(CHECKS_SEED) +cycles=$$cycles +trace=$(2)/trace.txt \
	    +clocks=$(2)/clocks.txt
else
scan_simulate = poppy sim --threads $(CHECKS_THREADS) --timescale 1ns/1ps -nospecify $(cell_models) $(1) $(scan_bench) \
	    $(2)/macro_clocks.sv --top scan_shift_tb --seed $(CHECKS_SEED) +cycles=$$cycles +trace=$(2)/trace.txt \
	    +clocks=$(2)/clocks.txt
endif

# Shift netlist $(1) in folder $(2), and compare the chains and the macro clocks
define scan_shift
	@rm -rf $(2) && mkdir -p $(2)
	@cycles=$$($(scan_chains) --cycles) || { echo "$$cycles"; exit 1; }; \
	$(scan_clocks) watch --netlist $(1) --out $(2)/macro_clocks.sv || exit 1; \
	echo "check-scan: $(SCAN_SIMULATOR) shifts $$cycles cycles through $(1)"; \
	$(scan_simulate) > $(2)/sim.log 2>&1; status=$$?; \
	grep -E "^scan_shift_tb:|rror" $(2)/sim.log; \
	test $$status -eq 0 || { echo "check-scan: the simulation ended with status $$status"; exit 1; }; \
	$(scan_chains) --trace $(2)/trace.txt; chains=$$?; \
	$(scan_clocks) check --netlist $(1) --counts $(2)/clocks.txt --cycles $$cycles; clocks=$$?; \
	test $$chains -eq 0 -a $$clocks -eq 0
endef

check-scan: $(scan_netlist) $(scan_stitching_log)
	$(call scan_shift,$(scan_netlist),$(scan_dir)/good)

# One scan flop takes its scan data from a constant, which must break its chain
check-scan-fails: $(scan_netlist) $(scan_stitching_log)
	@mkdir -p $(scan_dir)
	sed -e "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(scan_netlist) > $(scan_dir)/broken.v
	@! cmp -s $(scan_netlist) $(scan_dir)/broken.v || { echo "check-scan-fails: the netlist has no scan flop to break"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-broken > $(scan_dir)/broken.log 2>&1; \
	status=$$?; cat $(scan_dir)/broken.log; \
	test $$status -ne 0 || { echo "check-scan-fails: the check passed a broken chain"; exit 1; }; \
	grep -q "chains did not shift their pattern" $(scan_dir)/broken.log \
	    || { echo "check-scan-fails: the check failed for another reason"; exit 1; }
	@echo "check-scan-fails: the check failed on the broken chain, as it must"

.PHONY: scan-broken
scan-broken:
	$(call scan_shift,$(scan_dir)/broken.v,$(scan_dir)/broken)

# The first clock gate in front of a macro clock pin has its test enable
# (SCE) tied low, so that pin, and no other, must miss shift cycles
.PHONY: check-scan-gates-fails scan-gate-stopped
check-scan-gates-fails: $(scan_netlist) $(scan_stitching_log)
	@mkdir -p $(scan_dir)
	@found=$$($(scan_clocks) gate --netlist $(scan_netlist)) || { echo "$$found"; exit 1; }; \
	set -- $$found; line=$$1; pin=$$2; gate=$$3; \
	echo "check-scan-gates-fails: SCE of $$gate, in front of $$pin, tied to 1'b0 at line $$line"; \
	sed -e "$${line}s/\.SCE([^)]*)/.SCE(1'b0)/" $(scan_netlist) > $(scan_dir)/gate_stopped.v; \
	test "$$(diff $(scan_netlist) $(scan_dir)/gate_stopped.v | grep -c '^>')" -eq 1 \
	    || { echo "check-scan-gates-fails: line $$line holds no SCE connection to tie"; exit 1; }; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-gate-stopped > $(scan_dir)/gate_stopped.log 2>&1; \
	status=$$?; cat $(scan_dir)/gate_stopped.log; \
	test $$status -ne 0 || { echo "check-scan-gates-fails: the check passed a stopped macro clock"; exit 1; }; \
	grep -qF "macro_clocks: FAIL: $$pin rose " $(scan_dir)/gate_stopped.log \
	    && grep -q "^macro_clocks: FAIL: 1 of [0-9]* macro clock pins" $(scan_dir)/gate_stopped.log \
	    || { echo "check-scan-gates-fails: the check failed for another reason"; exit 1; }; \
	echo "check-scan-gates-fails: the check failed on $$pin alone, as it must"

scan-gate-stopped:
	$(call scan_shift,$(scan_dir)/gate_stopped.v,$(scan_dir)/gate_stopped)

# Four-state reset of the RTL and the synthesized netlist
# Every register starts at X. The bench asserts rst_n and s_axi_aresetn as
# the interface asks, and fails on any control output that is X or Z.
# It releases rst_n twice, and after each release cfg_clk_out, sym_clk_out
# and the gate outputs of the internal divided clocks must first rise at the
# fourth clk_core rising edge, then with every second and fourth edge. The
# netlist run names the gates by their escaped flat names (RESET_X_NETLIST).
RESET_NETLIST ?= build/synth/gaggenau_trk.v
RESET_PLUSARGS ?=
reset_dir := $(CHECKS_DIR)/reset_x
reset_bench := tb/models/*.v scripts/reset_x/reset_x_tb.sv
reset_schedule_line := ^reset_x: clk_cfg and clk_sym rose with every second and fourth clk_core edge
reset_schedule_line += from edge [0-9]+ after the release, [1-9][0-9]* edges watched

# Simulate sources $(1) with log $(2) and options $(3)
define reset_x
	@mkdir -p $(reset_dir)
	@echo "check-reset-x: $(2)"
	@poppy sim --threads $(CHECKS_THREADS) --timescale 1ns/1ps -nospecify $(cell_models) $(3) $(1) $(reset_bench) \
	    --top reset_x_tb --seed $(CHECKS_SEED) -timeout 100000000 $(RESET_PLUSARGS) > $(2) 2>&1; status=$$?; \
	grep -E "^reset_x:|^ERROR|^FATAL|rror:" $(2) | head -60; \
	test $$status -eq 0 || { echo "check-reset-x: the simulation ended with status $$status"; exit 1; }; \
	grep -qE "$(reset_schedule_line)" $(2) || { echo "check-reset-x: the divided clocks were not seen on schedule"; exit 1; }; \
	grep -q "^reset_x: PASS" $(2) || { echo "check-reset-x: the bench did not finish"; exit 1; }
endef

# With RESET_GATES_FROM (a netlist that names the clock gates), the bench
# also fails on any clock gate's enable that is X after the reset starts.
RESET_GATES_FROM ?=
reset_gates = $(if $(RESET_GATES_FROM),$(reset_dir)/gates_$(1).sv)

# Check that log $(1) watched the gates, where gates are asked for
define reset_gates_seen
	$(if $(RESET_GATES_FROM),@grep -E "^reset_x: [1-9][0-9]* clock gate enables watched in [1-9]" $(1) \
	    || { echo "check-reset-x: no clock gate enable was watched in $(1)"; exit 1; })
endef

check-reset-x: $(RESET_NETLIST) $(RESET_GATES_FROM)
	$(if $(RESET_GATES_FROM),@mkdir -p $(reset_dir) && python3 scripts/reset_x/gate_watch.py --netlist $(RESET_GATES_FROM) \
	    --form rtl --out $(reset_dir)/gates_rtl.sv && python3 scripts/reset_x/gate_watch.py --netlist $(RESET_GATES_FROM) \
	    --form netlist --out $(reset_dir)/gates_netlist.sv)
	$(call reset_x,$(checks_rtl) $(call reset_gates,rtl),$(reset_dir)/rtl.log)
	$(call reset_gates_seen,$(reset_dir)/rtl.log)
	$(call reset_x,$(RESET_NETLIST) $(call reset_gates,netlist),$(reset_dir)/netlist.log,-DRESET_X_NETLIST)
	$(call reset_gates_seen,$(reset_dir)/netlist.log)
	@echo "check-reset-x: every control output$(if $(RESET_GATES_FROM), and clock gate enable) is known after reset, in the RTL and the netlist"
	@echo "check-reset-x: clk_cfg and clk_sym keep their schedule after every release of rst_n, in the RTL and the netlist"

# The AXI reset leaves bvalid alone in a copy of the register file, which
# must leave bvalid at X
reset_broken := $(reset_dir)/broken/trk_axi_regs.sv

check-reset-x-fails:
	@mkdir -p $(dir $(reset_broken))
	sed -e "/^ *bvalid_q *<= 1'b0;$$/d" rtl/trk_axi_regs.sv > $(reset_broken)
	@! cmp -s rtl/trk_axi_regs.sv $(reset_broken) || { echo "check-reset-x-fails: no bvalid reset to remove"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-broken > $(reset_dir)/broken.log 2>&1; \
	status=$$?; grep -m 3 "is x at" $(reset_dir)/broken.log; grep -E "reset_x: (FAIL|PASS)" $(reset_dir)/broken.log; \
	test $$status -ne 0 || { echo "check-reset-x-fails: the check passed an unknown bvalid"; exit 1; }; \
	grep -q "s_axi_bvalid is x" $(reset_dir)/broken.log \
	    || { echo "check-reset-x-fails: the check failed for another reason"; exit 1; }
	@echo "check-reset-x-fails: the check failed on the unreset bvalid, as it must"

.PHONY: reset-broken
reset-broken:
	$(call reset_x,$(subst rtl/trk_axi_regs.sv,$(reset_broken),$(checks_rtl)),$(reset_dir)/broken_rtl.log)

# The RTL alone, with one file swapped (RESET_RTL_SWAP=FILE=COPY), for a
# failing case of a later release
.PHONY: reset-x-rtl-only
reset_swap_from = $(word 1,$(subst =, ,$(RESET_RTL_SWAP)))
reset_swap_to = $(word 2,$(subst =, ,$(RESET_RTL_SWAP)))

reset-x-rtl-only:
	@test -n "$(reset_swap_to)" || { echo "$@: RESET_RTL_SWAP=FILE=COPY is missing"; exit 1; }
	@mkdir -p $(reset_dir)
	$(if $(RESET_GATES_FROM),python3 scripts/reset_x/gate_watch.py --netlist $(RESET_GATES_FROM) --form rtl \
	    --out $(reset_dir)/gates_rtl.sv)
	$(call reset_x,$(subst $(reset_swap_from),$(reset_swap_to),$(checks_rtl)) $(call reset_gates,rtl),$(reset_dir)/swapped_rtl.log)

# A copy of the clock unit compares the phase with 1 for en_sym, not 3, so
# clk_sym still first rises at the fourth edge after the release, but then
# at the sixth, tenth and every fourth edge on
reset_clocks_rtl := $(filter %/trk_clocks.sv,$(checks_rtl))
reset_clocks_broken := $(reset_dir)/clocks_broken/trk_clocks.sv

.PHONY: check-reset-clocks-fails
check-reset-clocks-fails:
	@test -n "$(reset_clocks_rtl)" || { echo "$@: $(CHECKS_DESIGN) lists no trk_clocks.sv"; exit 1; }
	@mkdir -p $(dir $(reset_clocks_broken))
	sed -e "s/(phase == 2'd3)/(phase == 2'd1)/" $(reset_clocks_rtl) > $(reset_clocks_broken)
	@test "$$(diff $(reset_clocks_rtl) $(reset_clocks_broken) | grep -c '^>')" -eq 1 \
	    || { echo "$@: no single en_sym compare to change in $(reset_clocks_rtl)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-rtl-only \
	    RESET_RTL_SWAP=$(reset_clocks_rtl)=$(reset_clocks_broken) > $(reset_dir)/clocks_broken.log 2>&1; \
	status=$$?; grep -E "reset_x: (release|FAIL|PASS|sym_clk_out|cfg_clk_out)" $(reset_dir)/clocks_broken.log | head -12; \
	test $$status -ne 0 || { echo "$@: the check passed a broken clk_sym schedule"; exit 1; }; \
	grep -q "reset_x: FAIL, the divided clocks missed their schedule" $(reset_dir)/clocks_broken.log \
	    && grep -q "reset_x: sym_clk_out rose off the schedule" $(reset_dir)/clocks_broken.log \
	    && ! grep -qE "reset_x: (cfg_clk_out|clk_cfg_regs) (rose|did not|is)" $(reset_dir)/clocks_broken.log \
	    && ! grep -q " is x at" $(reset_dir)/clocks_broken.log \
	    || { echo "$@: the check failed for another reason"; exit 1; }
	@echo "$@: the check failed on the clk_sym schedule alone, as it must"

# Clock insertion delay and skew at ss and ff
# CLOCKS_DEF names any DEF with a built tree, CLOCKS_SPEF its parasitics as
# CORNER=FILE words; without them the wires are estimated from placement.
CLOCKS_STAGE ?= 4_cts
CLOCKS_DEF ?= $(CHECKS_DIR)/layout/$(CLOCKS_STAGE).def
CLOCKS_SDC ?= constraints/func.sdc
CLOCKS_SPEF ?=
clocks_dir := $(CHECKS_DIR)/clocks
clocks_check = python3 scripts/check_clocks.py --sdc $(CLOCKS_SDC) $(if $(CLOCKS_SPEF),--spef $(CLOCKS_SPEF))

check-clocks: $(CLOCKS_DEF)
	$(clocks_check) --def $(CLOCKS_DEF) --log-dir $(clocks_dir)

# The trunk's buffers at their smallest size must fail the fast corner,
# where the tree as built passes
clocks_broken := $(clocks_dir)/broken/trunk.def

check-clocks-fails: $(CLOCKS_DEF)
	@mkdir -p $(dir $(clocks_broken))
	sed -e 's/^\( *- clk_trunk_buffer_[0-9]* sky130_fd_sc_hd__\)\(clkbuf\|clkinv\|buf\|inv\)_[0-9]* /\1\2_1 /' \
	    $(CLOCKS_DEF) > $(clocks_broken)
	@! cmp -s $(CLOCKS_DEF) $(clocks_broken) || { echo "check-clocks-fails: no trunk buffer to change"; exit 1; }
	@$(clocks_check) --def $(clocks_broken) --corners ff --modes func --log-dir $(dir $(clocks_broken)) \
	    > $(clocks_dir)/broken.log 2>&1; status=$$?; cat $(clocks_dir)/broken.log; \
	test $$status -ne 0 || { echo "check-clocks-fails: the check passed a slow trunk"; exit 1; }; \
	grep -q "^check_clocks: ff func: FAIL" $(clocks_dir)/broken.log \
	    || { echo "check-clocks-fails: the check failed for another reason"; exit 1; }
	@echo "check-clocks-fails: the check failed on the slow trunk, as it must"
