DESIGN_TOP := fsi_core
BUILD_DIR := build/$(DESIGN_TOP)
RTL_LIST ?= rtl/files.f
FUNC_SDC ?= sdc/fsi_core_func.sdc
BIST_SDC ?= sdc/fsi_core_bist.sdc
SHIFT_SDC ?= sdc/fsi_core_shift.sdc

include tools/tools.mk

comma := ,
empty :=
space := $(empty) $(empty)

# kit views, slow corner
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# the other corners, for hold repair and the timing views
STDCELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIBS := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
STDCELL_TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIBS := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                 $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# the platform technology LEF is the one sign-off reads
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

export DESIGN_TOP BUILD_DIR FUNC_SDC BIST_SDC SHIFT_SDC THREADS PLATFORM_DIR
export STDCELL_SLOW_LIB SRAM_SLOW_LIBS TECH_LEF STDCELL_LEF SRAM_LEFS
export STDCELL_FAST_LIB SRAM_FAST_LIBS STDCELL_TYP_LIB SRAM_TYP_LIBS

# sources named by the file list, relative to it
RTL_SOURCES = $(foreach source,$(shell sed -e "s@//.*@@" -e "s@#.*@@" $(RTL_LIST)),$(firstword $(wildcard $(dir $(RTL_LIST))$(source)) $(source)))

# equivalence: all clocks, functional mode
EQUIV_CLOCKS := clk_core adc_clk spi_sclk
EQUIV_CONSTANTS := scan_en: 0, test_mode: 0
EQUIV_RESET ?= rst_n: 0

STAGE = scripts/stage.sh $(BUILD_DIR)
MODE_SDCS = $(FUNC_SDC) $(BIST_SDC) $(SHIFT_SDC)

# A stage lists its scripts and constraints with every file that they source or read as
# constraints, hooks and the kit's RC settings included. Where the list cannot be
# found, the stage gets an input that does not exist and fails.
stage_inputs = $(or $(shell python3 scripts/stage_inputs.py $(1)),stage-inputs-unresolved)
flow_inputs = $(call stage_inputs,$(1) $(FUNC_SDC))
route_inputs = $(call stage_inputs,$(1) $(MODE_SDCS))

.PHONY: all place gpl synth floorplan scan_swap pdn place_global scan_stitch spares repair place_detail \
        cts repair_cts route_global route_detail eco route fill final gds views picture \
        check_floorplan check_floorplan_bad equiv clean

all: place

place: place_detail check_floorplan

gpl: place_global

synth:
	@$(STAGE) synth $(BUILD_DIR)/1_synth.v $(RTL_LIST) $(RTL_SOURCES) $(call stage_inputs,tools/synth.tcl $(FUNC_SDC)) tools/tools.mk -- \
	    $(SYNTH) $(RTL_LIST) $(FUNC_SDC) $(BUILD_DIR)

floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/1_synth.v $(call flow_inputs,flow/floorplan.tcl) -- \
	    $(PNR) flow/floorplan.tcl

scan_swap: floorplan
	@$(STAGE) scan_swap $(BUILD_DIR)/3_scan_swap.odb $(BUILD_DIR)/2_floorplan.odb $(call flow_inputs,flow/scan_swap.tcl) -- \
	    $(PNR) flow/scan_swap.tcl

pdn: scan_swap
	@$(STAGE) pdn $(BUILD_DIR)/4_pdn.odb $(BUILD_DIR)/3_scan_swap.odb $(call flow_inputs,flow/pdn.tcl) -- \
	    $(PNR) flow/pdn.tcl

place_global: pdn
	@$(STAGE) place_global $(BUILD_DIR)/5_place_global.odb $(BUILD_DIR)/4_pdn.odb $(call flow_inputs,flow/place_global.tcl) -- \
	    $(PNR) flow/place_global.tcl

scan_stitch: place_global
	@$(STAGE) scan_stitch $(BUILD_DIR)/6_scan_stitch.odb $(BUILD_DIR)/5_place_global.odb $(call flow_inputs,flow/scan_stitch.tcl) -- \
	    $(PNR) flow/scan_stitch.tcl

spares: scan_stitch
	@$(STAGE) spares $(BUILD_DIR)/6_spares.odb $(BUILD_DIR)/6_scan_stitch.odb $(call flow_inputs,flow/spares.tcl) -- \
	    $(PNR) flow/spares.tcl

repair: spares
	@$(STAGE) repair $(BUILD_DIR)/7_repair.odb $(BUILD_DIR)/6_spares.odb $(call flow_inputs,flow/repair.tcl) -- \
	    $(PNR) flow/repair.tcl

