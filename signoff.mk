# every level from RTL to GDS, the sign-off command at each level, then the project's own checks

SIGNOFF_THREADS ?= 8
# each whole run writes its figures to runs/signoff.csv; leave empty to compare with them
SIGNOFF_RECORD ?= --record

.PHONY: signoff signoff-core signoff-chip signoff-checks signoff-proofs release release-runs release-results

signoff: signoff-core signoff-chip signoff-checks signoff-eco

# the partition, ECO stage included, with its hand-off views
signoff-core:
	$(MAKE) gds views THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/fsi_core.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# the chip reads the partition's views and its whole run above
signoff-chip: signoff-core
	$(MAKE) chip_gds
	signoff run signoff/radome_fsi.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# scan, four-state, SRAM path, chain, view and flat timing checks on the routed
# design, the partition timed under the chip's fill, the bench's runs outside the
# sign-off configuration, the mutant proofs, and each check's faulty case
signoff-checks: signoff-chip signoff-proofs
	$(MAKE) checks CHECKS_STAGE=final
	$(MAKE) flat_timing
	$(MAKE) view_flat
	$(MAKE) fill_timing
	$(MAKE) restart_end restart_end_early start_edge_pop THREADS=$(SIGNOFF_THREADS)
	$(MAKE) checks_bad CHECKS_STAGE=final
	$(MAKE) flat_timing_bad
	$(MAKE) fill_timing_bad
	$(MAKE) start_edge_pop_bad THREADS=$(SIGNOFF_THREADS)

# the mutant proofs and their faulty cases on the release RTL, then on the ECO's copy
signoff-proofs:
	$(MAKE) formal_proofs formal_proofs_bad
	$(MAKE) eco_sources
	$(MAKE) formal_proofs formal_proofs_bad FORMAL_RTL=$(ECO_SRC)/rtl \
	    FORMAL_DIR=build/mutant_formal_eco CONE_DIR=build/mutant_cone_eco

# Release 1.3: the ECO on the routed release 1.2 partition, the chip around it,
# both signed off, and the project's checks on the ECO's routed design
ECO_CHECKS = BUILD_DIR=$(ECO_DIR) CHIP_DIR=$(CHIP_ECO_DIR) RTL_LIST=$(ECO_RTL_LIST) CHECKS_TB=$(ECO_SRC)/tb \
    CHECKS_DIR=build/checks_eco FLAT_DIR=build/flat_eco FILL_TIMING_DIR=build/fill_timing_eco \
    VIEW_FLAT_TIMING=build/signoff/radome_fsi_eco/timing

.PHONY: signoff-eco signoff-eco-core signoff-eco-chip signoff-eco-checks

signoff-eco: signoff-eco-core signoff-eco-chip signoff-eco-checks

signoff-eco-core: signoff-core
	$(MAKE) eco_gds eco_views THREADS=$(SIGNOFF_THREADS)
	$(MAKE) eco_frozen_check
	signoff run signoff/fsi_core_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

signoff-eco-chip: signoff-eco-core signoff-chip
	$(MAKE) chip_eco
	signoff run signoff/radome_fsi_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

signoff-eco-checks: signoff-eco-chip signoff-checks
	$(MAKE) checks CHECKS_STAGE=final $(ECO_CHECKS)
	$(MAKE) flat_timing $(ECO_CHECKS)
	$(MAKE) view_flat $(ECO_CHECKS)
	$(MAKE) fill_timing $(ECO_CHECKS)
	$(MAKE) checks_bad CHECKS_STAGE=final $(ECO_CHECKS)

# A release: the build and sign-off above, then each level under the release
# bars in a run of its own, beside the results of each mode and the hand-off
# views, which only read the built design.
RELEASE_DIR := build/signoff

release: signoff
	$(MAKE) -j 2 release-runs release-results

release-runs:
	signoff run signoff/fsi_core.toml --release -j $(SIGNOFF_THREADS) --out $(RELEASE_DIR)/release_fsi_core
	signoff run signoff/radome_fsi.toml --release -j $(SIGNOFF_THREADS) --out $(RELEASE_DIR)/release_radome_fsi
	signoff run signoff/fsi_core_eco.toml --release -j $(SIGNOFF_THREADS) --out $(RELEASE_DIR)/release_fsi_core_eco
	signoff run signoff/radome_fsi_eco.toml --release -j $(SIGNOFF_THREADS) --out $(RELEASE_DIR)/release_radome_fsi_eco

release-results:
	$(MAKE) results
	$(MAKE) results_bad
	$(MAKE) power_modes
	$(MAKE) power_modes_bad
	$(MAKE) handoff
	$(MAKE) handoff_bad
	$(MAKE) results_eco
	$(MAKE) results_eco_bad
	$(MAKE) power_modes_eco
	$(MAKE) power_modes_eco_bad
	$(MAKE) handoff_eco
	$(MAKE) handoff_eco_bad
