# chip assembly: pad ring, power grid and pad-to-partition routing around u_core

CHIP_TOP := radome_fsi
CHIP_DIR := build/$(CHIP_TOP)
CHIP_THREADS ?= 4
CHIP_STAGE = scripts/stage.sh $(CHIP_DIR)
CHIP_FLOW = flow/chip/settings.tcl flow/chip/load.tcl

IO_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
IO_GDS := $(KIT)/sg13g2_io/gds/sg13g2_io.gds
IO_SLOW_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
STDCELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
BONDPAD_LEF := $(PLATFORM_DIR)/lef/bondpad_70x70.lef
BONDPAD_GDS := $(PLATFORM_DIR)/gds/bondpad_70x70.gds
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# partition views: its hand-off once written, else an early abstract of its placed database
PARTITION_DIR := build/fsi_core
ifneq ($(wildcard $(PARTITION_DIR)/fsi_core.lef),)
PARTITION_SOURCE_LEF := $(PARTITION_DIR)/fsi_core.lef
PARTITION_SLOW_LIB := $(PARTITION_DIR)/fsi_core_slow.lib
else
PARTITION_SOURCE_LEF := $(CHIP_DIR)/early/fsi_core.lef
PARTITION_SLOW_LIB := $(CHIP_DIR)/early/fsi_core_slow.lib
endif
PARTITION_LEF := $(CHIP_DIR)/fsi_core.lef
PARTITION_GDS := $(wildcard $(PARTITION_DIR)/final.gds)

export IO_LEF IO_SLOW_LIB BONDPAD_LEF PARTITION_LEF PARTITION_SLOW_LIB

CHIP_TARGETS := chip_views chip_synth chip_floorplan chip_route chip_image chip_doc_image chip_gds chip_drc
.PHONY: $(CHIP_TARGETS)
$(CHIP_TARGETS): THREADS = $(CHIP_THREADS)

$(CHIP_DIR)/early/fsi_core.lef: $(PARTITION_DIR)/8_place_detail.odb flow/chip/abstract.tcl
	@$(CHIP_STAGE) abstract $@ $^ -- $(PNR) flow/chip/abstract.tcl

$(PARTITION_LEF): $(PARTITION_SOURCE_LEF) flow/chip/clip_lef.tcl
	tclsh flow/chip/clip_lef.tcl $< $@

chip_views: $(PARTITION_LEF)

chip_synth: chip_views
	@$(CHIP_STAGE) synth $(CHIP_DIR)/1_synth.v rtl/radome_fsi.v $(PARTITION_SLOW_LIB) tools/synth_chip.tcl -- \
	    $(SYNTH_EXE) tools/synth_chip.tcl rtl/radome_fsi.v $(CHIP_DIR)

chip_floorplan: chip_synth
	@$(CHIP_STAGE) floorplan $(CHIP_DIR)/2_floorplan.odb $(CHIP_DIR)/1_synth.v $(PARTITION_LEF) flow/chip/floorplan.tcl $(CHIP_FLOW) -- \
	    $(PNR) flow/chip/floorplan.tcl
	@$(CHIP_STAGE) pdn $(CHIP_DIR)/3_pdn.odb $(CHIP_DIR)/2_floorplan.odb flow/chip/pdn.tcl $(CHIP_FLOW) -- \
	    $(PNR) flow/chip/pdn.tcl

chip_route: chip_floorplan
	@$(CHIP_STAGE) route $(CHIP_DIR)/4_route.odb $(CHIP_DIR)/3_pdn.odb flow/chip/route.tcl $(CHIP_FLOW) -- \
	    $(PNR) flow/chip/route.tcl
	@$(CHIP_STAGE) timing $(CHIP_DIR)/reports/timing.rpt $(CHIP_DIR)/4_route.odb flow/chip/timing.tcl $(CHIP_FLOW) sdc/radome_fsi_func.sdc -- \
	    $(PNR) flow/chip/timing.tcl
	@$(CHIP_STAGE) ir $(CHIP_DIR)/ir/VDD.voltage.csv $(CHIP_DIR)/4_route.odb flow/chip/ir.tcl $(CHIP_FLOW) -- \
	    $(PNR) flow/chip/ir.tcl
	@grep -E '^(wns|tns)' $(CHIP_DIR)/reports/timing.rpt
	@grep -E 'Percentage drop' $(CHIP_DIR)/logs/ir.log
	@$(MAKE) --no-print-directory chip_image

