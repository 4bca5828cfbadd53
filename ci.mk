# checks run on every landing

CI_THREADS ?= 4
CI_DIR := build/ci
CI_CHIP_NETLIST ?= rtl/radome_fsi.v
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_CHIP_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: ci ci-sources ci-function ci-layout ci-equiv ci-early ci-floorplan

ci: ci-sources ci-function ci-layout ci-equiv ci-early ci-floorplan

ci-sources:
	python3 scripts/design_files.py
	for config in signoff/*.toml; do signoff validate $$config || exit 1; done
	signoff lock

# the chip bench tests the partition where it stands, so coverage and mutants run once, at the partition
ci-function:
	signoff run signoff/fsi_core.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_DIR)/function_core
	signoff run signoff/radome_fsi.toml --only $(CI_CHIP_FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_DIR)/function_chip

# the partition through global placement
ci-layout:
	$(MAKE) gpl THREADS=$(CI_THREADS)
	python3 scripts/check_cells.py $(BUILD_DIR)/1_synth.v --top $(DESIGN_TOP)

# the last netlist of the layout above against the RTL
ci-equiv: ci-layout
	NETLIST_STAGE=5_place_global $(PNR) flow/netlist.tcl > $(BUILD_DIR)/logs/netlist.log 2>&1
	$(MAKE) synth THREADS=$(CI_THREADS)
	$(call equiv_job,$(BUILD_DIR)/5_place_global.v)

# constraints of each level against its limits, before routing
ci-early: ci-layout
	signoff run signoff/fsi_core.toml --early $(BUILD_DIR)/5_place_global.def -j $(CI_THREADS) --out $(CI_DIR)/early_core
	signoff run signoff/radome_fsi.toml --early $(CI_CHIP_NETLIST) -j $(CI_THREADS) --out $(CI_DIR)/early_chip

ci-floorplan: ci-layout
	$(MAKE) check_floorplan THREADS=$(CI_THREADS)
	$(MAKE) check_floorplan_bad THREADS=$(CI_THREADS)
