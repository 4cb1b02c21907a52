# gaggenau_trk build

SHELL := /bin/bash
CONFIG := signoff/gaggenau_trk.toml
JOBS ?= 4
SIGNOFF_RUN = signoff run $(CONFIG) -j $(JOBS)
CELL_STUBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v

.PHONY: all rtl-lint model-test synth equiv bench early check flow ci-flow ci-checks signoff signoff-checks check-floorplan-final check-pin-order ci-signoff ci clean

all: synth

include tools/synthesis.mk
include tools/checks.mk
include tools/handoff.mk
include tools/proofs.mk

# Lint the RTL against the kit's cell stubs and the SRAM models
rtl-lint:
	verilator --lint-only --timescale 1ns/1ps --top-module gaggenau_trk scripts/lint.vlt \
	    $(RTL_FILES) tb/models/*.v -v $(CELL_STUBS)
	@echo "rtl-lint: clean"

# Run the testbench in Verilator as sign-off does
bench:
	$(SIGNOFF_RUN) --only design,bench --out build/bench

# Close spacing check
# The check binds to the packer inside the design, which the sign-off bench
# must not do, so it runs every bench case in a Verilator build of its own.
.PHONY: bench-close bench-close-fails

CLOSE_DIR := build/verif_close
close_cells := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
close_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
close_sources = $(close_cells)/primitives.v $(close_cells)/sky130_fd_sc_hd.v $(close_rtl) \
    tb/models/*.v tb/gaggenau_trk_tb.sv tb/trk_close_check.sv
close_runs = $(shell python3 -c 'import json; \
    print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
close_period = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build the bench with the check into $(CLOSE_DIR)/$(1), with options $(2)
define close_build
	@mkdir -p $(CLOSE_DIR)
	@echo "$@: building the bench with the close check in $(CLOSE_DIR)/$(1)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    --build-jobs $(JOBS) --top-module gaggenau_trk_tb -o bench $(2) --Mdir $(CLOSE_DIR)/$(1) \
	    $(close_sources) > $(CLOSE_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(CLOSE_DIR)/$(1).log; echo "$@: the build failed"; exit 1; }
endef

bench-close:
	$(call close_build,bench)
	@failed=0; \
	for run in $(close_runs); do \
	    log=$(CLOSE_DIR)/$$(echo $$run | tr -d + | tr =, -_).log; \
	    $(CLOSE_DIR)/bench/bench $$(echo $$run | tr , ' ') +period_ns=$(close_period) > $$log 2>&1; \
	    status=$$?; \
	    if test $$status -eq 0 && grep -q "^BENCH PASS" $$log && grep -q "^trk_close_check: [0-9]* close marks* seen" $$log; then \
	        echo "  $$run: $$(grep '^trk_close_check:' $$log | cut -d' ' -f2-)"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "  $$run: failed with status $$status, log $$log"; \
	        grep -E "trk_close_check|^ERROR|%Error" $$log | head -5; \
	    fi; \
	done; \
	test $$failed -eq 0 || { echo "bench-close: $$failed runs failed"; exit 1; }
	@echo "bench-close: every run passes with no two close marks within two cycles"

# Two close marks two cycles apart in the workload run must fire the check
bench-close-fails:
	$(call close_build,forced,-DTRK_CLOSE_FORCE)
	@$(CLOSE_DIR)/forced/bench +test=workload +close_force=9000 +period_ns=$(close_period) \
	    > $(CLOSE_DIR)/forced.log 2>&1; status=$$?; \
	grep -E "trk_close" $(CLOSE_DIR)/forced.log | head -3; \
	test $$status -ne 0 || { echo "bench-close-fails: the run passed with close marks two cycles apart"; exit 1; }; \
	grep -q "trk_close_check: close marks 2 cycles apart" $(CLOSE_DIR)/forced.log \
	    || { echo "bench-close-fails: the run failed, but not on the close check"; exit 1; }
	@echo "bench-close-fails: the check fired on close marks two cycles apart, as it must"

# Check the constraints on the synthesized netlist
early: $(NETLIST)
	$(SIGNOFF_RUN) --early $(NETLIST) --out build/early

# Layout, from the layout include
ifneq ($(wildcard tools/layout.mk),)
include tools/layout.mk
flow: layout-final
else
flow ci-flow:
	@echo "$@: tools/layout.mk is missing, so there is no layout to build or check"
	@exit 1
endif

# The project's own checks
check: rtl-lint synth equiv early

# Whole sign-off run from a clean build
# Every release's layout is built first, one after another, because each
# starts from the one before. The seven sign-off runs then go
# SIGNOFF_PARALLEL at a time with SIGNOFF_JOBS threads each. The hand-off views and own checks
# follow one release at a time, because they take each run's parasitics and
# some checks write shared folders. Three runs side by side with a long bench
# run beside them ran the machine out of memory, and the router's checker of
# one run was killed.
SIGNOFF_PARALLEL ?= 2
SIGNOFF_JOBS ?= 4
signoff_runs = $(CONFIG):build/signoff $(ECO_CONFIG):build/eco/signoff $(ECO12_CONFIG):$(ECO12_DIR)/signoff \
	$(ECO13_CONFIG):$(ECO13_DIR)/signoff $(G20_CONFIG):$(G20_DIR)/signoff $(G21_CONFIG):$(G21_DIR)/signoff \
	$(H4_CONFIG):$(H4_DIR)/signoff

signoff:
	rm -rf build/kit build/synth build/equiv build/layout build/checks build/handoff build/signoff build/eco \
	    $(ECO12_DIR) $(ECO13_DIR) $(G20_DIR) $(G21_DIR) $(H4_DIR)
	$(MAKE) --no-print-directory synth equiv flow
	$(MAKE) --no-print-directory eco-source eco-synth eco-layout
	$(MAKE) --no-print-directory eco12-source eco12-layout
	$(MAKE) --no-print-directory eco13-source eco13-synth eco13-layout
	$(MAKE) --no-print-directory g20-source g20-synth g20-layout
	$(MAKE) --no-print-directory g21-source g21-synth g21-layout
	$(MAKE) --no-print-directory h4-source h4-synth h4-layout
	@echo "signoff: $(words $(signoff_runs)) sign-off runs, $(SIGNOFF_PARALLEL) at a time with $(SIGNOFF_JOBS) threads each"
	@printf '%s\n' $(signoff_runs) | xargs -P $(SIGNOFF_PARALLEL) -I RUN sh -c 'config=$${0%%:*}; out=$${0#*:}; \
	    start=$$(date +%s); signoff run $$config -j $(SIGNOFF_JOBS) --out $$out > $$out.log 2>&1; echo $$? > $$out.status; \
	    echo "  $$config: $$(tail -1 $$out.log), $$(( $$(date +%s) - start )) s"' RUN
	@status=0; \
	for run in $(signoff_runs); do \
	    out=$${run#*:}; test "$$(cat $$out.status 2>/dev/null)" = 0 || { echo "signoff: $${run%%:*} did not pass"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory handoff HANDOFF_PARASITICS=build/signoff/parasitics || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO_FINAL) HANDOFF_DIR=build/eco/handoff \
	    HANDOFF_PARASITICS=$(ECO_PARASITICS) || status=1; \
	$(MAKE) --no-print-directory eco-signoff-checks || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO12_FINAL) HANDOFF_DIR=$(ECO12_DIR)/handoff \
	    HANDOFF_PARASITICS=$(ECO12_PARASITICS) || status=1; \
	$(MAKE) --no-print-directory eco12-spare-list || status=1; \
	$(MAKE) --no-print-directory eco12-signoff-checks || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO13_FINAL) HANDOFF_DIR=$(ECO13_DIR)/handoff \
	    HANDOFF_PARASITICS=$(ECO13_PARASITICS) || status=1; \
	$(MAKE) --no-print-directory eco13-spare-list || status=1; \
	$(MAKE) --no-print-directory eco13-signoff-checks || status=1; \
	$(MAKE) --no-print-directory g20-handoff || status=1; \
	$(MAKE) --no-print-directory g20-spare-list || status=1; \
	$(MAKE) --no-print-directory g20-signoff-checks || status=1; \
	$(MAKE) --no-print-directory g21-handoff || status=1; \
	$(MAKE) --no-print-directory g21-spare-list || status=1; \
	$(MAKE) --no-print-directory g21-power-after || status=1; \
	$(MAKE) --no-print-directory g21-signoff-checks || status=1; \
	$(MAKE) --no-print-directory h4-handoff || status=1; \
	$(MAKE) --no-print-directory h4-spare-list || status=1; \
	$(MAKE) --no-print-directory h4-power || status=1; \
	$(MAKE) --no-print-directory h4-signoff-checks || status=1; \
	$(MAKE) --no-print-directory check-release-defs || status=1; \
	test $$status -eq 0 || echo "signoff: sign-off, the hand-off views or an own check of release 1.0, 1.1, 1.2, 1.3, 2.0, 2.1 or 3.0 failed"; \
	exit $$status

# The project's own checks on the final layout, with sign-off's parasitics
SIGNOFF_SPEF = ss=build/signoff/parasitics/ss_100C_1v60.spef ff=build/signoff/parasitics/ff_n40C_1v95.spef

signoff-checks:
	@passed=0; failed=0; \
	for step in "check-scan SCAN_STAGE=6_final" "check-reset-x" \
	    "check-clocks CLOCKS_STAGE=6_final CLOCKS_SPEF='$(SIGNOFF_SPEF)'" \
	    "check-floorplan-final" "check-pin-order" "check-power-sources" "metal-density"; do \
	    echo "== $$step"; \
	    if eval $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "== $$step failed"; \
	    fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Floorplan and pin targets on the final layout
check-floorplan-final: $(layout_work)/6_final.def
	$(layout_check) --def $< --stage final

check-pin-order: $(layout_work)/6_final.def
	@mkdir -p build/checks
	python3 scripts/pin_order.py --def $< --out build/checks/pin_order.csv
	@cmp -s build/checks/pin_order.csv doc/pin_order.csv || { echo "check-pin-order: the layout's pin order differs from doc/pin_order.csv"; exit 1; }

# Reference model checks
model-test:
	python3 -m pytest -q model/test_model.py

# Continuous integration
ci-signoff:
	$(SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out build/ci-signoff

# The project's own checks that need no routed layout, and their failures on
# broken inputs
ci-checks:
	$(MAKE) --no-print-directory check-reset-x check-reset-x-fails check-reset-clocks-fails
	$(MAKE) --no-print-directory check-scan check-scan-fails SCAN_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan-fails
	$(MAKE) --no-print-directory check-power-sources check-power-sources-fails POWER_DEF=
	$(MAKE) --no-print-directory bench-close bench-close-fails

# A release's steps are named PREFIX-ci-signoff and PREFIX-ci-flow, and its
# sources PREFIX-source
CI_STEPS := rtl-lint model-test ci-signoff synth equiv early ci-flow ci-checks eco-ci-signoff eco12-ci-signoff eco13-ci-signoff \
	g20-ci-signoff g20-ci-flow g21-ci-signoff g21-ci-flow h4-ci-signoff h4-ci-flow

# Steps side by side
# make runs four steps at once. The flow steps form one chain, a step at a
# time with 6 threads; every other step gets 3. Synthesis and equivalence
# take 4 threads of their own, and the early check in ci-flow and g20-ci-flow
# takes no core count and times its six corners and modes at once, so the
# chain needs 6. The run stays at 6 + 3 x 3 = 15 threads.
CI_DIR := build/ci
CI_SLOTS := 4
CI_CHAIN_THREADS := 6
CI_THREADS := 3

ci_light := $(filter rtl-lint model-test,$(CI_STEPS))
ci_signoff := $(filter %ci-signoff,$(CI_STEPS))
ci_chain := $(filter-out $(ci_light) $(ci_signoff),$(CI_STEPS))
ci_releases := $(filter-out ci-signoff ci-flow,$(filter %-ci-signoff %-ci-flow,$(CI_STEPS)))
ci_sources := $(sort $(patsubst %-ci-signoff,%-source,$(ci_releases:%-ci-flow=%-ci-signoff)))
ci_reverse = $(if $(1),$(call ci_reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
ci_threads = $(if $(filter $(1),$(ci_chain)),$(CI_CHAIN_THREADS),$(CI_THREADS))
ci_status = $(addprefix $(CI_DIR)/,$(addsuffix .status,$(1)))

# The kit views and every release's sources are made once, before the
# steps, because several steps read them and each would otherwise rebuild
# them in the same folders
ci_goals.prepare := kit-views $(ci_sources)

# Results that a step needs. A step runs only when these passed.
$(call ci_status,synth $(ci_releases)): $(CI_DIR)/prepare.status
$(call ci_status,equiv early ci-flow): $(CI_DIR)/synth.status
$(CI_DIR)/ci-checks.status: $(CI_DIR)/ci-flow.status

# Start order: the chain, then newer releases first, since each checks the
# cases of every release before it and runs longest, then the light steps.
# Every step waits for the sources, so that the long ones take the first
# slots.
$(call ci_status,$(CI_STEPS)): | $(CI_DIR)/prepare.status
ci_order := ci-chain $(call ci_status,$(call ci_reverse,$(ci_signoff)) $(ci_light))

# The chain runs as one job, in a make of its own that takes its steps in
# turn. make would otherwise give a slot that frees to any waiting step, and
# the chain would wait for a sign-off step to end.
.PHONY: ci-chain
ci-chain: | $(CI_DIR)/prepare.status
	@$(if $(ci_chain),MAKEFLAGS= $(MAKE) --no-print-directory CI_DIR=$(CI_DIR) CI_STEPS="$(CI_STEPS)" CI_BEGIN=$(CI_BEGIN) \
	    $(call ci_status,$(ci_chain)),true)

# Run one step into its own log and write its verdict, seconds, start and
# end. Each step gets a make of its own with no flags from this one, so that
# it builds its targets one at a time as it does alone.
$(CI_DIR)/%.status:
	@start=$$(date +%s); label="$(if $(filter $*,$(CI_STEPS)),==,ci:) $*"; blocked=""; \
	for need in $(filter %.status,$^); do \
	    grep -q "^passed" $$need || blocked="$$blocked $$(basename $$need .status)"; \
	done; \
	echo "$$label"; \
	if [ -n "$$blocked" ]; then \
	    echo "$*: not run, because$$blocked failed" | tee $(CI_DIR)/$*.log; verdict=failed; \
	elif MAKEFLAGS= $(MAKE) --no-print-directory $(or $(ci_goals.$*),$*) JOBS=$(call ci_threads,$*) \
	    LAYOUT_THREADS=$(call ci_threads,$*) CHECKS_THREADS=$(call ci_threads,$*) > $(CI_DIR)/$*.log 2>&1; then \
	    verdict=passed; \
	else \
	    verdict=failed; tail -n 12 $(CI_DIR)/$*.log | sed "s/^/$*: /"; \
	fi; \
	end=$$(date +%s); \
	echo "$$label $$verdict in $$((end - start)) s"; \
	echo "$$verdict $$((end - start)) $$((start - $(CI_BEGIN))) $$((end - $(CI_BEGIN)))" > $@

# Every step, then a table of the steps with their seconds and when each ran
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_SLOTS) at a time, logs in $(CI_DIR)"
	@begin=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_SLOTS) -k CI_BEGIN=$$begin $(call ci_status,prepare) $(ci_order); \
	passed=0; failed=0; \
	echo "ci: step, verdict, seconds, from and to (s after the start)"; \
	for step in $(CI_STEPS); do \
	    set -- $$(cat $(CI_DIR)/$$step.status 2>/dev/null) "no-result" 0 - -; \
	    test "$$1" = passed && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	    printf "  %-22s %-9s %5s %6s %6s\n" $$step $$1 $$2 $$3 $$4; \
	done; \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - begin )) s"; \
	test $$failed -eq 0

# A failed step must show as failed, the step that needs it as not run, and
# the others with their own results, and ci must exit nonzero
.PHONY: ci-fails ci-broken-step ci-after-broken-step
ci-broken-step:
	@echo "$@: failing on purpose"; exit 1

ci-after-broken-step:
	@echo "$@: ran after a failed step"

$(CI_DIR)/ci-after-broken-step.status: $(CI_DIR)/ci-broken-step.status

ci-fails:
	@mkdir -p build
	@$(MAKE) --no-print-directory ci CI_DIR=build/ci-fails CI_STEPS="rtl-lint ci-broken-step ci-after-broken-step" \
	    > build/ci-fails.log 2>&1; status=$$?; \
	grep -E "^(== |[0-9]+ passed)" build/ci-fails.log; \
	test $$status -ne 0 || { echo "$@: ci exited 0 with a failed step"; exit 1; }; \
	grep -qx "== rtl-lint passed in [0-9]* s" build/ci-fails.log \
	    && grep -qx "== ci-broken-step failed in [0-9]* s" build/ci-fails.log \
	    && grep -qx "ci-after-broken-step: not run, because ci-broken-step failed" build/ci-fails.log \
	    && grep -qx "== ci-after-broken-step failed in [0-9]* s" build/ci-fails.log \
	    && grep -qx "1 passed, 2 failed, [0-9]* s" build/ci-fails.log \
	    || { echo "$@: the summary does not show the failed, the skipped and the passed step"; exit 1; }
	@echo "$@: ci failed on the broken step, skipped the step after it and kept rtl-lint's pass, as it must"

clean:
	rm -rf build/kit build/synth build/equiv build/early build/bench build/ci-signoff

# Power feed points and metal density
# The feed points follow the met5 straps of the grid on the frozen outline.
# The check also holds them to the final layout unless POWER_DEF is empty.
POWER_DIE ?= 2330 1920
POWER_DEF ?= build/layout/6_final.def
POWER_TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
POWER_CONFIG := signoff/gaggenau_trk_sources.toml
power_sources = python3 scripts/power_sources.py --tech-lef $(POWER_TECH_LEF) --die $(POWER_DIE)
power_dir := build/checks/power_sources

.PHONY: power-sources check-power-sources check-power-sources-fails metal-density metal-density-fails

power-sources:
	$(power_sources) --config $(POWER_CONFIG)
	signoff validate $(CONFIG)

check-power-sources:
	$(power_sources) --config $(POWER_CONFIG) --check $(if $(POWER_DEF),--def $(POWER_DEF))

# The check must fail on a grid whose met5 pitch changed, and on a
# configuration whose first VDD point moved off its strap
check-power-sources-fails:
	@mkdir -p $(power_dir)
	sed -e '/-layer met5/s/-pitch [0-9.]*/-pitch 27.0/' flow/pdn.tcl > $(power_dir)/bad_pitch.tcl
	@! cmp -s flow/pdn.tcl $(power_dir)/bad_pitch.tcl || { echo "check-power-sources-fails: no met5 pitch to change"; exit 1; }
	@$(power_sources) --config $(POWER_CONFIG) --check --pdn $(power_dir)/bad_pitch.tcl $(if $(POWER_DEF),--def $(POWER_DEF)) \
	    > $(power_dir)/bad_pitch.log 2>&1; status=$$?; grep "power_sources: " $(power_dir)/bad_pitch.log | tail -4; \
	test $$status -ne 0 || { echo "check-power-sources-fails: the check passed a changed pitch"; exit 1; }; \
	grep -q "differ from the grid" $(power_dir)/bad_pitch.log \
	    || { echo "check-power-sources-fails: the check failed for another reason"; exit 1; }
	sed -e '/^sources.VDD = \[$$/{n;s/^  \["met5", \([0-9.]*\), /  ["met5", \1, 1/}' $(POWER_CONFIG) > $(power_dir)/bad_point.toml
	@! cmp -s $(POWER_CONFIG) $(power_dir)/bad_point.toml || { echo "check-power-sources-fails: no VDD point to move"; exit 1; }
	@$(power_sources) --config $(power_dir)/bad_point.toml --check $(if $(POWER_DEF),--def $(POWER_DEF)) \
	    > $(power_dir)/bad_point.log 2>&1; status=$$?; grep "power_sources: " $(power_dir)/bad_point.log | tail -4; \
	test $$status -ne 0 || { echo "check-power-sources-fails: the check passed a moved point"; exit 1; }; \
	grep -q "differ from the grid" $(power_dir)/bad_point.log \
	    || { echo "check-power-sources-fails: the check failed for another reason"; exit 1; }; \
	test -z "$(POWER_DEF)" || grep -q "is not on a met5 strap of VDD" $(power_dir)/bad_point.log \
	    || { echo "check-power-sources-fails: the layout check passed the moved point"; exit 1; }
	@echo "check-power-sources-fails: the check failed on the changed pitch and the moved point, as it must"

