# The functional ECO stage, for the next change on the routed release 2.0 partition. rtl/,
# the stage scripts and the constraints stay as released; every change of the RTL, the model
# and the bench is a patch in eco/, applied to a copy under build/. Release 2.0 has none.

ECO_SRC := build/eco_src
ECO_DIR := build/$(DESIGN_TOP)_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAGE = scripts/stage.sh $(ECO_DIR)
ECO_RTL_LIST := $(ECO_SRC)/rtl/files.f
ECO_RTL_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))

.PHONY: eco_sources eco_synth eco_netlist eco_route eco_fill eco_final eco_gds eco_views

# the released sources with every patch applied
eco_sources:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch --quiet --batch --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || { echo "eco_sources: $$patch does not apply"; exit 1; }; done
	cd $(ECO_SRC) && python3 model/gen_cases.py > /dev/null
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $(ECO_RTL_LIST)
	@echo "eco_sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco_synth: eco_sources
	@$(ECO_STAGE) synth $(ECO_DIR)/1_synth.v $(ECO_RTL_LIST) $(ECO_RTL_SOURCES) $(call stage_inputs,tools/synth.tcl $(FUNC_SDC)) tools/tools.mk -- \
	    $(SYNTH) $(ECO_RTL_LIST) $(FUNC_SDC) $(ECO_DIR)

# The patch: the gates that the new netlist needs beyond the routed one, found by
# function with registers matched by name
ECO_LIBS := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)

eco_netlist: eco_synth
	@mkdir -p $(ECO_DIR)/reports
	@$(ECO_STAGE) patch $(ECO_DIR)/eco_patch.tcl $(BUILD_DIR)/final.v $(ECO_DIR)/1_synth.v scripts/eco_patch.py -- \
	    python3 scripts/eco_patch.py --routed $(BUILD_DIR)/final.v --new $(ECO_DIR)/1_synth.v $(addprefix --lib ,$(ECO_LIBS)) \
	    --hold scan_en=0 test_mode=0 -o $(ECO_DIR)/eco_patch.tcl --report $(ECO_DIR)/reports/eco_patch.rpt
	@sed -n '/^sinks/,/^cells copied/p' $(ECO_DIR)/reports/eco_patch.rpt

# the routed partition with the patch placed and routed
eco_route: eco_netlist
	@mkdir -p $(ECO_DIR)/reports
	@cmp -s $(BUILD_DIR)/final.odb $(ECO_DIR)/eco_start.odb || cp $(BUILD_DIR)/final.odb $(ECO_DIR)/eco_start.odb
	@$(ECO_STAGE) route $(ECO_DIR)/13_eco.odb $(ECO_DIR)/eco_start.odb $(ECO_DIR)/eco_patch.tcl $(call route_inputs,flow/eco_patch.tcl) -- \
	    env BUILD_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/eco_patch.tcl $(PNR) flow/eco_patch.tcl
	@grep '^eco:' $(ECO_DIR)/logs/route.log

# fill, final database, GDS and views of the ECO, by the released stage scripts
ECO_RUN = env BUILD_DIR=$(ECO_DIR) $(PNR)

eco_fill: eco_route
	@$(ECO_STAGE) fill $(ECO_DIR)/14_fill.odb $(ECO_DIR)/13_eco.odb $(call route_inputs,flow/fill.tcl) -- \
	    $(ECO_RUN) flow/fill.tcl

eco_final: eco_fill
	@$(ECO_STAGE) final $(ECO_DIR)/final.odb $(ECO_DIR)/14_fill.odb $(call route_inputs,flow/final.tcl) -- \
	    $(ECO_RUN) flow/final.tcl

