# checks run on every landing

CI_THREADS ?= 4
CI_DIR := build/ci
CI_CHIP_NETLIST ?= rtl/radome_fsi.v
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_CHIP_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci ci-sources ci-function ci-bench ci-layout ci-equiv ci-early ci-floorplan

ci: ci-sources ci-function ci-bench ci-layout ci-equiv ci-early ci-floorplan

ci-sources:
	python3 scripts/design_files.py
	for config in $(wildcard signoff/*.toml); do signoff validate $$config || exit 1; done
	signoff lock
	$(MAKE) stage_inputs_check stage_inputs_bad

# the chip bench tests the partition where it stands, so coverage and mutants run once, at the partition
ci-function:
	signoff run signoff/fsi_core.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_DIR)/function_core
	signoff run signoff/radome_fsi.toml --only $(CI_CHIP_FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_DIR)/function_chip

# the bench runs outside the 12 of the bench configuration (design review R18 and R19, an edge at
# the full end of a sweep, short sweeps that end close together, SPI frames at the release of
# rst_n), the faulty cases of R19, of the SPAN_BAD event and of the last three runs, and the
# survivors of the second mutant draw
ci-bench:
	$(MAKE) restart_end restart_end_early start_edge_pop start_edge_pop_bad span_bad_event_bad \
	    full_end_edge short_trailers spi_reset_frame full_end_edge_bad short_trailers_bad spi_reset_frame_bad \
	    THREADS=$(CI_THREADS) RESTART_DIR=$(CI_DIR)/bench
	$(MAKE) survivor_mutants THREADS=$(CI_THREADS) SURVIVOR_DIR=$(CI_DIR)/survivors

# The partition through detailed placement: global placement, then the scan
# chains, which the early checks need stitched, since otherwise the scan
# inputs and the constraints on scan-data paths have nothing to judge.
ci-layout:
	$(MAKE) place_detail THREADS=$(CI_THREADS)
	python3 scripts/check_cells.py $(BUILD_DIR)/1_synth.v --top $(DESIGN_TOP)

# the last netlist of the layout above against the RTL
ci-equiv: ci-layout
	$(call equiv_job,$(BUILD_DIR)/8_place_detail.v)

# constraints of each level against its limits, before routing
ci-early: ci-layout
	$(PNR) flow/early_def.tcl > $(BUILD_DIR)/logs/early_def.log 2>&1
	signoff run signoff/fsi_core.toml --early $(BUILD_DIR)/8_place_detail_early.def -j $(CI_THREADS) --out $(CI_DIR)/early_core
	signoff run signoff/radome_fsi.toml --early $(CI_CHIP_NETLIST) -j $(CI_THREADS) --out $(CI_DIR)/early_chip

ci-floorplan: ci-layout
	$(MAKE) check_floorplan THREADS=$(CI_THREADS)
	$(MAKE) check_floorplan_bad THREADS=$(CI_THREADS)
