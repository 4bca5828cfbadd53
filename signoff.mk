# every level from RTL to GDS, the sign-off command at each level, then the project's own checks

SIGNOFF_THREADS ?= 8
# each whole run writes its figures to runs/signoff.csv; leave empty to compare with them
SIGNOFF_RECORD ?= --record

.PHONY: signoff signoff-core signoff-chip signoff-checks

signoff: signoff-core signoff-chip signoff-checks

# the partition, ECO stage included, with its hand-off views
signoff-core:
	$(MAKE) gds views THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/fsi_core.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# the chip reads the partition's views and its whole run above
signoff-chip: signoff-core
	$(MAKE) chip_gds
	signoff run signoff/radome_fsi.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# scan, four-state, SRAM path, chain and flat timing checks on the routed design, and
# each check's faulty case
signoff-checks: signoff-chip
	$(MAKE) checks CHECKS_STAGE=final
	$(MAKE) flat_timing
	$(MAKE) checks_bad CHECKS_STAGE=final
	$(MAKE) flat_timing_bad
