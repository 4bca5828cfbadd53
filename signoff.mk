# every level from RTL to GDS, the sign-off command at each level, then the project's own checks

SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-core signoff-chip signoff-checks

signoff: signoff-core signoff-chip signoff-checks

# the partition, ECO stage included, with its hand-off views
signoff-core:
	$(MAKE) gds views THREADS=$(SIGNOFF_THREADS)
	signoff run signoff/fsi_core.toml -j $(SIGNOFF_THREADS)

# the chip reads the partition's views and its whole run above
signoff-chip: signoff-core
	$(MAKE) chip_gds
	signoff run signoff/radome_fsi.toml -j $(SIGNOFF_THREADS)

# scan, four-state, SRAM path, chain and flat timing checks on the routed design
signoff-checks: signoff-chip
	$(MAKE) checks CHECKS_STAGE=final
	$(MAKE) flat_timing
