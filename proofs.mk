# proofs by induction that a mutant changes no output of its unit (tests/cases/mutants/NAME.unit),
# for the mutants that the equivalence checker left undecided, for gas_lines.v:140 a second proof,
# and for fft_engine.v:288 the pins of the work bank macro behind its register stage

FORMAL_DIR ?= build/mutant_formal
FORMAL_PROVED := phase_grid_82 adc_capture_28 slot_reader_24 gas_lines_140 fft_engine_288
FORMAL_WALL ?= 600
export FORMAL_WALL

.PHONY: formal_proofs formal_proofs_bad

formal_proofs: $(addprefix formal_proof_,$(FORMAL_PROVED)) cone_proof_fft_engine_288

formal_proof_%:
	scripts/mutant_formal.sh $* $(FORMAL_DIR)/$* prove

# sby ends 2 on a failed assertion and 4 where induction alone failed; each faulty case must end
# unproved with its mutant's invariants and show a difference at an output
formal_proofs_bad: cone_proof_fft_engine_288_bad
	@for mutant in $(addsuffix _bad,$(FORMAL_PROVED)); do \
	    scripts/mutant_formal.sh $$mutant $(FORMAL_DIR)/$$mutant prove; status=$$?; \
	    if [ $$status -ne 2 ] && [ $$status -ne 4 ]; then echo "$$mutant: exit $$status, not unproved"; exit 1; fi; \
	    scripts/mutant_formal.sh $$mutant $(FORMAL_DIR)/$$mutant outputs; status=$$?; \
	    if [ $$status -ne 2 ]; then echo "$$mutant: exit $$status, no difference at an output"; exit 1; fi; \
	done

# The miter of fft_engine.v:288 leaves out the datapath, whose multiplier pairs the solver cannot
# match. No output but port B's addresses lies in the cone of write_addr_b, so the datapath and
# the write data are the same in both copies. The faulty case feeds write_addr_b into mag_bin.
CONE_DIR ?= build/mutant_cone

.PHONY: cone_proof_fft_engine_288 cone_proof_fft_engine_288_bad

cone_proof_fft_engine_288:
	scripts/mutant_cone.sh fft_engine_288 $(CONE_DIR)/fft_engine_288

cone_proof_fft_engine_288_bad:
	@scripts/mutant_cone.sh fft_engine_288_cone_bad $(CONE_DIR)/fft_engine_288_cone_bad; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "fft_engine_288_cone_bad: exit $$status, not outside the cone"; exit 1; fi

# The bench's run restart_end: a sweep_start whose frame word is popped two cycles before the last
# point is written, after two ADC cycles at 36% of the rate. The specification ends the sweep short
# with no transform (design review R18). restart_end_early places the frame word four cycles earlier.
RESTART_DIR ?= build/restart_end

define restart_run
	@mkdir -p $(RESTART_DIR)
	@printf '%s\n' $(RTL_SOURCES) $(KIT_CELL_MODELS) $(RESULTS_MODELS) tb/radome_fsi_tb.sv > $(RESTART_DIR)/rtl.f
	@echo "+test=restart_end $(2)" > $(RESTART_DIR)/$(1).args
	@$(call sim_run,$(RESTART_DIR)/rtl.f $(RESTART_DIR)/$(1).args,radome_fsi_tb,$(SIM_KIT_DEFINES),$(RESTART_DIR)/$(1).log); \
	    grep -E '^(ERROR|BENCH)' $(RESTART_DIR)/$(1).log | head -10; grep -q '^BENCH PASS' $(RESTART_DIR)/$(1).log
endef

.PHONY: restart_end restart_end_early

restart_end:
	$(call restart_run,restart_end,)

restart_end_early:
	$(call restart_run,restart_end_early,+slow_cycles=0 +restart_gap=18)