place_detail: repair
	@$(STAGE) place_detail $(BUILD_DIR)/8_place_detail.odb $(BUILD_DIR)/7_repair.odb $(call flow_inputs,flow/place_detail.tcl) -- \
	    $(PNR) flow/place_detail.tcl

cts: place_detail
	@$(STAGE) cts $(BUILD_DIR)/9_cts.odb $(BUILD_DIR)/8_place_detail.odb $(call route_inputs,flow/cts.tcl) -- \
	    $(PNR) flow/cts.tcl

repair_cts: cts
	@$(STAGE) repair_cts $(BUILD_DIR)/10_repair_cts.odb $(BUILD_DIR)/9_cts.odb $(call route_inputs,flow/repair_cts.tcl) -- \
	    $(PNR) flow/repair_cts.tcl

route_global: repair_cts
	@$(STAGE) route_global $(BUILD_DIR)/11_route_global.odb $(BUILD_DIR)/10_repair_cts.odb $(call route_inputs,flow/route_global.tcl) -- \
	    $(PNR) flow/route_global.tcl

route_detail: route_global
	@$(STAGE) route_detail $(BUILD_DIR)/12_route_detail.odb $(BUILD_DIR)/11_route_global.odb $(call route_inputs,flow/route_detail.tcl) -- \
	    $(PNR) flow/route_detail.tcl

eco: route_detail
	@$(STAGE) eco $(BUILD_DIR)/13_eco.odb $(BUILD_DIR)/12_route_detail.odb $(call route_inputs,flow/eco.tcl) -- \
	    $(PNR) flow/eco.tcl

route: eco

fill: eco
	@$(STAGE) fill $(BUILD_DIR)/14_fill.odb $(BUILD_DIR)/13_eco.odb $(call route_inputs,flow/fill.tcl) -- \
	    $(PNR) flow/fill.tcl

final: fill
	@$(STAGE) final $(BUILD_DIR)/final.odb $(BUILD_DIR)/14_fill.odb $(call route_inputs,flow/final.tcl) -- \
	    $(PNR) flow/final.tcl

# the kit's layer map, copied beside the layout
LAYER_MAP := $(BUILD_DIR)/sg13g2.map
GDS_LIBRARIES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
                 $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

gds: final
	@mkdir -p $(BUILD_DIR)
	cp $(PLATFORM_DIR)/sg13g2.map $(LAYER_MAP)
	@$(STAGE) gds $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def scripts/merge_gds.py $(LAYER_MAP) -- \
	    $(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD_DIR)/final.def --map $(LAYER_MAP) --top $(DESIGN_TOP) \
	    $(addprefix --lef ,$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
	    -o $(BUILD_DIR)/final.gds

VIEW_MODES := func shift bist
VIEW_CORNERS := slow typ fast
VIEW_TARGETS := $(foreach mode,$(VIEW_MODES),$(addprefix views_$(mode)_,$(VIEW_CORNERS)))

views: $(VIEW_TARGETS)

# each mode's constraints as the flow reads them, without the driving cells
views_sdc_%: final
	@VIEW_MODE=$* $(STAGE) views_sdc_$* $(BUILD_DIR)/final_views_$*.sdc $(BUILD_DIR)/final.odb \
	    $(call route_inputs,flow/views_sdc.tcl) -- \
	    $(PNR) flow/views_sdc.tcl

$(foreach mode,$(VIEW_MODES),$(eval $(addprefix views_$(mode)_,$(VIEW_CORNERS)): views_sdc_$(mode)))

# one session for each mode and corner, named views_MODE_CORNER
.PHONY: $(VIEW_TARGETS)
view_mode = $(firstword $(subst _, ,$*))
view_corner = $(lastword $(subst _, ,$*))

$(VIEW_TARGETS): views_%:
	@VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) \
	    $(STAGE) views_$* $(BUILD_DIR)/views/$(DESIGN_TOP)_$*.lib $(BUILD_DIR)/final.odb \
	    $(BUILD_DIR)/final_views_$(view_mode).sdc $(BUILD_DIR)/final_$(view_corner).spef \
	    $(call route_inputs,flow/views.tcl) -- \
	    $(PNR) flow/views.tcl

# the layout drawn by OpenROAD's own viewer from the DEF, since the router draws none
PICTURE := $(BUILD_DIR)/$(DESIGN_TOP).png

picture:
	@test -f $(BUILD_DIR)/final.def || { echo "picture: $(BUILD_DIR)/final.def is missing, run make gds first"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$(PICTURE) \
	    PICTURE_SMALL=$(BUILD_DIR)/$(DESIGN_TOP)_small.png \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/picture.log; exit 1; }
	@test -s $(PICTURE) || { echo "picture: $(PICTURE) was not written"; exit 1; }
	python3 scripts/png_note.py $(BUILD_DIR)/$(DESIGN_TOP)_small.png doc/fsi_core_layout.png \
	    "generated by make picture (flow/picture.tcl) from build/fsi_core/final.def"

