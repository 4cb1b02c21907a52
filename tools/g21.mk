# Release 2.1, the grade at lower power: the simulator's workload dumps and
# the power analysis of a sign-off run

G21_DIR := build/g21
G21_POWER_SPLIT := scripts/power_split.tcl
G20_SIGNOFF_RUN ?= $(G20_DIR)/signoff

.PHONY: g21-power-before

# Analyse the power of sign-off run $(3) of the release whose design file is
# $(1) and synthesized netlist $(2), into $(4): the workload in the simulator
# with a dump, each register's share of clock edges with a new value, each
# SRAM's share of clock edges with an access, and the power split by clock pin
define g21_power_analysis
	@rm -rf $(4) && mkdir -p $(4)/split
	@test -f $(3)/report.json -a -f $(3)/power/instances.tsv -a -f $(3)/activity/activity.tcl \
	    || { echo "$@: no sign-off run with power and activity in $(3)"; exit 1; }
	@python3 -c 'import json, glob, sys; design = json.load(open(sys.argv[1])); \
	    files = design["files"] + [name for pattern in design["bench"]["files"] for name in sorted(glob.glob(pattern))]; \
	    print("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY="] + files))' $(1) > $(4)/files.f
	@workload=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print([run["plusargs"] for run in design["bench"]["plusargs"] if run["name"] == "test=workload"][0])' $(1)); \
	echo "$@: workload $$workload in the simulator"; \
	poppy sim -f $(4)/files.f --top gaggenau_trk_tb -vcd $(4)/workload.vcd +vcd_arrays --threads $(JOBS) $$workload \
	    > $(4)/workload.log 2>&1 || { tail -5 $(4)/workload.log; exit 1; }
	@grep -q "^BENCH PASS" $(4)/workload.log || { echo "$@: the workload did not pass"; exit 1; }
	python3 scripts/register_activity.py --netlist $(2) --vcd $(4)/workload.vcd \
	    --clock-rates $(3)/activity/activity.tcl --period-ns $(G20_PERIOD) --out $(4)/registers.tsv
	python3 scripts/enable_share.py --vcd $(4)/workload.vcd --clock gaggenau_trk_tb.dut.clk_core \
	    $(foreach ram,$(G21_SRAMS),--gate $(ram)=!gaggenau_trk_tb.dut.$(ram).p0_select_n,!gaggenau_trk_tb.dut.$(ram).p1_select_n) \
	    > $(4)/sram_access.tsv || { cat $(4)/sram_access.tsv; exit 1; }
	@cat $(4)/sram_access.tsv
	POWER_RUN=$(abspath $(3)) POWER_OUT=$(abspath $(4))/split openroad -no_splash -no_init -threads $(JOBS) -exit $(G21_POWER_SPLIT) \
	    > $(4)/split.log 2>&1 || { tail -5 $(4)/split.log; exit 1; }
	@grep -q "^power_split: port 0 clocks written" $(4)/split.log || { tail -5 $(4)/split.log; exit 1; }
	python3 scripts/power_table.py --split $(4)/split --registers $(4)/registers.tsv \
	    --limits signoff/gaggenau_trk.limits.toml --out $(4)/tables.rst
	@rm -f $(4)/workload.vcd
endef

G21_SRAMS := g_hyp[0].u_hist.u_ram g_hyp[1].u_hist.u_ram g_hyp[2].u_hist.u_ram \
	u_packer.g_bank[0].u_ram u_packer.g_bank[1].u_ram u_pilot.u_ram

# Release 2.0, from its sign-off run (make g20-signoff, or signoff run
# $(G20_CONFIG) --out $(G20_SIGNOFF_RUN))
g21-power-before: $(G20_SRC)/applied $(G20_NETLIST)
	$(call g21_power_analysis,eco/design_2_0.json,$(G20_NETLIST),$(G20_SIGNOFF_RUN),$(G21_DIR)/power_2_0)