# Metal density of the final GDS, SRAM cells included. Fill is left to the
# chip, so the figures are reported and not held to the kit's bounds.
DENSITY_GDS ?= build/layout/6_final.gds
PYTHON_EXE ?= python3
metal_density = $(PYTHON_EXE) scripts/metal_density.py --threads 2
density_dir := build/checks/metal_density

DENSITY_OUT ?= build/checks/metal_density.txt

metal-density:
	$(metal_density) --gds $(DENSITY_GDS) --out $(DENSITY_OUT)

# The measurement must fail on an empty file, a cut-off GDS and a GDS
# without met3, never read them as zero density
metal-density-fails: $(DENSITY_GDS)
	@mkdir -p $(density_dir)
	: > $(density_dir)/empty.gds
	head -c 1000000 $(DENSITY_GDS) > $(density_dir)/cut.gds
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.clear_layer(layout.find_layer(70, 20)); layout.write(sys.argv[2])" $(DENSITY_GDS) $(density_dir)/no_met3.gds
	@for case in "empty:is missing or empty" "cut:cannot read" "no_met3:no shapes on met3"; do \
	    name=$${case%%:*}; message=$${case#*:}; rm -f $(density_dir)/$$name.txt; \
	    $(metal_density) --gds $(density_dir)/$$name.gds --out $(density_dir)/$$name.txt > $(density_dir)/$$name.log 2>&1; \
	    status=$$?; grep "FAIL" $(density_dir)/$$name.log | cut -c1-160; \
	    test $$status -ne 0 || { echo "metal-density-fails: the $$name GDS was measured"; exit 1; }; \
	    grep -q "$$message" $(density_dir)/$$name.log \
	        || { echo "metal-density-fails: the $$name GDS failed for another reason"; exit 1; }; \
	    test ! -e $(density_dir)/$$name.txt || { echo "metal-density-fails: the $$name GDS left a table"; exit 1; }; \
	done
	@echo "metal-density-fails: the measurement failed on all three bad inputs, as it must"

# Release 1.1 sources
# The released RTL, testbench and cases stay as they are. The ECO's changes
# are patches in eco/, applied to a copy under build/eco/src.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_BASE := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(shell find tests -type f)

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_BASE)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-source: applying $$patch"; \
	    patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { rm -rf $(ECO_SRC); exit 1; }; \
	done
	@touch $@