eco_gds: eco_final
	cp $(PLATFORM_DIR)/sg13g2.map $(ECO_DIR)/sg13g2.map
	@$(ECO_STAGE) gds $(ECO_DIR)/final.gds $(ECO_DIR)/final.def scripts/merge_gds.py $(ECO_DIR)/sg13g2.map -- \
	    $(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_DIR)/final.def --map $(ECO_DIR)/sg13g2.map --top $(DESIGN_TOP) \
	    $(addprefix --lef ,$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	    -o $(ECO_DIR)/final.gds

ECO_VIEW_TARGETS := $(addprefix eco_,$(VIEW_TARGETS))

eco_views: $(ECO_VIEW_TARGETS)

eco_views_sdc_%: eco_final
	@VIEW_MODE=$* $(ECO_STAGE) views_sdc_$* $(ECO_DIR)/final_views_$*.sdc $(ECO_DIR)/final.odb \
	    $(call route_inputs,flow/views_sdc.tcl) -- \
	    $(ECO_RUN) flow/views_sdc.tcl

$(foreach mode,$(VIEW_MODES),$(eval $(addprefix eco_views_$(mode)_,$(VIEW_CORNERS)): eco_views_sdc_$(mode)))

# one session for each mode and corner
$(ECO_VIEW_TARGETS): eco_views_%:
	@VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) \
	    $(ECO_STAGE) views_$* $(ECO_DIR)/views/$(DESIGN_TOP)_$*.lib $(ECO_DIR)/final.odb \
	    $(ECO_DIR)/final_views_$(view_mode).sdc $(ECO_DIR)/final_$(view_corner).spef \
	    $(call route_inputs,flow/views.tcl) -- \
	    $(ECO_RUN) flow/views.tcl
.PHONY: $(ECO_VIEW_TARGETS)

# The chip around the ECO partition: the released chip database as it was
# placed and routed, the ECO partition's abstract (which must equal the old one),
# views and GDS, and the seal ring and fill drawn again over the new partition.
CHIP_ECO_DIR := build/$(CHIP_TOP)_eco
CHIP_ECO_STAGE = scripts/stage.sh $(CHIP_ECO_DIR)
CHIP_ECO_ENV = env CHIP_DIR=$(CHIP_ECO_DIR) PARTITION_LEF=$(CHIP_ECO_DIR)/fsi_core.lef \
    PARTITION_SLOW_LIB=$(ECO_DIR)/views/fsi_core_func_slow.lib THREADS=$(CHIP_THREADS)
CHIP_ECO_KEPT := 1_synth.v 2_floorplan.odb 2_floorplan.def 3_pdn.odb 3_pdn.def 4_route.odb 4_route.def final.v

.PHONY: chip_eco chip_eco_start chip_eco_image

chip_eco_start: eco_views
	@mkdir -p $(CHIP_ECO_DIR)/logs $(CHIP_ECO_DIR)/reports
	@for file in $(CHIP_ECO_KEPT); do \
	    test -s $(CHIP_DIR)/$$file || { echo "chip_eco: $(CHIP_DIR)/$$file is missing, run make chip_gds first"; exit 1; }; \
	    cmp -s $(CHIP_DIR)/$$file $(CHIP_ECO_DIR)/$$file || cp $(CHIP_DIR)/$$file $(CHIP_ECO_DIR)/$$file; done
	tclsh flow/chip/clip_lef.tcl $(ECO_DIR)/views/fsi_core.lef $(CHIP_ECO_DIR)/fsi_core.lef
# The chip's DEF is the released one with a line that names the revision. Sign-off
# refuses a frozen start that is the same file as the final layout, and the
# chip's own layout does not change.
	{ head -1 $(CHIP_DIR)/final.def; echo "# the released chip around the ECO partition"; \
	    tail -n +2 $(CHIP_DIR)/final.def; } > $(CHIP_ECO_DIR)/final.def.new
	cmp -s $(CHIP_ECO_DIR)/final.def.new $(CHIP_ECO_DIR)/final.def && rm $(CHIP_ECO_DIR)/final.def.new \
	    || mv $(CHIP_ECO_DIR)/final.def.new $(CHIP_ECO_DIR)/final.def
	@cmp -s $(CHIP_DIR)/fsi_core.lef $(CHIP_ECO_DIR)/fsi_core.lef \
	    || { echo "chip_eco: the ECO partition's abstract differs from the released one"; exit 1; }