# picture from the DEF, since the viewer cannot read the router's database
chip_image:
	QT_QPA_PLATFORM=offscreen CHIP_IMAGE_DEF=$(CHIP_DIR)/final.def CHIP_IMAGE=$(CHIP_DIR)/$(CHIP_TOP).png CHIP_IMAGE_PIXELS=1600 \
	    openroad -no_splash -exit flow/chip/image.tcl > $(CHIP_DIR)/logs/image.log 2>&1

# seal ring over the whole die, from the DEF's die area in microns. The seal ring script
# draws its width along y and its height along x, so the two are passed swapped.
CHIP_DIE_SIZE = $(shell awk '/^DIEAREA/ {printf "-rd width=%.3f -rd height=%.3f", $$8 / 1000, $$7 / 1000}' $(CHIP_DIR)/final.def)

# the small copy in the documents
chip_doc_image:
	QT_QPA_PLATFORM=offscreen CHIP_IMAGE_DEF=$(CHIP_DIR)/final.def CHIP_IMAGE=doc/$(CHIP_TOP)_layout.png CHIP_IMAGE_PIXELS=700 \
	    openroad -no_splash -exit flow/chip/image.tcl > $(CHIP_DIR)/logs/doc_image.log 2>&1

chip_gds: chip_route
	@$(CHIP_STAGE) merge $(CHIP_DIR)/merged.gds $(CHIP_DIR)/final.def flow/chip/merge.py $(PARTITION_GDS) -- \
	    env DEF=$(CHIP_DIR)/final.def OUT=$(CHIP_DIR)/merged.gds MAP=$(PLATFORM_DIR)/sg13g2.map \
	    LEFS="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(PARTITION_LEF)" \
	    GDS_FILES="$(STDCELL_GDS) $(IO_GDS) $(BONDPAD_GDS) $(PARTITION_GDS)" $(PYTHON_EXE) flow/chip/merge.py
	@$(CHIP_STAGE) sealring $(CHIP_DIR)/sealed.gds $(CHIP_DIR)/merged.gds -- \
	    env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz \
	    -r $(KLAYOUT_TECH)/tech/scripts/sealring.py $(CHIP_DIE_SIZE) \
	    -rd input=$(CHIP_DIR)/merged.gds -rd output=$(CHIP_DIR)/sealed.gds
	@$(CHIP_STAGE) fill $(CHIP_DIR)/final.gds $(CHIP_DIR)/sealed.gds flow/chip/fill.py -- \
	    env IN=$(CHIP_DIR)/sealed.gds OUT=$(CHIP_DIR)/final.gds THREADS=$(CHIP_THREADS) $(PYTHON_EXE) flow/chip/fill.py

# the kit's rule deck on the chip; the extra rules run on one core only
chip_drc:
	rm -rf $(CHIP_DIR)/drc && mkdir -p $(CHIP_DIR)/drc
	cd $(CHIP_DIR)/drc && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) $(PYTHON_EXE) $(KLAYOUT_TECH)/tech/drc/run_drc.py \
	    --path=$(abspath $(CHIP_DIR)/final.gds) --topcell=$(CHIP_TOP) --run_dir=$(abspath $(CHIP_DIR)/drc) \
	    --mp=$(CHIP_THREADS) --density_thr=$(CHIP_THREADS) --disable_extra_rules > drc.log 2>&1; status=$$?; tail -5 drc.log; exit $$status
