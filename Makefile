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

# Lint the RTL against the kit's cell stubs and the SRAM models
rtl-lint:
	verilator --lint-only --timescale 1ns/1ps --top-module gaggenau_trk scripts/lint.vlt \
	    $(RTL_FILES) tb/models/*.v -v $(CELL_STUBS)
	@echo "rtl-lint: clean"

# Run the testbench in Verilator as sign-off does
bench:
	$(SIGNOFF_RUN) --only design,bench --out build/bench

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
signoff:
	rm -rf build/kit build/synth build/equiv build/layout build/checks build/handoff build/signoff
	$(MAKE) --no-print-directory synth equiv flow handoff
	@status=0; \
	$(SIGNOFF_RUN) --out build/signoff || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	test $$status -eq 0 || echo "signoff: sign-off or an own check failed"; \
	exit $$status

# The project's own checks on the final layout, with sign-off's parasitics
SIGNOFF_SPEF = ss=build/signoff/parasitics/ss_100C_1v60.spef ff=build/signoff/parasitics/ff_n40C_1v95.spef

signoff-checks:
	@passed=0; failed=0; \
	for step in "check-scan SCAN_STAGE=6_final" "check-reset-x" \
	    "check-clocks CLOCKS_STAGE=6_final CLOCKS_SPEF='$(SIGNOFF_SPEF)'" \
	    "check-floorplan-final" "check-pin-order"; do \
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
	$(MAKE) --no-print-directory check-reset-x check-reset-x-fails
	$(MAKE) --no-print-directory check-scan check-scan-fails SCAN_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan-fails

CI_STEPS := rtl-lint model-test ci-signoff synth equiv early ci-flow ci-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "== $$step failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/kit build/synth build/equiv build/early build/bench build/ci-signoff
