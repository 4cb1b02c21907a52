# Proofs of surviving mutants with gatesyn and eqcheck

PROOF_DIR ?= build/proofs
PROOF_THREADS ?= 4
PROOF_BUDGET_S ?= 1800

proof_wrappers := $(filter rtl/trk_sram_%.sv,$(RTL_FILES))
proof_engine := rtl/trk_hist_engine.sv

# Mutant 104 of the control group: read_hit loses its reset and becomes a
# plain register that loads the same data at every edge
proof_lost_reset := -e '/^ *read_hit *<= *1.b0;/d' -e '/^ *read_hit *<= *hit_accept;/d' \
	-e '/^ *\/\/ Stage 10 read address/i\    always_ff @(posedge clk) begin\n        read_hit <= hit_accept;\n    end\n'

# A mutant that the ports must see: read_hit stuck at 1 keeps the engines
# busy, so a write to the pilot memory is refused
proof_stuck_high := -e "s/^\( *read_hit *<= *\)hit_accept;/\11'b1;/"

.PHONY: proof-read-hit proof-read-hit-fails

# Prove the RTL equal to a copy with the engine edited by $(2), which must
# change $(4) lines, after a reset that may come again at any cycle, in
# $(PROOF_DIR)/$(1). Exit code $(3) passes.
# Both designs get SRAM wrappers whose deselected ports see 0 on address,
# data, mask and write enable. The macros are compared at their pins, and a
# deselected SRAM ignores these, so without the ties a mutant that moves an
# idle address would fail the proof.
define proof_run
	@rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)/src $(PROOF_DIR)/$(1)/in
	@echo "$@: tying the deselected SRAM ports to 0"
	@for file in $(proof_wrappers); do \
	    sed -e 's/^\( *\.\(addr0\|wmask0\|din0\|web0\) *\)(\([a-z0-9_]*\))/\1(p0_select_n ? 0 : \3)/' \
	        -e 's/^\( *\.addr1 *\)(\([a-z0-9_]*\))/\1(p1_select_n ? 0 : \2)/' $$file > $(PROOF_DIR)/$(1)/src/$$(basename $$file); \
	    test $$(grep -c "_select_n ? 0 :" $(PROOF_DIR)/$(1)/src/$$(basename $$file)) -eq 5 \
	        || { echo "$@: $$file does not have the five SRAM pins to tie"; exit 1; }; \
	done
	@echo "$@: editing $(proof_engine)"
	sed $(2) $(proof_engine) > $(PROOF_DIR)/$(1)/src/mutant_engine.sv
	@diff $(proof_engine) $(PROOF_DIR)/$(1)/src/mutant_engine.sv | grep "^[<>]"; \
	test $$(diff $(proof_engine) $(PROOF_DIR)/$(1)/src/mutant_engine.sv | grep -c "^[<>]") -eq $(4) \
	    || { echo "$@: the edit did not change the $(4) lines that it should"; exit 1; }
	@echo "$@: reference of the RTL"
	gatesyn --run-record $(PROOF_DIR)/$(1)/ref.run.json ref --top gaggenau_trk --lib $(CELL_LIB) $(SRAM_LIBS:%=--lib %) \
	    -o $(PROOF_DIR)/$(1)/in/rtl.v --findings $(PROOF_DIR)/$(1)/in/rtl.findings \
	    $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(proof_wrappers)),$(PROOF_DIR)/$(1)/src/$(notdir $(file)),$(file))) \
	    > $(PROOF_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(PROOF_DIR)/$(1)/ref.log; exit 1; }
	@! grep -E "^undriven " $(PROOF_DIR)/$(1)/in/rtl.findings || { echo "$@: the RTL leaves these undriven"; exit 1; }
	@echo "$@: synthesis of the mutant"
	gatesyn --run-record $(PROOF_DIR)/$(1)/synth.run.json tools/synth.tcl $(PROOF_DIR)/$(1)/synth constraints/func.sdc netlist \
	    $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(proof_wrappers)),$(PROOF_DIR)/$(1)/src/$(notdir $(file)),$(if $(filter $(file),$(proof_engine)),$(PROOF_DIR)/$(1)/src/mutant_engine.sv,$(file)))) \
	    > $(PROOF_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(PROOF_DIR)/$(1)/synth.log; exit 1; }
	@grep "PROOF-001" $(PROOF_DIR)/$(1)/synth.log | grep -q "proved" \
	    || { echo "$@: synthesis did not prove its own steps"; exit 1; }
	cp $(PROOF_DIR)/$(1)/synth/gaggenau_trk.v $(PROOF_DIR)/$(1)/in/mutant.v
	cp -r $(PROOF_DIR)/$(1)/synth/stages $(PROOF_DIR)/$(1)/in/stages
	@golden_x=free; \
	if grep -E "^x " $(PROOF_DIR)/$(1)/in/rtl.findings; then \
	    echo "$@: these unknown values of the RTL may take any value in the mutant"; golden_x=dont_care; \
	fi; \
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(PROOF_THREADS)|" \
	    -e "s|@BUDGET@|$(PROOF_BUDGET_S)|" tools/read_hit.yaml.in > $(PROOF_DIR)/$(1)/job.yaml
	@echo "$@: eqcheck, up to $(PROOF_BUDGET_S) s"
	@cd "$$(realpath $(PROOF_DIR)/$(1))" && { \
	    start=$$(date +%s); \
	    eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -E "Verdict|Found difference for" eqcheck.out || tail -5 eqcheck.out; \
	    echo "$@: eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq $(3) || { echo "$@: eqcheck exit $$status, not $(3)"; exit 1; }; }
endef

proof-read-hit: $(KIT_STAMP)
	$(call proof_run,read_hit,$(proof_lost_reset),0,6)
	@echo "proof-read-hit: the RTL and the mutant without the read_hit reset are equal at every port"

proof-read-hit-fails: $(KIT_STAMP)
	$(call proof_run,read_hit_stuck,$(proof_stuck_high),1,2)
	@echo "proof-read-hit-fails: the proof failed on read_hit stuck at 1, as it must"
