# proofs that a mutant of the RTL changes no output of the partition:
#     make -f tools/mutant_proofs.mk THREADS=3
# The mutant's RTL is the golden and the synthesized netlist of the unchanged RTL is the candidate,
# so each proof joins the netlist's own equivalence proof against the RTL.
include Makefile

.DEFAULT_GOAL := mutant_proofs

MUTANTS_EQUIVALENT := record_writer_63
MUTANTS_DIFFERENT := mbist_ctrl_89_bad

MUTANT_PROOF_WALL ?= 600
MUTANT_DIR = $(realpath $(dir $(BUILD_DIR)))/mutant_proofs

.PHONY: mutant_proofs mutant_proofs_bad

mutant_proofs: $(addprefix mutant_proof_,$(MUTANTS_EQUIVALENT))

# an edit that shows at a pin must not pass
mutant_proofs_bad: synth
	@for mutant in $(MUTANTS_DIFFERENT); do \
	    $(MAKE) -f tools/mutant_proofs.mk --no-print-directory mutant_proof_$$mutant; \
	    if grep -q 'Verdict: NOT-EQUIVALENT' $(MUTANT_DIR)/$$mutant/equiv.log; then \
	        echo "$$mutant: not equivalent, as expected"; \
	    else \
	        echo "$$mutant: no difference found"; exit 1; \
	    fi; \
	done

# the candidate is the netlist of rtl/, so another FORMAL_RTL is refused here
mutant_proof_%: synth
	@test "$(FORMAL_RTL)" = rtl || { echo "$*: mutant_proof_$* proves against $(BUILD_DIR)/1_synth.v of rtl/ only"; exit 1; }
	rm -rf $(MUTANT_DIR)/$* && mkdir -p $(MUTANT_DIR)/$*/in $(MUTANT_DIR)/$*/rtl
	cp rtl/*.v $(MUTANT_DIR)/$*/rtl/
	sed -i -f tests/cases/mutants/$*.sed $(MUTANT_DIR)/$*/$(shell sed -n '1s/^# //p' tests/cases/mutants/$*.sed)
	cd $(MUTANT_DIR)/$* && diff -r $(CURDIR)/rtl rtl > mutation.diff; test $$? -eq 1
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIBS)) \
	    --threads $(THREADS) -o $(MUTANT_DIR)/$*/in/golden.v \
	    $(patsubst rtl/%,$(MUTANT_DIR)/$*/rtl/%,$(RTL_SOURCES)) > $(MUTANT_DIR)/$*/ref.log 2>&1
	cp $(BUILD_DIR)/1_synth.v $(MUTANT_DIR)/$*/in/net.v
	cp -r $(BUILD_DIR)/stages $(MUTANT_DIR)/$*/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/golden.v', 'in/golden.v.boxes']" \
	    "  - ['in/net.v', 'in/golden.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_TOP)'" \
	    "verilog_design2_top: '$(DESIGN_TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "control_rule: off" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]" \
	    "reset: {$(EQUIV_RESET)}" \
	    "reset_cycles: 2" \
	    "constants: {$(EQUIV_CONSTANTS)}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(MUTANT_PROOF_WALL)" > $(MUTANT_DIR)/$*/job.yml
	cd $(MUTANT_DIR)/$* && $(EQUIV) job.yml > equiv.log 2>&1; status=$$?; tail -1 equiv.log; exit $$status

# proofs on a unit around the mutated module (tests/cases/mutants/NAME.unit): the unit's RTL against
# its own netlist, then the mutant's RTL against that netlist
#     make -f tools/mutant_proofs.mk THREADS=2 unit_proof_phase_grid_82
UNIT_DIR = $(realpath $(dir $(BUILD_DIR)))/mutant_units
UNIT_PROOF_WALL ?= 600
export UNIT_PROOF_WALL

unit_proof_%:
	tools/unit_proof.sh $* $(UNIT_DIR)/$*

# each unit's faulty case must end not equivalent
UNITS_DIFFERENT := $(patsubst tests/cases/mutants/%.sed,%,$(wildcard tests/cases/mutants/*_bad.sed))
UNITS_DIFFERENT := $(foreach mutant,$(UNITS_DIFFERENT),$(if $(wildcard tests/cases/mutants/$(mutant:_bad=).unit),$(mutant)))

unit_proofs_bad:
	@for mutant in $(UNITS_DIFFERENT); do \
	    tools/unit_proof.sh $$mutant $(UNIT_DIR)/$$mutant; status=$$?; \
	    if [ $$status -eq 1 ]; then echo "$$mutant: not equivalent, as expected"; \
	    else echo "$$mutant: exit $$status, not the difference expected"; exit 1; fi; \
	done
