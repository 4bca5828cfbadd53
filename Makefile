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
FLOW_COMMON = flow/settings.tcl flow/load.tcl $(FUNC_SDC)
MODE_SDCS = $(FUNC_SDC) $(BIST_SDC) $(SHIFT_SDC) sdc/fsi_core_operating.sdc sdc/derate.sdc
ROUTE_COMMON = flow/settings.tcl flow/load.tcl $(MODE_SDCS)

.PHONY: all place gpl synth floorplan scan_swap pdn place_global scan_stitch repair place_detail \
        cts repair_cts \
        check_floorplan check_floorplan_bad equiv clean

all: place

place: place_detail check_floorplan

gpl: place_global

synth:
	@$(STAGE) synth $(BUILD_DIR)/1_synth.v $(RTL_LIST) $(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk -- \
	    $(SYNTH) $(RTL_LIST) $(FUNC_SDC) $(BUILD_DIR)

floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) -- \
	    $(PNR) flow/floorplan.tcl

scan_swap: floorplan
	@$(STAGE) scan_swap $(BUILD_DIR)/3_scan_swap.odb $(BUILD_DIR)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) -- \
	    $(PNR) flow/scan_swap.tcl

pdn: scan_swap
	@$(STAGE) pdn $(BUILD_DIR)/4_pdn.odb $(BUILD_DIR)/3_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON) -- \
	    $(PNR) flow/pdn.tcl

place_global: pdn
	@$(STAGE) place_global $(BUILD_DIR)/5_place_global.odb $(BUILD_DIR)/4_pdn.odb flow/place_global.tcl $(FLOW_COMMON) -- \
	    $(PNR) flow/place_global.tcl

scan_stitch: place_global
	@$(STAGE) scan_stitch $(BUILD_DIR)/6_scan_stitch.odb $(BUILD_DIR)/5_place_global.odb flow/scan_stitch.tcl $(FLOW_COMMON) -- \
	    $(PNR) flow/scan_stitch.tcl

repair: scan_stitch
	@$(STAGE) repair $(BUILD_DIR)/7_repair.odb $(BUILD_DIR)/6_scan_stitch.odb flow/repair.tcl $(FLOW_COMMON) -- \
	    $(PNR) flow/repair.tcl

place_detail: repair
	@$(STAGE) place_detail $(BUILD_DIR)/8_place_detail.odb $(BUILD_DIR)/7_repair.odb flow/place_detail.tcl $(FLOW_COMMON) -- \
	    $(PNR) flow/place_detail.tcl

cts: place_detail
	@$(STAGE) cts $(BUILD_DIR)/9_cts.odb $(BUILD_DIR)/8_place_detail.odb flow/cts.tcl $(ROUTE_COMMON) -- \
	    $(PNR) flow/cts.tcl

repair_cts: cts
	@$(STAGE) repair_cts $(BUILD_DIR)/10_repair_cts.odb $(BUILD_DIR)/9_cts.odb flow/repair_cts.tcl $(ROUTE_COMMON) -- \
	    $(PNR) flow/repair_cts.tcl

check_floorplan: place_detail
	CHECK_DEF=$(BUILD_DIR)/8_place_detail.def $(PNR) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|info|FAIL|floorplan check)' $(BUILD_DIR)/logs/check_floorplan.log; exit $$status

# a floorplan with a turned and a moved macro, a cell in a halo, a pin on the wrong side and short chains
check_floorplan_bad:
	@mkdir -p $(BUILD_DIR)/logs
	CHECK_DEF=tests/cases/floorplan_bad.def $(PNR) scripts/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E '^(ok|info|FAIL|floorplan check)' $(BUILD_DIR)/logs/check_floorplan_bad.log; \
	    if [ $$status -eq 0 ]; then echo "the check passed a bad floorplan"; exit 1; fi; \
	    grep -q '^floorplan check: [0-9]* failures' $(BUILD_DIR)/logs/check_floorplan_bad.log

equiv: synth
	$(call equiv_job,$(BUILD_DIR)/1_synth.v)

clean:
	rm -rf $(BUILD_DIR)

include ci.mk
include chip.mk
include checks.mk