# Synthesis of the patched RTL and the ECO on the routed layout
include tools/eco.mk

# Release 1.2 sources
# Release 1.2 keeps release 1.1's RTL and adds the completed testbench: its
# patches (eco/*_1_2.patch, in name order) apply to a copy of release 1.1's
# patched sources under build/eco12/src. eco/tests_1_2.mk writes and checks
# them.
ECO12_DIR := build/eco12
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCHES := $(sort $(wildcard eco/*_1_2.patch))

.PHONY: eco12-source
eco12-source: $(ECO12_SRC)/applied

$(ECO12_SRC)/applied: $(ECO_SRC)/applied $(ECO12_PATCHES)
	@rm -rf $(ECO12_SRC) && mkdir -p $(ECO12_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO12_SRC)/
	@for patch in $(ECO12_PATCHES); do \
	    echo "eco12-source: applying $$patch"; \
	    patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(ECO12_SRC) < $$patch || { rm -rf $(ECO12_SRC); exit 1; }; \
	done
	@touch $@

-include eco/tests_1_2.mk

# The spare-cell stage on release 1.1's routed layout
include tools/eco12.mk

# Release 1.3 sources
# Release 1.3 adds STATUS.tdc_loss as a metal-only change on release 1.2's
# spare cells: its patches (eco/*_1_3.patch, in name order: the testbench,
# the RTL, the generated cases) apply to a copy of release 1.2's patched
# sources under build/eco13/src. eco/tests_1_3.mk writes and checks the
# cases.
ECO13_DIR := build/eco13
ECO13_SRC := $(ECO13_DIR)/src
ECO13_PATCHES := $(sort $(wildcard eco/*_1_3.patch))

.PHONY: eco13-source
eco13-source: $(ECO13_SRC)/applied

$(ECO13_SRC)/applied: $(ECO12_SRC)/applied $(ECO13_PATCHES)
	@rm -rf $(ECO13_SRC) && mkdir -p $(ECO13_SRC)
	cp -r $(ECO12_SRC)/rtl $(ECO12_SRC)/tb $(ECO12_SRC)/tests $(ECO13_SRC)/
	@for patch in $(ECO13_PATCHES); do \
	    echo "eco13-source: applying $$patch"; \
	    patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(ECO13_SRC) < $$patch || { rm -rf $(ECO13_SRC); exit 1; }; \
	done
	@touch $@

-include eco/tests_1_3.mk

# Synthesis of release 1.3's RTL and the metal-only stage on release 1.2's
# routed layout
include tools/eco13.mk

# Release 2.0 sources
# Release 2.0 is the 100 MHz grade of release 1.3, laid out afresh. Its
# patches (eco/*_2_0.patch, in name order: the testbench, the RTL, the new
# cases) apply to a copy of release 1.3's patched sources under
# build/g20/src. eco/tests_2_0.mk writes and checks the cases.
G20_DIR := build/g20
G20_SRC := $(G20_DIR)/src
G20_PATCHES := $(sort $(wildcard eco/*_2_0.patch))

.PHONY: g20-source
g20-source: $(G20_SRC)/applied

$(G20_SRC)/applied: $(ECO13_SRC)/applied $(G20_PATCHES)
	@rm -rf $(G20_SRC) && mkdir -p $(G20_SRC)
	cp -r $(ECO13_SRC)/rtl $(ECO13_SRC)/tb $(ECO13_SRC)/tests $(G20_SRC)/
	@for patch in $(G20_PATCHES); do \
	    echo "g20-source: applying $$patch"; \
	    patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(G20_SRC) < $$patch || { rm -rf $(G20_SRC); exit 1; }; \
	done
	@touch $@

-include eco/tests_2_0.mk
-include eco/tests_2_1.mk
-include eco/tests_3_0.mk

# Synthesis and layout of release 2.0
include tools/grade.mk


# Release 1.1 test patch
# eco/tests.patch is generated: it holds the release 1.1 cases that the model
# writes, as a diff against the release 1.0 cases in tests/cases. Change the
# model or the generator, then run make eco-tests-patch.
ECO_TESTS_DIR ?= build/eco_tests
ECO_TESTS_MODEL ?= model
ECO_TESTS_PATCH ?= eco/tests.patch
eco_tests_header := \# generated by make eco-tests-patch (model/gen_cases.py --release 1.1); do not edit by hand

.PHONY: eco-tests-patch eco-tests-patch-check eco-tests-patch-fails

# Write the release 1.1 cases and their diff to $(ECO_TESTS_DIR)/tests.patch,
# with no time stamps in the file headers
define eco_tests_diff
	@mkdir -p $(ECO_TESTS_DIR) && rm -rf $(ECO_TESTS_DIR)/a $(ECO_TESTS_DIR)/b && mkdir -p $(ECO_TESTS_DIR)/a/tests $(ECO_TESTS_DIR)/b/tests
	@cp -r tests/cases $(ECO_TESTS_DIR)/a/tests/
	@echo "$@: writing the release 1.1 cases with $(ECO_TESTS_MODEL)/gen_cases.py"
	@python3 $(ECO_TESTS_MODEL)/gen_cases.py --release 1.1 --jobs $(JOBS) --out $(ECO_TESTS_DIR)/b/tests/cases \
	    > $(ECO_TESTS_DIR)/release-1.1.log 2>&1 || { tail -5 $(ECO_TESTS_DIR)/release-1.1.log; exit 1; }
	@set -o pipefail; cd $(ECO_TESTS_DIR) && { echo "$(eco_tests_header)"; LC_ALL=C diff -ruN a/tests b/tests || test $$? -eq 1; } \
	    | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*$$/\1/' > tests.patch
	@echo "$@: $$(grep -c '^+++ ' $(ECO_TESTS_DIR)/tests.patch) files differ from tests/cases"
endef

eco-tests-patch:
	$(call eco_tests_diff)
	cp $(ECO_TESTS_DIR)/tests.patch eco/tests.patch

# The release 1.0 cases must come out of the model as committed, and the
# patch as the model writes it now
eco-tests-patch-check:
	@rm -rf $(ECO_TESTS_DIR)/release-1.0 && mkdir -p $(ECO_TESTS_DIR)
	@echo "$@: writing the release 1.0 cases with $(ECO_TESTS_MODEL)/gen_cases.py"
	@python3 $(ECO_TESTS_MODEL)/gen_cases.py --release 1.0 --jobs $(JOBS) --out $(ECO_TESTS_DIR)/release-1.0 \
	    > $(ECO_TESTS_DIR)/release-1.0.log 2>&1 || { tail -5 $(ECO_TESTS_DIR)/release-1.0.log; exit 1; }
	@diff -r tests/cases $(ECO_TESTS_DIR)/release-1.0 > $(ECO_TESTS_DIR)/release-1.0.diff \
	    || { head -5 $(ECO_TESTS_DIR)/release-1.0.diff; echo "$@: the release 1.0 cases differ from tests/cases"; exit 1; }
	$(call eco_tests_diff)
	@test -s $(ECO_TESTS_PATCH) || { echo "$@: $(ECO_TESTS_PATCH) is missing or empty"; exit 1; }
	@diff $(ECO_TESTS_PATCH) $(ECO_TESTS_DIR)/tests.patch > $(ECO_TESTS_DIR)/tests.patch.diff \
	    || { head -8 $(ECO_TESTS_DIR)/tests.patch.diff; echo "$@: $(ECO_TESTS_PATCH) differs from a fresh generation"; exit 1; }
	@echo "$@: the release 1.0 cases and $(ECO_TESTS_PATCH) match the model"

# The check must fail on a hand-edited patch and on a changed model
eco-tests-patch-fails:
	@mkdir -p $(ECO_TESTS_DIR)/fails/changed_model
	sed -e '0,/^\(+[0-9]* rd 0000\) 74726b02/s//\1 74726b12/' eco/tests.patch > $(ECO_TESTS_DIR)/fails/edited.patch
	@! cmp -s eco/tests.patch $(ECO_TESTS_DIR)/fails/edited.patch || { echo "$@: no ID read to edit in the patch"; exit 1; }
	cp model/*.py $(ECO_TESTS_DIR)/fails/changed_model/
	sed -i -e "s/'1.1': 0x74726B02/'1.1': 0x74726B12/" $(ECO_TESTS_DIR)/fails/changed_model/trk_model.py
	@! cmp -s model/trk_model.py $(ECO_TESTS_DIR)/fails/changed_model/trk_model.py \
	    || { echo "$@: no ID value to change in the model"; exit 1; }
	@for case in "patch:ECO_TESTS_PATCH=$(ECO_TESTS_DIR)/fails/edited.patch" \
	    "model:ECO_TESTS_MODEL=$(ECO_TESTS_DIR)/fails/changed_model"; do \
	    name=$${case%%:*}; setting=$${case#*:}; \
	    $(MAKE) --no-print-directory eco-tests-patch-check ECO_TESTS_DIR=$(ECO_TESTS_DIR)/fails/$$name $$setting \
	        > $(ECO_TESTS_DIR)/fails/$$name.log 2>&1; status=$$?; \
	    grep "eco-tests-patch-check: " $(ECO_TESTS_DIR)/fails/$$name.log | tail -1; \
	    test $$status -ne 0 || { echo "$@: the check passed the changed $$name"; exit 1; }; \
	    grep -q "differs from a fresh generation" $(ECO_TESTS_DIR)/fails/$$name.log \
	        || { echo "$@: the check failed on the changed $$name for another reason"; exit 1; }; \
	done
	@echo "$@: the check failed on the edited patch and on the changed model, as it must"

# Release 1.1 sign-off
# The ECO's layout starts from release 1.0's routed database, so 1.0 is built
# first. Its views and own checks mirror those of 1.0.
ECO_CONFIG := signoff/gaggenau_trk_eco1.toml
ECO_CHECKS := build/eco/checks
ECO_FINAL := build/eco/layout
ECO_PARASITICS := build/eco/signoff/parasitics
ECO_SPEF = ss=$(ECO_PARASITICS)/ss_100C_1v60.spef ff=$(ECO_PARASITICS)/ff_n40C_1v95.spef
eco_checks_vars = CHECKS_LAYOUT=$(ECO_FINAL) CHECKS_DIR=$(ECO_CHECKS)

.PHONY: eco-signoff eco-signoff-checks eco-check-floorplan eco-check-pin-order eco-ci-signoff

# CI: the patched sources and cases, then release 1.1's lock, design, bench
# and mutants
eco-ci-signoff:
	$(MAKE) --no-print-directory eco-source eco-tests-patch-check
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/eco/ci-signoff

eco-signoff:
	rm -rf build/eco
	$(MAKE) --no-print-directory eco-source eco-synth eco-layout
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(JOBS) --out build/eco/signoff || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO_FINAL) HANDOFF_DIR=build/eco/handoff \
	    HANDOFF_PARASITICS=$(ECO_PARASITICS) || status=1; \
	$(MAKE) --no-print-directory eco-signoff-checks || status=1; \
	test $$status -eq 0 || echo "eco-signoff: sign-off or an own check of release 1.1 failed"; \
	exit $$status

eco-signoff-checks:
	@passed=0; failed=0; \
	for step in "check-scan $(eco_checks_vars) SCAN_STAGE=6_final SCAN_STITCHING_LOG=$(ECO_FINAL)/logs/sky130hd/gaggenau_trk/base/5_eco.log" \
	    "check-reset-x $(eco_checks_vars) CHECKS_DESIGN=eco/design.json RESET_NETLIST=$(ECO_CHECKS)/layout/6_final.v RESET_PLUSARGS=+block_id=74726b02" \
	    "check-clocks $(eco_checks_vars) CLOCKS_STAGE=6_final CLOCKS_SPEF='$(ECO_SPEF)'" \
	    "eco-check-floorplan" "eco-check-pin-order" \
	    "check-power-sources POWER_DEF=$(ECO_FINAL)/6_final.def" \
	    "metal-density DENSITY_GDS=$(ECO_FINAL)/6_final.gds DENSITY_OUT=$(ECO_CHECKS)/metal_density.txt"; do \
	    echo "== release 1.1: $$step"; \
	    if eval $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "== $$step failed"; \
	    fi; \
	done; \
	echo "release 1.1 own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

eco-check-floorplan: $(ECO_FINAL)/6_final.def
	$(layout_check) --def $< --stage final

# The ECO keeps every pin, so the order is release 1.0's
eco-check-pin-order: $(ECO_FINAL)/6_final.def
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/pin_order.py --def $< --out $(ECO_CHECKS)/pin_order.csv
	@cmp -s $(ECO_CHECKS)/pin_order.csv doc/pin_order.csv || { echo "eco-check-pin-order: the ECO's pin order differs from doc/pin_order.csv"; exit 1; }
	@echo "eco-check-pin-order: the pin order is release 1.0's"

# Release 1.2 sign-off
# The spare-cell stage starts from release 1.1's routed database, so 1.0 and
# 1.1 are built first. Its views and own checks mirror those of 1.1, with
# the spare-cell list among the views and the spares in the floorplan check.
ECO12_CONFIG := signoff/gaggenau_trk_eco2.toml
ECO12_DESIGN := eco/design_1_2.json
ECO12_CHECKS := $(ECO12_DIR)/checks
ECO12_FINAL := $(ECO12_DIR)/layout
ECO12_PARASITICS := $(ECO12_DIR)/signoff/parasitics
ECO12_SPEF = ss=$(ECO12_PARASITICS)/ss_100C_1v60.spef ff=$(ECO12_PARASITICS)/ff_n40C_1v95.spef
ECO12_TESTS_CHECK ?= eco12-tests-patch-check
eco12_checks_vars = CHECKS_LAYOUT=$(ECO12_FINAL) CHECKS_DIR=$(ECO12_CHECKS)

.PHONY: eco12-signoff eco12-signoff-checks eco12-check-floorplan eco12-check-floorplan-fails eco12-check-pin-order \
	eco12-ci-signoff eco12-spare-list eco12-check-clocks-fails

# CI: the release 1.2 sources and test patch, then its lock, design, bench
# and mutants
eco12-ci-signoff:
	$(MAKE) --no-print-directory eco12-source $(ECO12_TESTS_CHECK)
	signoff run $(ECO12_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(ECO12_DIR)/ci-signoff

eco12-signoff:
	rm -rf $(ECO12_DIR)
	$(MAKE) --no-print-directory eco12-source eco12-layout
	@status=0; \
	signoff run $(ECO12_CONFIG) -j $(JOBS) --out $(ECO12_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO12_FINAL) HANDOFF_DIR=$(ECO12_DIR)/handoff \
	    HANDOFF_PARASITICS=$(ECO12_PARASITICS) || status=1; \
	$(MAKE) --no-print-directory eco12-spare-list || status=1; \
	$(MAKE) --no-print-directory eco12-signoff-checks || status=1; \
	test $$status -eq 0 || echo "eco12-signoff: sign-off or an own check of release 1.2 failed"; \
	exit $$status

# The spare cells that a chip-level metal ECO can use
eco12-spare-list: $(ECO12_FINAL)/6_final.def scripts/spare_list.py eco/spares.csv
	@mkdir -p $(ECO12_DIR)/handoff
	python3 scripts/spare_list.py --def $< --clusters eco/spares.csv --out $(ECO12_DIR)/handoff/gaggenau_trk_spares.csv

eco12-signoff-checks:
	@passed=0; failed=0; \
	for step in "check-scan $(eco12_checks_vars) SCAN_STAGE=6_final SCAN_STITCHING_LOG=$(ECO12_FINAL)/logs/sky130hd/gaggenau_trk/base/5_eco.log" \
	    "check-reset-x $(eco12_checks_vars) CHECKS_DESIGN=$(ECO12_DESIGN) RESET_NETLIST=$(ECO12_CHECKS)/layout/6_final.v RESET_PLUSARGS=+block_id=74726b02" \
	    "check-clocks $(eco12_checks_vars) CLOCKS_STAGE=6_final CLOCKS_SPEF='$(ECO12_SPEF)'" \
	    "eco12-check-floorplan" "eco12-check-pin-order" \
	    "check-power-sources POWER_DEF=$(ECO12_FINAL)/6_final.def" \
	    "metal-density DENSITY_GDS=$(ECO12_FINAL)/6_final.gds DENSITY_OUT=$(ECO12_CHECKS)/metal_density.txt"; do \
	    echo "== release 1.2: $$step"; \
	    if eval $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "== $$step failed"; \
	    fi; \
	done; \
	echo "release 1.2 own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

eco12-check-floorplan: $(ECO12_FINAL)/6_final.def eco/spares.csv
	$(layout_check) --def $< --stage final --spares eco/spares.csv

# The spare items must fail on a spare moved into a macro's halo, on a spare
# input moved off its tie net, and on a layout without spares
eco12-check-floorplan-fails: $(ECO12_FINAL)/6_final.def eco/spares.csv
	@mkdir -p $(ECO12_CHECKS)/fails
	python3 scripts/spare_list.py --def $< --clusters eco/spares.csv --move-into-halo $(ECO12_CHECKS)/fails/halo.def
	! $(layout_check) --def $(ECO12_CHECKS)/fails/halo.def --stage final --spares eco/spares.csv \
	    > $(ECO12_CHECKS)/fails/halo.log 2>&1
	@grep -q "clear of the keep-out, macro halos and placement blockages: FAIL" $(ECO12_CHECKS)/fails/halo.log \
	    || { echo "$@: the halo case failed for another reason"; exit 1; }
	python3 scripts/spare_list.py --def $< --clusters eco/spares.csv --untie $(ECO12_CHECKS)/fails/untied.def
	! $(layout_check) --def $(ECO12_CHECKS)/fails/untied.def --stage final --spares eco/spares.csv \
	    > $(ECO12_CHECKS)/fails/untied.log 2>&1
	@grep -q "tie net, outputs open: FAIL" $(ECO12_CHECKS)/fails/untied.log \
	    || { echo "$@: the untied case failed for another reason"; exit 1; }
	! $(layout_check) --def $(ECO_FINAL)/6_final.def --stage final --spares eco/spares.csv \
	    > $(ECO12_CHECKS)/fails/none.log 2>&1
	@grep -q "spare cells present: FAIL" $(ECO12_CHECKS)/fails/none.log \
	    || { echo "$@: the case without spares failed for another reason"; exit 1; }
	@echo "$@: the check failed on all three bad layouts, as it must"

# The stage keeps every pin, so the order is release 1.0's
eco12-check-pin-order: $(ECO12_FINAL)/6_final.def
	@mkdir -p $(ECO12_CHECKS)
	python3 scripts/pin_order.py --def $< --out $(ECO12_CHECKS)/pin_order.csv
	@cmp -s $(ECO12_CHECKS)/pin_order.csv doc/pin_order.csv || { echo "$@: the pin order differs from doc/pin_order.csv"; exit 1; }
	@echo "$@: the pin order is release 1.0's"

# Release 1.3 sign-off
# The metal-only stage starts from release 1.2's routed database, so 1.0,
# 1.1 and 1.2 are built first. Its views and own checks mirror those of
# 1.2, with the used spares on the tree, in the chains and in the floorplan
# check, and left out of the spare-cell list.
ECO13_CONFIG := signoff/gaggenau_trk_eco3.toml
ECO13_DESIGN := eco/design_1_3.json
ECO13_CHECKS := $(ECO13_DIR)/checks
ECO13_FINAL := $(ECO13_DIR)/layout
ECO13_USED := $(ECO13_FINAL)/used_spares.txt
ECO13_PARASITICS := $(ECO13_DIR)/signoff/parasitics
ECO13_SPEF = ss=$(ECO13_PARASITICS)/ss_100C_1v60.spef ff=$(ECO13_PARASITICS)/ff_n40C_1v95.spef
ECO13_TESTS_CHECK ?= eco13-tests-patch-check
eco13_checks_vars = CHECKS_LAYOUT=$(ECO13_FINAL) CHECKS_DIR=$(ECO13_CHECKS)

.PHONY: eco13-signoff eco13-signoff-checks eco13-check-floorplan eco13-check-floorplan-fails eco13-check-pin-order \
	eco13-ci-signoff eco13-spare-list eco13-check-reset-x-fails eco13-check-clocks-endpoints-fails

# CI: the release 1.3 sources and test patch, the reset check's failing
# case, then its lock, design, bench and mutants
eco13-ci-signoff:
	$(MAKE) --no-print-directory eco13-source $(ECO13_TESTS_CHECK) eco13-check-reset-x-fails
	signoff run $(ECO13_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(ECO13_DIR)/ci-signoff

eco13-signoff:
	rm -rf $(ECO13_DIR)
	$(MAKE) --no-print-directory eco13-source eco13-synth eco13-layout
	@status=0; \
	signoff run $(ECO13_CONFIG) -j $(JOBS) --out $(ECO13_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(ECO13_FINAL) HANDOFF_DIR=$(ECO13_DIR)/handoff \
	    HANDOFF_PARASITICS=$(ECO13_PARASITICS) || status=1; \
	$(MAKE) --no-print-directory eco13-spare-list || status=1; \
	$(MAKE) --no-print-directory eco13-signoff-checks || status=1; \
	test $$status -eq 0 || echo "eco13-signoff: sign-off or an own check of release 1.3 failed"; \
	exit $$status

# The spare cells left for a later metal change: the used ones are left out
eco13-spare-list: $(ECO13_FINAL)/6_final.def $(ECO13_USED) scripts/spare_list.py eco/spares.csv
	@mkdir -p $(ECO13_DIR)/handoff
	python3 scripts/spare_list.py --def $< --clusters eco/spares.csv --used $(ECO13_USED) \
	    --out $(ECO13_DIR)/handoff/gaggenau_trk_spares.csv

eco13-signoff-checks:
	@passed=0; failed=0; \
	for step in "check-scan $(eco13_checks_vars) SCAN_STAGE=6_final SCAN_STITCHING_LOG=$(ECO13_FINAL)/logs/sky130hd/gaggenau_trk/base/5_eco.log" \
	    "check-reset-x $(eco13_checks_vars) CHECKS_DESIGN=$(ECO13_DESIGN) RESET_NETLIST=$(ECO13_CHECKS)/layout/6_final.v RESET_PLUSARGS=+block_id=74726b03" \
	    "check-clocks $(eco13_checks_vars) CLOCKS_STAGE=6_final CLOCKS_SPEF='$(ECO13_SPEF)' CLOCKS_ENDPOINTS_FILE=eco/tdc_loss_endpoints.txt" \
	    "eco13-check-floorplan" "eco13-check-pin-order" \
	    "check-power-sources POWER_DEF=$(ECO13_FINAL)/6_final.def" \
	    "metal-density DENSITY_GDS=$(ECO13_FINAL)/6_final.gds DENSITY_OUT=$(ECO13_CHECKS)/metal_density.txt"; do \
	    echo "== release 1.3: $$step"; \
	    if eval $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "== $$step failed"; \
	    fi; \
	done; \
	echo "release 1.3 own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

eco13-check-floorplan: $(ECO13_FINAL)/6_final.def $(ECO13_USED) eco/spares.csv
	$(layout_check) --def $< --stage final --spares eco/spares.csv --used-spares $(ECO13_USED)

# The used-spare items must fail when the list leaves the used spares out
# (they are then neither tied nor off the chains) and when it names a spare
# that is still tied
eco13-check-floorplan-fails: $(ECO13_FINAL)/6_final.def $(ECO13_USED) eco/spares.csv
	@mkdir -p $(ECO13_CHECKS)/fails
	! $(layout_check) --def $< --stage final --spares eco/spares.csv > $(ECO13_CHECKS)/fails/no_list.log 2>&1
	@grep -q "spare inputs on their cluster's tie net, outputs open: FAIL" $(ECO13_CHECKS)/fails/no_list.log \
	    && grep -q "no unused spare register on a chain: FAIL" $(ECO13_CHECKS)/fails/no_list.log \
	    || { echo "$@: the case without the list failed for another reason"; exit 1; }
	{ cat $(ECO13_USED); echo spare_regs_file_nand2_1_0; } > $(ECO13_CHECKS)/fails/extra_used.txt
	! $(layout_check) --def $< --stage final --spares eco/spares.csv --used-spares $(ECO13_CHECKS)/fails/extra_used.txt \
	    > $(ECO13_CHECKS)/fails/extra_used.log 2>&1
	@grep -q "used spares wired: no input on a tie net, an output on a net: FAIL" $(ECO13_CHECKS)/fails/extra_used.log \
	    || { echo "$@: the case with a tied spare on the list failed for another reason"; exit 1; }
	@echo "$@: the check failed on both bad lists, as it must"

# The stage keeps every pin, so the order is release 1.0's
eco13-check-pin-order: $(ECO13_FINAL)/6_final.def
	@mkdir -p $(ECO13_CHECKS)
	python3 scripts/pin_order.py --def $< --out $(ECO13_CHECKS)/pin_order.csv
	@cmp -s $(ECO13_CHECKS)/pin_order.csv doc/pin_order.csv || { echo "$@: the pin order differs from doc/pin_order.csv"; exit 1; }
	@echo "$@: the pin order is release 1.0's"

# The clock check's endpoint figures must fail on a name that matches no pin
eco13-check-clocks-endpoints-fails: $(ECO13_FINAL)/6_final.def
	@mkdir -p $(ECO13_CHECKS)/fails
	{ cat eco/tdc_loss_endpoints.txt; echo 'spare_input_sdfrtp_1_0/NOPIN'; } > $(ECO13_CHECKS)/fails/endpoints.txt
	@$(MAKE) --no-print-directory check-clocks $(eco13_checks_vars) CLOCKS_STAGE=6_final CLOCKS_SPEF='$(ECO13_SPEF)' \
	    CLOCKS_ENDPOINTS_FILE=$(ECO13_CHECKS)/fails/endpoints.txt > $(ECO13_CHECKS)/fails/endpoints.log 2>&1; \
	status=$$?; grep -m 2 "MISS endpoint\|: FAIL" $(ECO13_CHECKS)/fails/endpoints.log; \
	test $$status -ne 0 || { echo "$@: the check passed an endpoint that matches no pin"; exit 1; }; \
	grep -q "MISS endpoint spare_input_sdfrtp_1_0/NOPIN matches 0 pins" $(ECO13_CHECKS)/fails/endpoints.log \
	    || { echo "$@: the check failed for another reason"; exit 1; }
	@echo "$@: the check failed on an endpoint that matches no pin, as it must"

# The reset bench must fail on release 1.3's RTL with the reset of tdc_loss
# taken out, at its STATUS read
eco13_reset_broken := $(ECO13_CHECKS)/reset_x/broken/trk_input.sv

eco13-check-reset-x-fails: $(ECO13_SRC)/applied
	@mkdir -p $(dir $(eco13_reset_broken))
	sed -e "/^ *tdc_loss *<= 1'b0;$$/d" $(ECO13_SRC)/rtl/trk_input.sv > $(eco13_reset_broken)
	@! cmp -s $(ECO13_SRC)/rtl/trk_input.sv $(eco13_reset_broken) || { echo "$@: no tdc_loss reset to remove"; exit 1; }
	@$(MAKE) --no-print-directory eco13-reset-broken > $(ECO13_CHECKS)/reset_x/broken.log 2>&1; \
	status=$$?; grep -E "STATUS|reset_x: (FAIL|PASS)" $(ECO13_CHECKS)/reset_x/broken.log | head -3; \
	test $$status -ne 0 || { echo "$@: the check passed an unknown tdc_loss"; exit 1; }; \
	grep -q "STATUS reads .*unknown bits" $(ECO13_CHECKS)/reset_x/broken.log \
	    || { echo "$@: the check failed for another reason"; exit 1; }
	@echo "$@: the check failed on the RTL without the tdc_loss reset, as it must"

.PHONY: eco13-reset-broken
eco13-reset-broken:
	$(MAKE) --no-print-directory reset-x-rtl-only CHECKS_DIR=$(ECO13_CHECKS) CHECKS_DESIGN=$(ECO13_DESIGN) \
	    RESET_RTL_SWAP="$(ECO13_SRC)/rtl/trk_input.sv=$(eco13_reset_broken)" RESET_PLUSARGS=+block_id=74726b03

# The clock check must count a spare register whose clock pin left its tie
# net as a register without a clock
eco12-check-clocks-fails: $(ECO12_CHECKS)/layout/6_final.def
	@mkdir -p $(ECO12_CHECKS)/fails
	sed -e 's/spare_hist0_lo/hist0_lo/g' $< > $(ECO12_CHECKS)/fails/untied_clock.def
	@! cmp -s $< $(ECO12_CHECKS)/fails/untied_clock.def || { echo "$@: no tie net to rename"; exit 1; }
	@$(clocks_check) --def $(ECO12_CHECKS)/fails/untied_clock.def --corners ss --modes func \
	    --log-dir $(ECO12_CHECKS)/fails/clocks > $(ECO12_CHECKS)/fails/untied_clock.log 2>&1; status=$$?; \
	test $$status -ne 0 || { echo "$@: the check passed a spare register off its tie net"; exit 1; }; \
	grep -q "register clock pins have no clock" $(ECO12_CHECKS)/fails/untied_clock.log \
	    || { echo "$@: the check failed for another reason"; exit 1; }
	@echo "$@: the check failed on a spare register whose clock pin left its tie net, as it must"

# Release 1.3's routed layout timed with the 100 MHz grade's constraints, and
# its setup endpoints at ss in classes, for the grade's plan
G20_PROBE := $(G20_DIR)/probe13
CLASSES_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS:%=$(CURDIR)/%)

.PHONY: grade-probe path-classes
grade-probe:
	@test -s $(ECO13_FINAL)/6_final.def || { echo "$@: release 1.3's layout is not built (make eco13-layout)"; exit 1; }
	signoff run signoff/gaggenau_trk_100mhz_probe.toml -j $(JOBS) --only timing --out $(G20_PROBE)
	$(MAKE) --no-print-directory path-classes CLASSES_RUN=$(G20_PROBE) CLASSES_PERIOD=10.0

# Setup endpoints within 50 ns of failing, at ss in the functional mode, from
# sign-off's database and parasitics of run $(CLASSES_RUN)
path-classes:
	@test -s $(CLASSES_RUN)/layout/final.odb -a -s $(CLASSES_RUN)/parasitics/ss_100C_1v60.spef \
	    || { echo "$@: no database or ss parasitics in $(CLASSES_RUN)"; exit 1; }
	CLK_CORE_PERIOD_NS=$(CLASSES_PERIOD) CLASS_LIBS="$(CLASSES_LIBS)" CLASS_ODB=$(CLASSES_RUN)/layout/final.odb \
	    CLASS_SPEF=$(CLASSES_RUN)/parasitics/ss_100C_1v60.spef CLASS_SDC=$(CURDIR)/constraints/func.sdc CLASS_BOUND=50 \
	    CLASS_OUT=$(CURDIR)/$(CLASSES_RUN)/endpoints_ss_func.tsv \
	    openroad -threads $(JOBS) -exit scripts/path_classes.tcl > $(CLASSES_RUN)/path_classes.log 2>&1 \
	    || { tail -5 $(CLASSES_RUN)/path_classes.log; exit 1; }
	@grep "^path_classes:" $(CLASSES_RUN)/path_classes.log
	python3 scripts/path_classes.py $(CLASSES_RUN)/endpoints_ss_func.tsv | tee $(CLASSES_RUN)/path_classes.txt

# Release 2.0 sign-off
# The grade is laid out afresh from its own synthesis. Its [frozen] start is
# release 1.3's final layout, so releases 1.0 to 1.3 are built first. The
# constraints, own checks and hand-off views take the grade's period from
# CLK_CORE_PERIOD_NS.
G20_CONFIG := signoff/gaggenau_trk_100mhz.toml
G20_DESIGN := eco/design_2_0.json
G20_CHECKS := $(G20_DIR)/checks
G20_PARASITICS := $(G20_DIR)/signoff/parasitics
G20_SPEF = ss=$(G20_PARASITICS)/ss_100C_1v60.spef ff=$(G20_PARASITICS)/ff_n40C_1v95.spef
G20_TESTS_CHECK ?= g20-tests-patch-check
g20_checks_vars = CHECKS_LAYOUT=$(G20_FINAL) CHECKS_DIR=$(G20_CHECKS)
g20_env = CLK_CORE_PERIOD_NS=$(G20_PERIOD)

.PHONY: g20-signoff g20-signoff-checks g20-check-floorplan g20-check-floorplan-fails g20-check-pin-order \
	g20-spare-list g20-handoff g20-ci-signoff g20-ci-flow

g20-signoff:
	rm -rf $(G20_DIR)
	$(MAKE) --no-print-directory g20-source g20-synth g20-layout
	@status=0; \
	signoff run $(G20_CONFIG) -j $(JOBS) --out $(G20_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory g20-handoff || status=1; \
	$(MAKE) --no-print-directory g20-spare-list || status=1; \
	$(MAKE) --no-print-directory g20-signoff-checks || status=1; \
	test $$status -eq 0 || echo "g20-signoff: sign-off, the hand-off views or an own check of release 2.0 failed"; \
	exit $$status

# Hand-off views at the grade's clocks; every constraints file holds the
# grade's period
g20-handoff:
	$(g20_env) $(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(G20_FINAL) HANDOFF_DIR=$(G20_DIR)/handoff \
	    HANDOFF_PARASITICS=$(G20_PARASITICS)
	@for file in $(G20_DIR)/handoff/gaggenau_trk_*.sdc; do \
	    grep -qx "set CLK_CORE_PERIOD_NS $(G20_PERIOD)" $$file || { echo "$@: $$file does not set the grade's period"; exit 1; }; \
	done
	@echo "$@: every constraints file sets clk_core to $(G20_PERIOD) ns"

g20-spare-list: $(G20_FINAL)/6_final.def scripts/spare_list.py $(G20_SPARES)
	@mkdir -p $(G20_DIR)/handoff
	python3 scripts/spare_list.py --def $< --clusters $(G20_SPARES) --out $(G20_DIR)/handoff/gaggenau_trk_spares.csv

g20-signoff-checks:
	@passed=0; failed=0; \
	for step in "check-scan $(g20_checks_vars) SCAN_STAGE=6_final SCAN_STITCHING_LOG=$(G20_FINAL)/logs/sky130hd/gaggenau_trk/base/5_eco.log" \
	    "check-reset-x $(g20_checks_vars) CHECKS_DESIGN=$(G20_DESIGN) RESET_NETLIST=$(G20_CHECKS)/layout/6_final.v RESET_PLUSARGS=+block_id=74726b03" \
	    "check-clocks $(g20_checks_vars) CLOCKS_STAGE=6_final CLOCKS_SPEF='$(G20_SPEF)'" \
	    "g20-check-floorplan" "g20-check-pin-order" \
	    "check-power-sources POWER_DEF=$(G20_FINAL)/6_final.def" \
	    "metal-density DENSITY_GDS=$(G20_FINAL)/6_final.gds DENSITY_OUT=$(G20_CHECKS)/metal_density.txt"; do \
	    echo "== release 2.0: $$step"; \
	    if eval $(g20_env) $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "== $$step failed"; \
	    fi; \
	done; \
	echo "release 2.0 own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

g20-check-floorplan: $(G20_FINAL)/6_final.def $(G20_SPARES)
	$(layout_check) --def $< --stage final --spares $(G20_SPARES)

# The spare items must fail on a spare moved into a macro's halo and on a
# spare input moved off its tie net
g20-check-floorplan-fails: $(G20_FINAL)/6_final.def $(G20_SPARES)
	@mkdir -p $(G20_CHECKS)/fails
	python3 scripts/spare_list.py --def $< --clusters $(G20_SPARES) --move-into-halo $(G20_CHECKS)/fails/halo.def
	! $(layout_check) --def $(G20_CHECKS)/fails/halo.def --stage final --spares $(G20_SPARES) > $(G20_CHECKS)/fails/halo.log 2>&1
	@grep -q "clear of the keep-out, macro halos and placement blockages: FAIL" $(G20_CHECKS)/fails/halo.log \
	    || { echo "$@: the halo case failed for another reason"; exit 1; }
	python3 scripts/spare_list.py --def $< --clusters $(G20_SPARES) --untie $(G20_CHECKS)/fails/untied.def
	! $(layout_check) --def $(G20_CHECKS)/fails/untied.def --stage final --spares $(G20_SPARES) > $(G20_CHECKS)/fails/untied.log 2>&1
	@grep -q "tie net, outputs open: FAIL" $(G20_CHECKS)/fails/untied.log \
	    || { echo "$@: the untied case failed for another reason"; exit 1; }
	@echo "$@: the check failed on both bad layouts, as it must"

# Drop-in: the pins keep release 1.3's order
g20-check-pin-order: $(G20_FINAL)/6_final.def
	@mkdir -p $(G20_CHECKS)
	python3 scripts/pin_order.py --def $< --out $(G20_CHECKS)/pin_order.csv
	@cmp -s $(G20_CHECKS)/pin_order.csv doc/pin_order.csv || { echo "$@: the pin order differs from doc/pin_order.csv"; exit 1; }
	@echo "$@: the pin order is release 1.3's"

# CI: the grade's sources and test patch, then its lock, design, bench and
# mutants
g20-ci-signoff:
	$(MAKE) --no-print-directory g20-source $(G20_TESTS_CHECK)
	signoff run $(G20_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(G20_DIR)/ci-signoff

# CI: the grade's synthesis to global placement, the placed gates, the
# floorplan check and the early sign-off
g20-ci-flow:
	$(MAKE) --no-print-directory g20-source g20-synth
	@status=0; \
	$(g20_layout) $(abspath $(G20_LAYOUT))/3_3_place_gp.def $(abspath $(G20_LAYOUT))/3_3_place_gp.checked || status=1; \
	$(layout_check) --def $(G20_LAYOUT)/3_3_place_gp.def || status=1; \
	signoff run $(G20_CONFIG) --early $(G20_LAYOUT)/3_3_place_gp.def --out $(G20_DIR)/early || status=1; \
	test $$status -eq 0 || echo "g20-ci-flow: failed"; \
	exit $$status

# Final DEFs of releases 1.0 to 3.0
# runs/release_defs.txt holds the SHA-256 of each released final DEF from a
# clean build (make release-def-hashes writes it). A build of a later commit
# must give the same DEFs, since later releases' settings leave the released
# layouts as they were.
RELEASE_DEFS := build/layout/6_final.def build/eco/layout/6_final.def build/eco12/layout/6_final.def \
	build/eco13/layout/6_final.def build/g20/final/6_final.def build/g21/final/6_final.def build/h4/final/6_final.def
RELEASE_DEF_HASHES ?= runs/release_defs.txt
RELEASE_DEF_SOURCE ?= $(shell git rev-parse --short HEAD)

.PHONY: release-def-hashes check-release-defs check-release-defs-fails

release-def-hashes: $(RELEASE_DEFS)
	@{ echo "# SHA-256 of the final DEFs of releases 1.0 to 3.0, from a clean build of commit $(RELEASE_DEF_SOURCE)"; \
	   echo "# generated by make release-def-hashes; do not edit by hand"; \
	   sha256sum $(RELEASE_DEFS); } > $(RELEASE_DEF_HASHES)
	@cat $(RELEASE_DEF_HASHES)

check-release-defs:
	@python3 -c 'import hashlib, sys; \
	    rows = [line.split() for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")]; \
	    ok = bool(rows); \
	    print("check-release-defs: no hashes in %s" % sys.argv[1]) if not rows else None; \
	    results = [(name, digest, hashlib.sha256(open(name, "rb").read()).hexdigest() if __import__("os").path.exists(name) else "missing") for digest, name in rows]; \
	    [print("  %s: %s" % (name, "same" if found == digest else "DIFFERS (%s)" % found[:16])) for name, digest, found in results]; \
	    ok = ok and all(found == digest for _, digest, found in results); \
	    print("check-release-defs: %s" % ("the %d final DEFs equal the reference build" % len(results) if ok else "FAIL")); \
	    sys.exit(0 if ok else 1)' $(RELEASE_DEF_HASHES)

# The check must fail on a DEF that differs from the reference by one line
check-release-defs-fails:
	@mkdir -p build/checks/release_defs
	sed -e '0,/^DESIGN gaggenau_trk ;/s//DESIGN gaggenau_trk ;\n# changed/' build/layout/6_final.def > build/checks/release_defs/6_final.def
	sed -e 's|build/layout/6_final.def|build/checks/release_defs/6_final.def|' $(RELEASE_DEF_HASHES) > build/checks/release_defs/hashes.txt
	@! $(MAKE) --no-print-directory check-release-defs RELEASE_DEF_HASHES=build/checks/release_defs/hashes.txt \
	    > build/checks/release_defs/fails.log 2>&1 || { cat build/checks/release_defs/fails.log; echo "$@: the check passed a changed DEF"; exit 1; }
	@grep -q "release_defs/6_final.def: DIFFERS" build/checks/release_defs/fails.log \
	    || { cat build/checks/release_defs/fails.log; echo "$@: the check failed for another reason"; exit 1; }
	@echo "$@: the check failed on the changed DEF, as it must"

# Release 1.3's signal pins, which the 100 MHz grade keeps (drop-in)
.PHONY: pin-shapes
pin-shapes: $(ECO13_FINAL)/6_final.def scripts/pin_shapes.py
	python3 scripts/pin_shapes.py --def $< --source "release 1.3's final layout (the clean build of commit ab24add)" \
	    --out flow/pins_release_1_3.csv

# Release 2.1
# Release 2.0 at lower power. Its RTL patch (eco/rtl_2_1.patch) applies to a
# copy of release 2.0's patched sources under build/g21/src. The testbench
# and its cases stay release 2.0's.
G21_SRC := build/g21/src
G21_PATCHES := eco/rtl_2_1.patch

.PHONY: g21-source
g21-source: $(G21_SRC)/applied

$(G21_SRC)/applied: $(G20_SRC)/applied $(G21_PATCHES)
	@rm -rf $(G21_SRC) && mkdir -p $(G21_SRC)
	cp -r $(G20_SRC)/rtl $(G20_SRC)/tb $(G20_SRC)/tests $(G21_SRC)/
	@for patch in $(G21_PATCHES); do \
	    echo "g21-source: applying $$patch"; \
	    patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(G21_SRC) < $$patch || { rm -rf $(G21_SRC); exit 1; }; \
	done
	@touch $@

# Power analysis, synthesis and layout of release 2.1
include tools/g21.mk

# Release 2.1 sign-off
# Release 2.1 is laid out afresh from its own synthesis. Its [frozen] start is
# release 2.1's final layout, so release 2.1 is built first. The constraints,
# own checks and hand-off views take the grade's period from
# CLK_CORE_PERIOD_NS.
G21_CONFIG := signoff/gaggenau_trk_100mhz_low_power.toml
G21_DESIGN := eco/design_2_1.json
G21_CHECKS := $(G21_DIR)/checks
G21_PARASITICS := $(G21_DIR)/signoff/parasitics
G21_SPEF = ss=$(G21_PARASITICS)/ss_100C_1v60.spef ff=$(G21_PARASITICS)/ff_n40C_1v95.spef
g21_checks_vars = CHECKS_LAYOUT=$(G21_FINAL) CHECKS_DIR=$(G21_CHECKS)
g21_env = CLK_CORE_PERIOD_NS=$(G21_PERIOD)

.PHONY: g21-signoff g21-signoff-checks g21-check-floorplan g21-check-floorplan-fails g21-check-pin-order \
	g21-spare-list g21-handoff g21-ci-signoff g21-ci-flow

g21-signoff:
	rm -rf $(G21_SRC) $(G21_SYNTH_DIR) $(G21_LAYOUT) $(G21_FINAL) $(G21_DIR)/signoff $(G21_CHECKS) $(G21_DIR)/handoff
	$(MAKE) --no-print-directory g21-source g21-synth g21-layout
	@status=0; \
	signoff run $(G21_CONFIG) -j $(JOBS) --out $(G21_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory g21-handoff || status=1; \
	$(MAKE) --no-print-directory g21-spare-list || status=1; \
	$(MAKE) --no-print-directory g21-power-after || status=1; \
	$(MAKE) --no-print-directory g21-signoff-checks || status=1; \
	test $$status -eq 0 || echo "g21-signoff: sign-off, the hand-off views or an own check of release 2.1 failed"; \
	exit $$status

# Hand-off views at the grade's clocks; every constraints file holds the
# grade's period
g21-handoff:
	$(g21_env) $(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(G21_FINAL) HANDOFF_DIR=$(G21_DIR)/handoff \
	    HANDOFF_PARASITICS=$(G21_PARASITICS)
	@for file in $(G21_DIR)/handoff/gaggenau_trk_*.sdc; do \
	    grep -qx "set CLK_CORE_PERIOD_NS $(G21_PERIOD)" $$file || { echo "$@: $$file does not set the grade's period"; exit 1; }; \
	done
	@echo "$@: every constraints file sets clk_core to $(G21_PERIOD) ns"

g21-spare-list: $(G21_FINAL)/6_final.def scripts/spare_list.py $(G21_SPARES)
	@mkdir -p $(G21_DIR)/handoff
	python3 scripts/spare_list.py --def $< --clusters $(G21_SPARES) --out $(G21_DIR)/handoff/gaggenau_trk_spares.csv

g21-signoff-checks:
	@passed=0; failed=0; \
	for step in "check-scan $(g21_checks_vars) SCAN_STAGE=6_final SCAN_STITCHING_LOG=$(G21_FINAL)/logs/sky130hd/gaggenau_trk/base/5_eco.log" \
	    "check-reset-x $(g21_checks_vars) CHECKS_DESIGN=$(G21_DESIGN) RESET_NETLIST=$(G21_CHECKS)/layout/6_final.v RESET_PLUSARGS=+block_id=74726b03 RESET_GATES_FROM=$(G21_CHECKS)/layout/6_final.v" \
	    "check-clocks $(g21_checks_vars) CLOCKS_STAGE=6_final CLOCKS_SPEF='$(G21_SPEF)'" \
	    "g21-check-floorplan" "g21-check-pin-order" \
	    "check-power-sources POWER_DEF=$(G21_FINAL)/6_final.def" \
	    "metal-density DENSITY_GDS=$(G21_FINAL)/6_final.gds DENSITY_OUT=$(G21_CHECKS)/metal_density.txt" \
	    "g21-check-sram-clocks" "g21-sram-poison"; do \
	    echo "== release 2.1: $$step"; \
	    if eval $(g21_env) $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "== $$step failed"; \
	    fi; \
	done; \
	echo "release 2.1 own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

g21-check-floorplan: $(G21_FINAL)/6_final.def $(G21_SPARES)
	$(layout_check) --def $< --stage final --spares $(G21_SPARES)

# The spare items must fail on a spare moved into a macro's halo and on a
# spare input moved off its tie net
g21-check-floorplan-fails: $(G21_FINAL)/6_final.def $(G21_SPARES)
	@mkdir -p $(G21_CHECKS)/fails
	python3 scripts/spare_list.py --def $< --clusters $(G21_SPARES) --move-into-halo $(G21_CHECKS)/fails/halo.def
	! $(layout_check) --def $(G21_CHECKS)/fails/halo.def --stage final --spares $(G21_SPARES) > $(G21_CHECKS)/fails/halo.log 2>&1
	@grep -q "clear of the keep-out, macro halos and placement blockages: FAIL" $(G21_CHECKS)/fails/halo.log \
	    || { echo "$@: the halo case failed for another reason"; exit 1; }
	python3 scripts/spare_list.py --def $< --clusters $(G21_SPARES) --untie $(G21_CHECKS)/fails/untied.def
	! $(layout_check) --def $(G21_CHECKS)/fails/untied.def --stage final --spares $(G21_SPARES) > $(G21_CHECKS)/fails/untied.log 2>&1
	@grep -q "tie net, outputs open: FAIL" $(G21_CHECKS)/fails/untied.log \
	    || { echo "$@: the untied case failed for another reason"; exit 1; }
	@echo "$@: the check failed on both bad layouts, as it must"

# Drop-in: the pins keep release 2.0's order, which is release 1.3's
g21-check-pin-order: $(G21_FINAL)/6_final.def
	@mkdir -p $(G21_CHECKS)
	python3 scripts/pin_order.py --def $< --out $(G21_CHECKS)/pin_order.csv
	@cmp -s $(G21_CHECKS)/pin_order.csv doc/pin_order.csv || { echo "$@: the pin order differs from doc/pin_order.csv"; exit 1; }
	@echo "$@: the pin order is release 1.3's"

# CI: release 2.1's sources and the bench 2.1 test patch, then its lock,
# design, bench and mutants
g21-ci-signoff:
	$(MAKE) --no-print-directory g21-source g21-tests-patch-check
	signoff run $(G21_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(G21_DIR)/ci-signoff

# CI: release 2.1's synthesis to global placement, the placed gates, the
# floorplan check and the early sign-off
g21-ci-flow:
	$(MAKE) --no-print-directory g21-source g21-synth
	@status=0; \
	$(g21_layout) $(abspath $(G21_LAYOUT))/3_3_place_gp.def $(abspath $(G21_LAYOUT))/3_3_place_gp.checked || status=1; \
	$(layout_check) --def $(G21_LAYOUT)/3_3_place_gp.def || status=1; \
	signoff run $(G21_CONFIG) --early $(G21_LAYOUT)/3_3_place_gp.def --out $(G21_DIR)/early || status=1; \
	test $$status -eq 0 || echo "g21-ci-flow: failed"; \
	exit $$status

# The gate enables must be watched: with the histogram clear's state left
# without its reset, the port gates of the histogram SRAMs must be seen with
# an unknown enable
G21_RESET_BROKEN := $(G21_CHECKS)/reset_fails/trk_hist_engine.sv

.PHONY: g21-check-reset-x-fails
g21-check-reset-x-fails: $(G21_SRC)/applied $(G21_NETLIST)
	@mkdir -p $(dir $(G21_RESET_BROKEN))
	sed -e "/^ *clear_active *<= 1'b0;$$/d" $(G21_SRC)/rtl/trk_hist_engine.sv > $(G21_RESET_BROKEN)
	@! cmp -s $(G21_SRC)/rtl/trk_hist_engine.sv $(G21_RESET_BROKEN) || { echo "$@: no clear_active reset to remove"; exit 1; }
	@$(MAKE) --no-print-directory reset-x-rtl-only CHECKS_DIR=$(G21_CHECKS)/reset_fails CHECKS_DESIGN=$(G21_DESIGN) \
	    RESET_RTL_SWAP=$(G21_SRC)/rtl/trk_hist_engine.sv=$(G21_RESET_BROKEN) RESET_GATES_FROM=$(G21_NETLIST) \
	    RESET_PLUSARGS=+block_id=74726b03 > $(G21_CHECKS)/reset_fails.log 2>&1; status=$$?; \
	grep -m 2 "clock gate" $(G21_CHECKS)/reset_fails.log; \
	test $$status -ne 0 || { echo "$@: the check passed an unknown gate enable"; exit 1; }; \
	grep -q "clock gate g_hyp\[0\].u_hist.u_ram.u_gate_port0.u_cell has enable x" $(G21_CHECKS)/reset_fails.log \
	    || { echo "$@: the check failed, but not on the histogram SRAM's gate"; exit 1; }
	@echo "$@: the check failed on the unknown gate enable, as it must"

# SRAM clocks
# Each macro clock pin must toggle, in sign-off's activity of release 2.1,
# twice for each clk_core edge at which the workload accesses the macro. The
# check must fail on release 2.0's activity, whose macro clocks never stop.
G21_SRAM_ACCESS := $(G21_DIR)/power_2_1/sram_access.tsv
g21_sram_clocks = python3 scripts/check_sram_clocks.py --access $(G21_SRAM_ACCESS) --period-ns $(G21_PERIOD)

.PHONY: g21-check-sram-clocks g21-check-sram-clocks-fails
g21-check-sram-clocks:
	@test -s $(G21_SRAM_ACCESS) || { echo "$@: no access shares; run make g21-power-after"; exit 1; }
	$(g21_sram_clocks) --activity $(G21_DIR)/signoff/activity/activity.tcl

g21-check-sram-clocks-fails:
	@test -s $(G21_SRAM_ACCESS) || { echo "$@: no access shares; run make g21-power-after"; exit 1; }
	@! $(g21_sram_clocks) --activity $(G20_DIR)/signoff/activity/activity.tcl > $(G21_DIR)/sram_clocks_fails.log 2>&1 \
	    || { cat $(G21_DIR)/sram_clocks_fails.log; echo "$@: the check passed release 2.0's free-running macro clocks"; exit 1; }
	@grep -q "^check_sram_clocks: FAIL, 12 misses" $(G21_DIR)/sram_clocks_fails.log \
	    || { cat $(G21_DIR)/sram_clocks_fails.log; echo "$@: the check failed for another reason"; exit 1; }
	@echo "$@: the check failed on release 2.0's activity at all 12 macro clock pins, as it must"

# Register load shares of release 2.0, for the power record
.PHONY: g21-power-registers
g21-power-registers:
	@test -s $(G21_DIR)/power_2_0/registers.tsv || { echo "$@: no load shares; run make g21-power-before"; exit 1; }
	@{ echo "# generated by make g21-power-registers from make g21-power-before (the workload's dump of release 2.0's RTL, and its sign-off activity for the clocks); do not edit by hand"; \
	   tr '\t' ',' < $(G21_DIR)/power_2_0/registers.tsv; } > runs/power_registers_2_0.csv
	@echo "$@: $$(($$(wc -l < runs/power_registers_2_0.csv) - 2)) registers written to runs/power_registers_2_0.csv"

# Release 3.0 sources
# Release 3.0 is the four-hypothesis derivative of release 2.1 at 90 MHz, in
# an outline of its own. Its patches (eco/*_3_0.patch, in name order: the
# RTL, then the cases) apply to a copy of release 2.1's patched sources under
# build/h4/src.
H4_DIR := build/h4
H4_SRC := $(H4_DIR)/src
H4_PATCHES := $(sort $(wildcard eco/*_3_0.patch))

.PHONY: h4-source
h4-source: $(H4_SRC)/applied

$(H4_SRC)/applied: $(G21_SRC)/applied $(H4_PATCHES)
	@rm -rf $(H4_SRC) && mkdir -p $(H4_SRC)
	cp -r $(G21_SRC)/rtl $(G21_SRC)/tb $(G21_SRC)/tests $(H4_SRC)/
	@for patch in $(H4_PATCHES); do \
	    echo "h4-source: applying $$patch"; \
	    patch -p1 -s --batch --forward --no-backup-if-mismatch -d $(H4_SRC) < $$patch || { rm -rf $(H4_SRC); exit 1; }; \
	done
	@touch $@

# Synthesis, equivalence and layout of release 3.0
include tools/h4.mk

# Release 3.0 feed points
# The derivative's met5 straps follow its own outline, so its feed points are
# generated into a file of their own, which only its configuration includes.
H4_CONFIG := signoff/gaggenau_trk_h4.toml
H4_POWER_DIE := 2450 2180
H4_POWER_CONFIG := signoff/gaggenau_trk_h4_sources.toml
h4_power_sources = python3 scripts/power_sources.py --tech-lef $(POWER_TECH_LEF) --die $(H4_POWER_DIE) \
	--config $(H4_POWER_CONFIG) --command "make h4-power-sources"

.PHONY: h4-power-sources h4-check-power-sources
h4-power-sources:
	$(h4_power_sources)
	signoff validate $(H4_CONFIG)

h4-check-power-sources:
	$(h4_power_sources) --check --def $(H4_FINAL)/6_final.def

# Release 3.0 sign-off
# The derivative is laid out afresh from its own synthesis in its own
# outline. The constraints, own checks and hand-off views are at the
# constraints' own 90 MHz.
H4_CHECKS := $(H4_DIR)/checks
H4_PARASITICS := $(H4_DIR)/signoff/parasitics
H4_SPEF = ss=$(H4_PARASITICS)/ss_100C_1v60.spef ff=$(H4_PARASITICS)/ff_n40C_1v95.spef
H4_PIN_ORDER := doc/pin_order_h4.csv
h4_checks_vars = CHECKS_LAYOUT=$(H4_FINAL) CHECKS_DIR=$(H4_CHECKS)

.PHONY: h4-signoff h4-signoff-checks h4-check-floorplan h4-check-floorplan-fails h4-check-pin-order h4-pin-order \
	h4-spare-list h4-handoff h4-ci-signoff h4-ci-flow

h4-signoff:
	rm -rf $(H4_SRC) $(H4_SYNTH_DIR) $(H4_EQUIV_DIR) $(H4_LAYOUT) $(H4_FINAL) $(H4_DIR)/signoff $(H4_CHECKS) $(H4_DIR)/handoff
	$(MAKE) --no-print-directory h4-source h4-synth h4-layout
	@status=0; \
	signoff run $(H4_CONFIG) -j $(JOBS) --out $(H4_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory h4-handoff || status=1; \
	$(MAKE) --no-print-directory h4-spare-list || status=1; \
	$(MAKE) --no-print-directory h4-power || status=1; \
	$(MAKE) --no-print-directory h4-signoff-checks || status=1; \
	test $$status -eq 0 || echo "h4-signoff: sign-off, the hand-off views or an own check of release 3.0 failed"; \
	exit $$status

h4-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=$(H4_FINAL) HANDOFF_DIR=$(H4_DIR)/handoff \
	    HANDOFF_PARASITICS=$(H4_PARASITICS) HANDOFF_PIN_ORDER=$(H4_PIN_ORDER)

h4-spare-list: $(H4_FINAL)/6_final.def scripts/spare_list.py $(H4_SPARES)
	@mkdir -p $(H4_DIR)/handoff
	python3 scripts/spare_list.py --def $< --clusters $(H4_SPARES) --out $(H4_DIR)/handoff/gaggenau_trk_spares.csv

h4-signoff-checks:
	@passed=0; failed=0; \
	for step in "check-scan $(h4_checks_vars) SCAN_STAGE=6_final SCAN_STITCHING_LOG=$(H4_FINAL)/logs/sky130hd/gaggenau_trk/base/5_eco.log" \
	    "check-reset-x $(h4_checks_vars) CHECKS_DESIGN=$(H4_DESIGN) RESET_NETLIST=$(H4_CHECKS)/layout/6_final.v RESET_PLUSARGS=+block_id=74726b04 RESET_GATES_FROM=$(H4_CHECKS)/layout/6_final.v" \
	    "check-clocks $(h4_checks_vars) CLOCKS_STAGE=6_final CLOCKS_SPEF='$(H4_SPEF)'" \
	    "h4-check-floorplan" "h4-check-pin-order" "h4-check-power-sources" \
	    "metal-density DENSITY_GDS=$(H4_FINAL)/6_final.gds DENSITY_OUT=$(H4_CHECKS)/metal_density.txt" \
	    "h4-check-sram-clocks" "h4-sram-poison" \
	    "check-scan-gates-fails $(h4_checks_vars) SCAN_STAGE=6_final SCAN_STITCHING_LOG=$(H4_FINAL)/logs/sky130hd/gaggenau_trk/base/5_eco.log"; do \
	    echo "== release 3.0: $$step"; \
	    if eval $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "== $$step failed"; \
	    fi; \
	done; \
	echo "release 3.0 own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

h4-check-floorplan: $(H4_FINAL)/6_final.def $(H4_SPARES)
	$(layout_check) --def $< --stage final --spares $(H4_SPARES)

# The pin order of the derivative's final layout, which the chip takes
h4-pin-order: $(H4_FINAL)/6_final.def scripts/pin_order.py
	python3 scripts/pin_order.py --def $< --out $(H4_PIN_ORDER)

h4-check-pin-order: $(H4_FINAL)/6_final.def
	@mkdir -p $(H4_CHECKS)
	python3 scripts/pin_order.py --def $< --out $(H4_CHECKS)/pin_order.csv
	@test -s $(H4_PIN_ORDER) || { echo "$@: $(H4_PIN_ORDER) is missing; run make h4-pin-order"; exit 1; }
	@cmp -s $(H4_CHECKS)/pin_order.csv $(H4_PIN_ORDER) || { echo "$@: the pin order differs from $(H4_PIN_ORDER)"; exit 1; }
	@echo "$@: the pin order is $(H4_PIN_ORDER)'s"

# CI: the derivative's sources and test patch, then its lock, design, bench
# and mutants
h4-ci-signoff:
	$(MAKE) --no-print-directory h4-source h4-tests-patch-check
	signoff run $(H4_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(H4_DIR)/ci-signoff

# CI: the derivative's synthesis and its proof, the flow to global
# placement, the placed gates, the floorplan check and the early sign-off
h4-ci-flow:
	$(MAKE) --no-print-directory h4-source h4-synth h4-equiv
	@status=0; \
	$(h4_layout) $(abspath $(H4_LAYOUT))/3_3_place_gp.def $(abspath $(H4_LAYOUT))/3_3_place_gp.checked || status=1; \
	$(layout_check) --def $(H4_LAYOUT)/3_3_place_gp.def || status=1; \
	signoff run $(H4_CONFIG) --early $(H4_LAYOUT)/3_3_place_gp.def --out $(H4_DIR)/early || status=1; \
	test $$status -eq 0 || echo "h4-ci-flow: failed"; \
	exit $$status

# SRAM clocks
# Each macro clock pin must toggle, in sign-off's activity of release 3.0,
# twice for each clk_core edge at which the workload accesses the macro.
H4_SRAM_ACCESS := $(H4_DIR)/power_3_0/sram_access.tsv

.PHONY: h4-check-sram-clocks
h4-check-sram-clocks:
	@test -s $(H4_SRAM_ACCESS) || { echo "$@: no access shares; run make h4-power"; exit 1; }
	python3 scripts/check_sram_clocks.py --access $(H4_SRAM_ACCESS) --period-ns $(H4_PERIOD) \
	    --activity $(H4_DIR)/signoff/activity/activity.tcl