chip_eco: chip_eco_start
	@$(CHIP_ECO_STAGE) timing $(CHIP_ECO_DIR)/reports/timing.rpt $(CHIP_ECO_DIR)/4_route.odb $(ECO_DIR)/views/fsi_core_func_slow.lib \
	    $(call stage_inputs,flow/chip/timing.tcl) -- \
	    $(CHIP_ECO_ENV) $(PNR) flow/chip/timing.tcl
	@$(CHIP_ECO_STAGE) ir $(CHIP_ECO_DIR)/ir/VDD.voltage.csv $(CHIP_ECO_DIR)/4_route.odb $(call stage_inputs,flow/chip/ir.tcl) -- \
	    $(CHIP_ECO_ENV) $(PNR) flow/chip/ir.tcl
	@grep -E '^(wns|tns)' $(CHIP_ECO_DIR)/reports/timing.rpt
	@$(CHIP_ECO_STAGE) merge $(CHIP_ECO_DIR)/merged.gds $(CHIP_ECO_DIR)/final.def flow/chip/merge.py $(ECO_DIR)/final.gds -- \
	    env DEF=$(CHIP_ECO_DIR)/final.def OUT=$(CHIP_ECO_DIR)/merged.gds MAP=$(PLATFORM_DIR)/sg13g2.map \
	    LEFS="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(abspath $(CHIP_ECO_DIR)/fsi_core.lef)" \
	    GDS_FILES="$(STDCELL_GDS) $(IO_GDS) $(BONDPAD_GDS) $(ECO_DIR)/final.gds" $(PYTHON_EXE) flow/chip/merge.py
	@$(CHIP_ECO_STAGE) sealring $(CHIP_ECO_DIR)/sealed.gds $(CHIP_ECO_DIR)/merged.gds -- \
	    env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	    -r $(KLAYOUT_TECH)/tech/scripts/sealring.py $(CHIP_DIE_SIZE) \
	    -rd input=$(CHIP_ECO_DIR)/merged.gds -rd output=$(CHIP_ECO_DIR)/sealed.gds
	@$(CHIP_ECO_STAGE) fill $(CHIP_ECO_DIR)/final.gds $(CHIP_ECO_DIR)/sealed.gds flow/chip/fill.py -- \
	    env IN=$(CHIP_ECO_DIR)/sealed.gds OUT=$(CHIP_ECO_DIR)/final.gds THREADS=$(CHIP_THREADS) $(PYTHON_EXE) flow/chip/fill.py

# the committed [frozen] exceptions must be those of the ECO just built; a change
# commits them as signoff/fsi_core_eco.frozen.toml with its sign-off configuration
ECO_FROZEN ?= signoff/fsi_core_eco.frozen.toml

.PHONY: eco_frozen_check

eco_frozen_check:
	python3 scripts/eco_frozen.py $(ECO_DIR)/reports/eco_patch.txt --start $(BUILD_DIR)/final.def \
	    --scan-cells $(shell sed -n 's/^set scan_cells {\(.*\)}$$/\1/p' flow/settings.tcl) -o $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN) \
	    || { diff $(ECO_DIR)/frozen.toml $(ECO_FROZEN) | head; echo "eco_frozen_check: $(ECO_FROZEN) differs from the ECO's report"; exit 1; }

# the ECO's routed netlist against the ECO's RTL, with the hints of its synthesis
.PHONY: eco_equiv equiv_netlist

eco_equiv:
	$(MAKE) equiv_netlist BUILD_DIR=$(ECO_DIR) RTL_LIST=$(ECO_RTL_LIST) EQUIV_NETLIST=$(ECO_DIR)/final.v

equiv_netlist:
	$(call equiv_job,$(EQUIV_NETLIST))

# faulty cases, on a built ECO: an exception list that lacks one removed cell, and the
# ECO's routed netlist against the released RTL
.PHONY: eco_frozen_check_bad eco_equiv_bad

eco_frozen_check_bad:
	@mkdir -p build/eco_bad
	sed '/^except = \[/{n;d}' $(ECO_FROZEN) > build/eco_bad/frozen.toml
	@! cmp -s $(ECO_FROZEN) build/eco_bad/frozen.toml || { echo "eco_frozen_check_bad: the fault did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory eco_frozen_check ECO_FROZEN=build/eco_bad/frozen.toml > build/eco_bad/frozen.log 2>&1; then \
	    echo "eco_frozen_check_bad: an exception list without a removed cell passed"; exit 1; fi
	@grep -q "differs from the ECO's report" build/eco_bad/frozen.log && echo "eco_frozen_check_bad: fails as planned"

eco_equiv_bad:
	@mkdir -p build/eco_bad
	@if $(MAKE) --no-print-directory equiv_netlist BUILD_DIR=$(ECO_DIR) RTL_LIST=rtl/files.f EQUIV_NETLIST=$(ECO_DIR)/final.v \
	    EQUIV_DIR=$(realpath build/eco_bad)/equiv > build/eco_bad/equiv.log 2>&1; then \
	    echo "eco_equiv_bad: the ECO's netlist passed against the released RTL"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" build/eco_bad/equiv.log && echo "eco_equiv_bad: fails as planned"
