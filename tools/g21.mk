# Release 2.1, the grade at lower power: the simulator's workload dumps and
# the power analysis of a sign-off run

G21_DIR := build/g21

G21_GRADE := flow/grade_100mhz.mk
G21_PERIOD := $(shell sed -n 's/^export CLK_CORE_PERIOD_NS = //p' $(G21_GRADE))
G21_SYNTH_DIR := $(G21_DIR)/synth
G21_NETLIST := $(G21_SYNTH_DIR)/gaggenau_trk.v
G21_RTL_FILES := $(patsubst rtl/%,$(G21_SRC)/rtl/%,$(RTL_FILES))
G21_LAYOUT := $(G21_DIR)/layout

.PHONY: g21-synth g21-layout-place g21-layout-route

# Synthesis at the grade's period
g21-synth: $(G21_NETLIST)

$(G21_NETLIST): $(G21_SRC)/applied tools/synth.tcl constraints/func.sdc $(G21_GRADE) $(KIT_STAMP)
	@test -n "$(G21_PERIOD)" || { echo "g21-synth: no period in $(G21_GRADE)"; exit 1; }
	@mkdir -p $(G21_SYNTH_DIR)
	@rm -rf $(G21_SYNTH_DIR)/stages $@
	CLK_CORE_PERIOD_NS=$(G21_PERIOD) gatesyn --run-record $(G21_SYNTH_DIR)/synth.run.json tools/synth.tcl $(G21_SYNTH_DIR) \
	    constraints/func.sdc netlist $(G21_RTL_FILES) > $(G21_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(G21_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|SDC-002|netlist written" $(G21_SYNTH_DIR)/synth.log
	@if grep -q "SDC-002" $(G21_SYNTH_DIR)/synth.log; then echo "g21-synth: constraints did not apply"; exit 1; fi
	@grep -q "the clock of $(G21_PERIOD)0* ns" $(G21_SYNTH_DIR)/synth.log || { echo "g21-synth: the clock is not $(G21_PERIOD) ns"; exit 1; }

# Layout stages, by the layout include in a make of its own with the grade's
# netlist, folder and settings
g21_layout = $(MAKE) --no-print-directory LAYOUT_DIR=$(G21_LAYOUT) LAYOUT_NETLIST=$(G21_NETLIST) LAYOUT_GRADE=$(G21_GRADE) \
	LAYOUT_PLACE_INPUTS="flow/pins_fixed.tcl flow/pins_release_1_3.csv"

g21-layout-place: $(G21_NETLIST)
	$(g21_layout) layout-global-place

g21-layout-route: $(G21_NETLIST)
	$(g21_layout) layout-route

# Spare cells, as in release 2.0
# Release 1.2's spare plan (eco/spares.csv: clusters, mixes, names) is added
# to the grade's routed database by the release 1.2 stage, each cluster at a
# target beside the registers that it serves in the grade's placement
# (eco/spare_logic_2_0.csv). The targets are written into the build.
G21_FINAL := $(G21_DIR)/final
G21_SPARES := $(G21_FINAL)/spares.csv

g21_work := $(abspath $(G21_FINAL))
g21_results := $(g21_work)/results/sky130hd/gaggenau_trk/base
g21_logs := $(g21_work)/logs/sky130hd/gaggenau_trk/base
g21_layout_results := $(abspath $(G21_LAYOUT))/results/sky130hd/gaggenau_trk/base
g21_lefs := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(layout_sram:%=$(LAYOUT_KIT)/%.lef)

g21_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(g21_work) GRADE_CONFIG=$(abspath $(G21_GRADE)) \
	FLOORPLAN_DIR=$(abspath $(G21_LAYOUT))/floorplan KIT_DIR=$(abspath $(LAYOUT_KIT)) \
	SYNTH_NETLIST_FILES=$(abspath $(G21_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
	OPENROAD_EXE=$(LAYOUT_PNR) NUM_CORES=$(LAYOUT_THREADS)

.PHONY: g21-layout g21-force
g21-force:

# The routed layout comes from its own make, which reruns a stage only when
# its inputs' content changed
$(G21_LAYOUT)/5_route.def: g21-force $(G21_NETLIST)
	$(g21_layout) layout-route

$(G21_SPARES): $(G21_LAYOUT)/5_route.def scripts/spare_targets.py scripts/check_floorplan.py eco/spares.csv eco/spare_logic_2_0.csv
	@mkdir -p $(G21_FINAL)
	python3 scripts/spare_targets.py --def $< $(g21_lefs:%=--lef %) --clusters eco/spares.csv \
	    --logic eco/spare_logic_2_0.csv --out $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(g21_work)/stamps/spares.sha: $(G21_LAYOUT)/5_route.def $(G21_SPARES) eco/spares.tcl eco/eco_lib.tcl constraints/flow.sdc \
	flow/config.mk $(G21_GRADE)
	@mkdir -p $(dir $@)
	@sha256sum $(g21_layout_results)/5_route.odb $(filter-out $<,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "g21: inputs of the spare-cell stage changed"; fi

$(g21_results)/5_route.odb: $(g21_work)/stamps/spares.sha
	@echo "g21: spare cells on the grade's routed layout"
	@mkdir -p $(g21_results)
	rm -f $(g21_results)/5_* $(g21_results)/6_* $(g21_work)/6_final.*
	cp $(g21_layout_results)/5_route.sdc $(g21_results)/5_route.sdc
	$(g21_orfs) run RUN_SCRIPT=$(abspath eco/spares.tcl) RUN_LOG_NAME_STEM=5_eco \
		ECO_START=$(g21_layout_results)/5_route.odb ECO_OUT=$(g21_results)/5_route.odb ECO_SDC=$(abspath constraints/flow.sdc) \
		ECO_LIB=$(abspath eco/eco_lib.tcl) ECO_SPARES=$(abspath $(G21_SPARES))
	@grep -q "^eco: database written" $(g21_logs)/5_eco.log || { rm -f $@; echo "g21: the spare-cell stage failed"; exit 1; }

$(g21_results)/6_final.odb: $(g21_results)/5_route.odb
	@echo "g21: final database and GDS"
	rm -f $(g21_results)/6_* $(g21_work)/6_final.*
	$(g21_orfs) do-finish
	$(g21_orfs) do-gds

$(g21_work)/6_final.gds: $(g21_results)/6_final.odb flow/gds_pins.py
	python3 flow/gds_pins.py --gds $(g21_results)/6_final.gds --top gaggenau_trk --out $@

$(g21_work)/6_final.def: $(g21_results)/6_final.odb
	$(g21_orfs) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		ODB_FILE=$< DEF_FILE=$@

$(g21_work)/6_final.v: $(g21_results)/6_final.odb flow/write_netlist.tcl
	$(g21_orfs) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=write_netlist \
		NETLIST_ODB=$< NETLIST_FILE=$@
	@test -s $@ || { echo "g21: no netlist written"; exit 1; }

$(g21_work)/6_final.png: $(g21_work)/6_final.def flow/spare_image.tcl $(G21_SPARES)
	QT_QPA_PLATFORM=offscreen $(g21_orfs) run RUN_SCRIPT=$(abspath flow/spare_image.tcl) ECO_SPARES=$(abspath $(G21_SPARES)) \
		RUN_LOG_NAME_STEM=layout_image OPENROAD_EXE=$(LAYOUT_VIEWER) DEF_FILE=$< IMAGE_FILE=$@
	@test -s $@ || { echo "g21: no picture written"; exit 1; }

g21-layout: $(g21_work)/6_final.def $(g21_work)/6_final.gds $(g21_work)/6_final.v $(g21_work)/6_final.png

G21_POWER_SPLIT := scripts/power_split.tcl
G20_SIGNOFF_RUN ?= $(G20_DIR)/signoff

.PHONY: g21-power-before

# Analyse the power of sign-off run $(3) of the release whose design file is
# $(1) and synthesized netlist $(2), into $(4): the workload in the simulator
# with a dump, each register's share of clock edges with a new value, each
# SRAM's share of clock edges with an access, and the power split by clock pin.
# The clk_core period $(5), the SRAM wrappers $(6) and the limits file $(7)
# are release 2.0's unless given.
define g21_power_analysis
	@rm -rf $(4) && mkdir -p $(4)/split
	@for file in power/instances.tsv activity/activity.tcl layout/final.odb parasitics/tt_025C_1v80.spef; do \
	    test -s $(3)/$$file || { echo "$@: no $$file of a sign-off run in $(3)"; exit 1; }; \
	done
	@python3 -c 'import json, glob, sys; design = json.load(open(sys.argv[1])); \
	    files = design["files"] + [name for pattern in design["bench"]["files"] for name in sorted(glob.glob(pattern))]; \
	    print("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY="] + files + sys.argv[2:]))' $(1) $(G21_CELL_MODELS) > $(4)/files.f
	@workload=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print([run["plusargs"] for run in design["bench"]["plusargs"] if run["name"] == "test=workload"][0])' $(1)); \
	echo "$@: workload $$workload in the simulator"; \
	poppy sim -f $(4)/files.f --top gaggenau_trk_tb -vcd $(4)/workload.vcd +vcd_arrays --threads $(JOBS) $$workload \
	    > $(4)/workload.log 2>&1 || { tail -5 $(4)/workload.log; exit 1; }
	@grep -q "^BENCH PASS" $(4)/workload.log || { echo "$@: the workload did not pass"; exit 1; }
	python3 scripts/register_activity.py --netlist $(2) --vcd $(4)/workload.vcd \
	    --clock-rates $(3)/activity/activity.tcl --period-ns $(or $(5),$(G20_PERIOD)) --out $(4)/registers.tsv
	python3 scripts/enable_share.py --vcd $(4)/workload.vcd --clock gaggenau_trk_tb.dut.clk_core \
	    $(foreach ram,$(or $(6),$(G21_SRAMS)),--gate $(ram)=!gaggenau_trk_tb.dut.$(ram).p0_select_n,!gaggenau_trk_tb.dut.$(ram).p1_select_n) \
	    > $(4)/sram_access.tsv || { cat $(4)/sram_access.tsv; exit 1; }
	@cat $(4)/sram_access.tsv
	POWER_RUN=$(abspath $(3)) POWER_OUT=$(abspath $(4))/split openroad -no_splash -no_init -threads $(JOBS) -exit $(G21_POWER_SPLIT) \
	    > $(4)/split.log 2>&1 || { tail -5 $(4)/split.log; exit 1; }
	@grep -q "^power_split: port 0 clocks written" $(4)/split.log || { tail -5 $(4)/split.log; exit 1; }
	python3 scripts/power_table.py --split $(4)/split --registers $(4)/registers.tsv \
	    --limits $(or $(7),signoff/gaggenau_trk.limits.toml) --out $(4)/tables.rst
	@rm -f $(4)/workload.vcd
endef

G21_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
G21_SRAMS := g_hyp[0].u_hist.u_ram g_hyp[1].u_hist.u_ram g_hyp[2].u_hist.u_ram \
	u_packer.g_bank[0].u_ram u_packer.g_bank[1].u_ram u_pilot.u_ram

# Release 2.0, from its sign-off run (make g20-signoff, or signoff run
# $(G20_CONFIG) --out $(G20_SIGNOFF_RUN))
g21-power-before: $(G20_SRC)/applied $(G20_NETLIST)
	$(call g21_power_analysis,eco/design_2_0.json,$(G20_NETLIST),$(G20_SIGNOFF_RUN),$(G21_DIR)/power_2_0)

# Equivalence of release 2.1's netlist to its own RTL
.PHONY: g21-equiv
g21-equiv: $(G21_NETLIST)
	$(MAKE) --no-print-directory equiv NETLIST=$(G21_NETLIST) SYNTH_DIR=$(G21_SYNTH_DIR) EQUIV_DIR=$(G21_DIR)/equiv \
	    RTL_FILES="$(G21_RTL_FILES)"

# Release 2.1's netlist against release 2.0's RTL. The SRAM clock pins differ
# by design: the netlist as built must differ at those 12 pins alone, and a
# copy of it with the 12 SRAM gates taken out and their clocks passed through
# must be equal, so that every register and every other macro pin is proved.
G21_EQUIV_2_0 := $(G21_DIR)/equiv_2_0
G20_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G20_DESIGN)"))["files"]))')
G21_SRAM_GATES := u_ram\.u_gate_port[01]\.u_cell$$

# Prove netlist $(2) against release 2.0's RTL in $(G21_EQUIV_2_0)/$(1)
define g21_equiv_2_0
	@rm -rf $(G21_EQUIV_2_0)/$(1) && mkdir -p $(G21_EQUIV_2_0)/$(1)/in
	cp $(G21_EQUIV_2_0)/ref/ref.v $(G21_EQUIV_2_0)/ref/ref.v.boxes $(G21_EQUIV_2_0)/$(1)/in/
	cp $(2) $(G21_EQUIV_2_0)/$(1)/in/net.v
	cp -r $(G21_SYNTH_DIR)/stages $(G21_EQUIV_2_0)/$(1)/in/stages
	@golden_x=free; if grep -qE "^x " $(G21_EQUIV_2_0)/ref/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml.in > $(G21_EQUIV_2_0)/$(1)/job.yaml
	cd "$$(realpath $(G21_EQUIV_2_0)/$(1))" && { \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; \
	    grep -E "Verdict|diagnosis" eqcheck.out | head -20 || tail -5 eqcheck.out; }
endef

.PHONY: g21-equiv-2-0
g21-equiv-2-0: $(G21_NETLIST) $(G20_SRC)/applied scripts/bypass_gates.py
	@rm -rf $(G21_EQUIV_2_0) && mkdir -p $(G21_EQUIV_2_0)/ref
	gatesyn ref --top gaggenau_trk --lib $(CELL_LIB) $(SRAM_LIBS:%=--lib %) -o $(G21_EQUIV_2_0)/ref/ref.v \
	    --findings $(G21_EQUIV_2_0)/ref/ref.findings $(G20_RTL_LIST) > $(G21_EQUIV_2_0)/ref.log 2>&1 \
	    || { tail -20 $(G21_EQUIV_2_0)/ref.log; exit 1; }
	$(call g21_equiv_2_0,as_built,$(G21_NETLIST))
	@test "$$(cat $(G21_EQUIV_2_0)/as_built/status)" = 1 \
	    || { echo "$@: eqcheck exit $$(cat $(G21_EQUIV_2_0)/as_built/status) on the netlist as built, not a proven difference"; exit 1; }
	@grep "diagnosis: points that differ" $(G21_EQUIV_2_0)/as_built/eqcheck.out | grep -qE "\(12\): ([^ ,]*u_ram\.u_macro\.clk[01],? (and 8 more)?)+$$" \
	    || { echo "$@: the points that differ are not the six macros' clock pins alone"; exit 1; }
	python3 scripts/bypass_gates.py --netlist $(G21_NETLIST) --gates '$(G21_SRAM_GATES)' --count 12 \
	    --out $(G21_EQUIV_2_0)/bypassed.v | tail -1
	$(call g21_equiv_2_0,bypassed,$(G21_EQUIV_2_0)/bypassed.v)
	@test "$$(cat $(G21_EQUIV_2_0)/bypassed/status)" = 0 \
	    || { echo "$@: eqcheck exit $$(cat $(G21_EQUIV_2_0)/bypassed/status) with the SRAM gates taken out"; exit 1; }
	@echo "$@: release 2.1's netlist differs from release 2.0's RTL at the 12 SRAM clock pins alone, and equals it with the 12 gates taken out"

# Release 2.1, from its sign-off run
.PHONY: g21-power-after
g21-power-after: $(G21_SRC)/applied $(G21_NETLIST)
	$(call g21_power_analysis,$(G21_DESIGN),$(G21_NETLIST),$(G21_DIR)/signoff,$(G21_DIR)/power_2_1)

# SRAM gates and read data between accesses
# Release 2.0's bench runs on release 2.1's RTL in the simulator with a bound
# module that fails where a gate opens in a cycle without a port enable or
# shift, or stays closed in one with, and that makes each macro's read data
# unknown after every clk_core edge that the gates hold back, as release
# 2.0's free-running macro clocks did in the bench's SRAM model. Every run
# must pass. The check must fail on a copy of the pilot unit that takes read
# data in the cycles after its read, which the plain bench passes on release
# 2.1, and on a histogram SRAM gate held open, which sign-off's mutant draw
# leaves alive.
G21_POISON_DIR := $(G21_DIR)/sram_poison

.PHONY: g21-sram-poison g21-sram-poison-fails g21-sram-gates-fails

# Run every bench run of design file $(1) on RTL folder $(2) with the bound
# module in the simulator, logs in $(3); fail unless every run passes
define g21_poison_runs
	@rm -rf $(3) && mkdir -p $(3)
	@python3 -c 'import json, glob, sys; design = json.load(open(sys.argv[1])); \
	    files = [name.replace("$(G21_SRC)/rtl", sys.argv[2]) for name in design["files"]] \
	        + [name for pattern in design["bench"]["files"] for name in sorted(glob.glob(pattern))]; \
	    print("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY="] + files + sys.argv[3:]))' \
	    $(1) $(2) $(G21_CELL_MODELS) scripts/sram_poison/sram_poison.sv > $(3)/files.f
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    [print(run["name"].split("=")[1], run["plusargs"]) for run in design["bench"]["plusargs"]]' $(1) > $(3)/runs.txt
	@failed=0; while read name plusargs; do \
	    poppy sim -f $(3)/files.f --top gaggenau_trk_tb --threads $(JOBS) $$plusargs > $(3)/$$name.log 2>&1; status=$$?; \
	    if test $$status -eq 0 && grep -q "^BENCH PASS" $(3)/$$name.log && grep -q "^sram_poison: .*u_pilot" $(3)/$$name.log; then \
	        echo "  $$name: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "  $$name: FAIL, $$(grep -m1 -E '^ERROR|rror' $(3)/$$name.log)"; \
	    fi; \
	done < $(3)/runs.txt; \
	echo "$$failed" > $(3)/failed
endef

g21-sram-poison: $(G21_SRC)/applied
	$(call g21_poison_runs,$(G21_DESIGN),$(G21_SRC)/rtl,$(G21_POISON_DIR)/release)
	@test "$$(cat $(G21_POISON_DIR)/release/failed)" = 0 || { echo "$@: runs failed with unknown read data between accesses"; exit 1; }
	@echo "$@: every bench run passes with the read data unknown between accesses"

g21-sram-poison-fails: $(G21_SRC)/applied
	@rm -rf $(G21_POISON_DIR)/late_read && mkdir -p $(G21_POISON_DIR)/late_read
	cp $(G21_SRC)/rtl/*.sv $(G21_POISON_DIR)/late_read/
	sed -i -e 's/^        if (memory_issued && memory_reading) begin$$/        if ((memory_issued || mem_done) \&\& memory_reading) begin/' \
	    $(G21_POISON_DIR)/late_read/trk_pilot.sv
	@! cmp -s $(G21_SRC)/rtl/trk_pilot.sv $(G21_POISON_DIR)/late_read/trk_pilot.sv || { echo "$@: no read data capture to change"; exit 1; }
	$(call g21_poison_runs,$(G21_DESIGN),$(G21_POISON_DIR)/late_read,$(G21_POISON_DIR)/late_read_runs)
	@test "$$(cat $(G21_POISON_DIR)/late_read_runs/failed)" -gt 0 || { echo "$@: the check passed the late read data capture"; exit 1; }
	@grep -q "read of 1fa0 returned 000000xx" $(G21_POISON_DIR)/late_read_runs/smoke.log \
	    || { echo "$@: the check failed, but not on the pilot memory read in smoke"; exit 1; }
	@echo "$@: the check failed on the late read data capture, as it must"

g21-sram-gates-fails: $(G21_SRC)/applied
	@rm -rf $(G21_POISON_DIR)/held_open && mkdir -p $(G21_POISON_DIR)/held_open
	cp $(G21_SRC)/rtl/*.sv $(G21_POISON_DIR)/held_open/
	sed -i -e "s/^    assign access = p0_enable | p1_enable;$$/    assign access = 1'b1 | p1_enable;/" $(G21_POISON_DIR)/held_open/trk_sram_512x32.sv
	@! cmp -s $(G21_SRC)/rtl/trk_sram_512x32.sv $(G21_POISON_DIR)/held_open/trk_sram_512x32.sv || { echo "$@: no gate enable to hold"; exit 1; }
	$(call g21_poison_runs,$(G21_DESIGN),$(G21_POISON_DIR)/held_open,$(G21_POISON_DIR)/held_open_runs)
	@test "$$(cat $(G21_POISON_DIR)/held_open_runs/failed)" -gt 0 || { echo "$@: the check passed a gate held open"; exit 1; }
	@grep -q "u_hist.u_ram.u_poison: port clocks 1 1 at an edge with port enables 0 0" $(G21_POISON_DIR)/held_open_runs/smoke.log \
	    || { echo "$@: the check failed, but not on the histogram SRAM's gate in smoke"; exit 1; }
	@echo "$@: the check failed on the histogram SRAM gate held open, as it must"
