# proofs by induction that a mutant changes no output of its unit (tests/cases/mutants/NAME.unit),
# for the mutants that the equivalence checker left undecided

FORMAL_DIR ?= build/mutant_formal
FORMAL_PROVED := phase_grid_82 adc_capture_28 slot_reader_24
FORMAL_WALL ?= 600
export FORMAL_WALL

.PHONY: formal_proofs formal_proofs_bad

formal_proofs: $(addprefix formal_proof_,$(FORMAL_PROVED))

formal_proof_%:
	scripts/mutant_formal.sh $* $(FORMAL_DIR)/$* prove

# sby ends 2 on a failed assertion and 4 where induction alone failed; each faulty case must end
# unproved with its mutant's invariants and show a difference at an output
formal_proofs_bad:
	@for mutant in $(addsuffix _bad,$(FORMAL_PROVED)); do \
	    scripts/mutant_formal.sh $$mutant $(FORMAL_DIR)/$$mutant prove; status=$$?; \
	    if [ $$status -ne 2 ] && [ $$status -ne 4 ]; then echo "$$mutant: exit $$status, not unproved"; exit 1; fi; \
	    scripts/mutant_formal.sh $$mutant $(FORMAL_DIR)/$$mutant outputs; status=$$?; \
	    if [ $$status -ne 2 ]; then echo "$$mutant: exit $$status, no difference at an output"; exit 1; fi; \
	done
