# every level from RTL to GDS, the sign-off command at each level, then the project's own checks

SIGNOFF_THREADS ?= 8
# each whole run writes its figures to runs/signoff.csv; leave empty to compare with them
SIGNOFF_RECORD ?= --record

.PHONY: signoff signoff-core signoff-chip signoff-checks signoff-proofs release release-runs release-results

signoff: signoff-core signoff-chip signoff-checks

# the partition with its hand-off views
signoff-core:
	$(MAKE) gds views THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/fsi_core.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# the chip reads the partition's views and its whole run above
signoff-chip: signoff-core
	$(MAKE) chip_gds
	signoff run signoff/radome_fsi.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# scan, four-state, SRAM path, chain, view and flat timing checks on the routed
# design, the partition timed under the chip's fill, the bench's runs outside the
# sign-off configuration, the stages' input lists, the mutant proofs, and each
# check's faulty case
signoff-checks: signoff-chip signoff-proofs
	$(MAKE) stage_inputs_check stage_inputs_bad
	$(MAKE) checks CHECKS_STAGE=final
	$(MAKE) flat_timing
	$(MAKE) view_flat
	$(MAKE) fill_timing
	$(MAKE) restart_end restart_end_early start_edge_pop full_end_edge short_trailers spi_reset_frame \
	    THREADS=$(SIGNOFF_THREADS)
	$(MAKE) survivor_mutants THREADS=$(SIGNOFF_THREADS)
	$(MAKE) checks_bad CHECKS_STAGE=final
	$(MAKE) flat_timing_bad
	$(MAKE) fill_timing_bad
	$(MAKE) start_edge_pop_bad span_bad_event_bad full_end_edge_bad short_trailers_bad spi_reset_frame_bad \
	    THREADS=$(SIGNOFF_THREADS)

# the mutant proofs and their faulty cases on the release RTL
signoff-proofs:
	$(MAKE) formal_proofs formal_proofs_bad

# A release: the build and sign-off above, then each level under the release
# bars in a run of its own, beside the results of each mode and the hand-off
# views, which only read the built design.
RELEASE_DIR := build/signoff

release: signoff
	$(MAKE) -j 2 release-runs release-results

release-runs:
	signoff run signoff/fsi_core.toml --release -j $(SIGNOFF_THREADS) --out $(RELEASE_DIR)/release_fsi_core
	signoff run signoff/radome_fsi.toml --release -j $(SIGNOFF_THREADS) --out $(RELEASE_DIR)/release_radome_fsi

release-results:
	$(MAKE) results
	$(MAKE) results_bad
	$(MAKE) power_modes
	$(MAKE) power_modes_bad
	$(MAKE) handoff
	$(MAKE) handoff_bad