check_floorplan: place_detail
	CHECK_DEF=$(BUILD_DIR)/8_place_detail.def $(PNR) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|info|FAIL|floorplan check)' $(BUILD_DIR)/logs/check_floorplan.log; exit $$status

# a floorplan with a turned and a moved macro, a cell in a halo, a pin on the wrong side, short chains,
# a core far too large for its cells, a spare group that is short of cells, loaded, on a chain and far
# from its unit, and no revision ties
check_floorplan_bad:
	@mkdir -p $(BUILD_DIR)/logs
	CHECK_DEF=tests/cases/floorplan_bad.def $(PNR) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E '^(ok|info|FAIL|floorplan check)' $(BUILD_DIR)/logs/check_floorplan_bad.log; \
	    if [ $$status -eq 0 ]; then echo "the check passed a bad floorplan"; exit 1; fi; \
	    grep -q '^FAIL  utilization' $(BUILD_DIR)/logs/check_floorplan_bad.log || { echo "the utilization line passed"; exit 1; }; \
	    for rule in 'groups, planned' 'not on a tie of its group' 'drives a load' 'is on a scan chain' 'has 0 sg13g2_mux2_1' \
	        'registers of regs within' 'every cell within' 'not fixed'; do \
	        grep -q "^FAIL  spares: .*$$rule" $(BUILD_DIR)/logs/check_floorplan_bad.log || { echo "the spare rule '$$rule' passed"; exit 1; }; done; \
	    grep -q '^FAIL  revision ties' $(BUILD_DIR)/logs/check_floorplan_bad.log || { echo "the revision ties passed"; exit 1; }; \
	    grep -q '^floorplan check: [0-9]* failures' $(BUILD_DIR)/logs/check_floorplan_bad.log

# every stage of both levels and of the ECO lists all that its scripts and constraints source,
# judged on a dry run of make
STAGE_TARGETS := gds views chip_gds eco_gds eco_views chip_eco

.PHONY: stage_inputs_check stage_inputs_bad

stage_inputs_check:
	@mkdir -p $(BUILD_DIR)/logs
	@mkdir -p $(BUILD_DIR)/stage_inputs && touch $(BUILD_DIR)/stage_inputs/fsi_core.lef
	$(MAKE) --no-print-directory -n -B -k $(STAGE_TARGETS) PARTITION_VIEWS=$(BUILD_DIR)/stage_inputs \
	    > $(BUILD_DIR)/logs/stage_inputs_dry.log 2> /dev/null || true
	python3 scripts/stage_inputs.py --check $(BUILD_DIR)/logs/stage_inputs_dry.log $(BUILD_DIR) build/radome_fsi \
	    build/fsi_core_eco build/radome_fsi_eco > $(BUILD_DIR)/logs/stage_inputs.log; \
	    status=$$?; grep -v '^ok' $(BUILD_DIR)/logs/stage_inputs.log; exit $$status

# stage lines of release 2.0, whose constraints and scripts source files that they leave out, a
# script that sources a file by a name that cannot be resolved, and a build folder with no stage
stage_inputs_bad:
	@mkdir -p $(BUILD_DIR)/logs
	@python3 scripts/stage_inputs.py --check tests/cases/stage_inputs_bad.log build/fsi_core build/fsi_core_eco \
	    > $(BUILD_DIR)/logs/stage_inputs_bad.log; \
	    status=$$?; cat $(BUILD_DIR)/logs/stage_inputs_bad.log; \
	    if [ $$status -eq 0 ]; then echo "stage_inputs_bad: the check passed lists that leave files out"; exit 1; fi; \
	    for line in 'synth: not listed: sdc/fsi_core_operating.sdc sdc/derate.sdc' 'place_detail: not listed:.* tools/pnr_hooks.tcl' \
	        'timing: not listed: sdc/radome_fsi_operating.sdc' 'unresolved: tests/cases/stage_inputs_bad.tcl:2: cannot resolve' \
	        'build/fsi_core_eco: no stage line'; do \
	        grep -q "^FAIL .*$$line" $(BUILD_DIR)/logs/stage_inputs_bad.log || { echo "stage_inputs_bad: no failure for '$$line'"; exit 1; }; done; \
	    echo "stage_inputs_bad: fails as planned"

equiv: synth
	$(call equiv_job,$(BUILD_DIR)/1_synth.v)

clean:
	rm -rf $(BUILD_DIR)

include ci.mk
include chip.mk
include checks.mk
include results.mk
include power_modes.mk
include signoff.mk
include handoff.mk
include fill_timing.mk
include proofs.mk
include eco.mk
include survivor_bench.mk
