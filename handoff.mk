# hand-off of both levels, one folder each, with a manifest

HANDOFF_DIR ?= build/handoff
HANDOFF_CORE = $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_CHIP = $(HANDOFF_DIR)/$(CHIP_TOP)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODES := func bist shift

# the built layouts the folders are taken from
HANDOFF_CORE_SOURCE ?= $(BUILD_DIR)
HANDOFF_CHIP_SOURCE ?= $(CHIP_DIR)
HANDOFF_VIEWS = $(HANDOFF_CORE_SOURCE)/views
HANDOFF_CHIP_LEF = $(HANDOFF_CHIP_SOURCE)/$(notdir $(PARTITION_LEF))

# timing views per mode and corner where they exist, else per corner
HANDOFF_MODE_LIBS = $(wildcard $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/$(DESIGN_TOP)_$(mode)_$(corner).lib)))
HANDOFF_CORNER_LIBS = $(wildcard $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/$(DESIGN_TOP)_$(corner).lib))
HANDOFF_LIBS = $(or $(HANDOFF_MODE_LIBS),$(HANDOFF_CORNER_LIBS))
# the views opened together: one mode's corners, or every corner's where views are per corner only
handoff_open_views = $(if $(HANDOFF_MODE_LIBS),$(DESIGN_TOP)_$(1)_*.lib,$(DESIGN_TOP)_*.lib)

# constraints: the committed files of each level, and the partition's view constraints
HANDOFF_CORE_SDCS = $(wildcard sdc/$(DESIGN_TOP)_*.sdc) sdc/derate.sdc
HANDOFF_CHIP_SDCS = $(wildcard sdc/$(CHIP_TOP)_*.sdc) sdc/derate.sdc
HANDOFF_VIEW_SDCS = $(wildcard $(HANDOFF_CORE_SOURCE)/final_views*.sdc)

HANDOFF_CORE_SOURCES = $(HANDOFF_CORE_SOURCE)/final.gds $(HANDOFF_CORE_SOURCE)/final.odb $(HANDOFF_VIEWS)/$(DESIGN_TOP).lef \
                       $(HANDOFF_LIBS) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/$(DESIGN_TOP)_$(corner).spef) \
                       $(HANDOFF_CORE_SDCS) $(HANDOFF_VIEW_SDCS)
HANDOFF_CHIP_SOURCES = $(HANDOFF_CHIP_SOURCE)/final.gds $(HANDOFF_CHIP_SOURCE)/4_route.odb $(HANDOFF_CHIP_LEF) $(HANDOFF_CHIP_SDCS)

HANDOFF_CORE_FILES = $(DESIGN_TOP).gds $(DESIGN_TOP).lef $(notdir $(HANDOFF_LIBS)) $(DESIGN_TOP).v $(DESIGN_TOP)_physical.v \
                     $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).spef) $(notdir $(HANDOFF_CORE_SDCS)) \
                     $(patsubst final_views%,$(DESIGN_TOP)_views%,$(notdir $(HANDOFF_VIEW_SDCS)))
HANDOFF_CHIP_FILES = $(CHIP_TOP).gds $(CHIP_TOP).v $(CHIP_TOP)_physical.v \
                     $(foreach corner,$(VIEW_CORNERS),$(CHIP_TOP)_$(corner).spef) $(notdir $(HANDOFF_CHIP_SDCS))

# file, size in bytes and SHA-256 of every file of a folder
define handoff_manifest
	cd $(1) && { echo "file,bytes,sha256"; \
	    for file in $(sort $(2)); do echo "$$file,$$(stat -c %s $$file),$$(sha256sum < $$file | cut -c1-64)"; done; } > manifest.csv
endef

.PHONY: handoff handoff_files handoff_open handoff_bad pin_budgets

handoff: gds views chip_gds
	@$(MAKE) --no-print-directory handoff_files
	@$(MAKE) --no-print-directory handoff_open

handoff_files:
	@test -n "$(HANDOFF_LIBS)" || { echo "handoff: no timing views in $(HANDOFF_VIEWS)"; exit 1; }
	@for source in $(HANDOFF_CORE_SOURCES) $(HANDOFF_CHIP_SOURCES); do \
	    test -s $$source || { echo "handoff: $$source is missing or empty"; exit 1; }; done
	@echo "handoff: timing views $(notdir $(HANDOFF_LIBS))"
	rm -rf $(HANDOFF_CORE) $(HANDOFF_CHIP) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_CORE) $(HANDOFF_CHIP) $(HANDOFF_WORK)

# partition
	cp $(HANDOFF_CORE_SOURCE)/final.gds $(HANDOFF_CORE)/$(DESIGN_TOP).gds
	cp $(HANDOFF_VIEWS)/$(DESIGN_TOP).lef $(HANDOFF_LIBS) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/$(DESIGN_TOP)_$(corner).spef) \
	    $(HANDOFF_CORE_SDCS) $(HANDOFF_CORE)/
	$(foreach sdc,$(HANDOFF_VIEW_SDCS),cp $(sdc) $(HANDOFF_CORE)/$(patsubst final_views%,$(DESIGN_TOP)_views%,$(notdir $(sdc)));)
	HANDOFF_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" HANDOFF_DB=$(HANDOFF_CORE_SOURCE)/final.odb \
	    HANDOFF_NETLIST=$(HANDOFF_CORE)/$(DESIGN_TOP).v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_CORE)/$(DESIGN_TOP)_physical.v \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$(DESIGN_TOP)_netlists.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(DESIGN_TOP)_netlists.log; exit 1; }
	@grep '^handoff: [0-9]' $(HANDOFF_WORK)/$(DESIGN_TOP)_netlists.log

# chip
	cp $(HANDOFF_CHIP_SOURCE)/final.gds $(HANDOFF_CHIP)/$(CHIP_TOP).gds
	cp $(HANDOFF_CHIP_SDCS) $(HANDOFF_CHIP)/
	HANDOFF_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(HANDOFF_CHIP_LEF)" HANDOFF_DB=$(HANDOFF_CHIP_SOURCE)/4_route.odb \
	    HANDOFF_NETLIST=$(HANDOFF_CHIP)/$(CHIP_TOP).v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_CHIP)/$(CHIP_TOP)_physical.v \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$(CHIP_TOP)_netlists.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(CHIP_TOP)_netlists.log; exit 1; }
	@grep '^handoff: [0-9]' $(HANDOFF_WORK)/$(CHIP_TOP)_netlists.log
	FLAT_DIR=$(HANDOFF_WORK) FLAT_CHIP_DB=$(HANDOFF_CHIP_SOURCE)/4_route.odb PARTITION_LEF=$(HANDOFF_CHIP_LEF) \
	    $(PNR) scripts/chip_parasitics.tcl > $(HANDOFF_WORK)/$(CHIP_TOP)_parasitics.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(CHIP_TOP)_parasitics.log; exit 1; }
# the nominal extraction is the typical corner, whose spread is 1.0
	mv $(HANDOFF_WORK)/$(CHIP_TOP).spef $(HANDOFF_CHIP)/$(CHIP_TOP)_typ.spef
	mv $(HANDOFF_WORK)/$(CHIP_TOP)_slow.spef $(HANDOFF_WORK)/$(CHIP_TOP)_fast.spef $(HANDOFF_CHIP)/

# every file present and not empty, and nothing else
	@for folder in $(HANDOFF_CORE) $(HANDOFF_CHIP); do \
	    case $$folder in $(HANDOFF_CORE)) files="$(HANDOFF_CORE_FILES)";; *) files="$(HANDOFF_CHIP_FILES)";; esac; \
	    for file in $$files; do test -s $$folder/$$file || { echo "handoff: $$folder/$$file is missing or empty"; exit 1; }; done; \
	    test $$(ls $$folder | wc -l) -eq $$(echo $$files | wc -w) || { echo "handoff: $$folder holds other files than $$files"; exit 1; }; \
	done
	$(call handoff_manifest,$(HANDOFF_CORE),$(HANDOFF_CORE_FILES))
	$(call handoff_manifest,$(HANDOFF_CHIP),$(HANDOFF_CHIP_FILES))
	@for folder in $(HANDOFF_CORE) $(HANDOFF_CHIP); do awk -F, -v folder=$$folder 'NR > 1 {printf "%-50s %12d\n", folder "/" $$1, $$2}' $$folder/manifest.csv; done

# Each folder is read back by the open tools an integrator is likely to use:
# the abstract with each timing view, both netlists linked, the parasitics and
# every mode's constraints on the netlist with physical cells, whose antenna
# diodes the parasitics name, and the GDS.
HANDOFF_CORE_LIBS_slow = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
HANDOFF_CORE_LIBS_typ = $(STDCELL_TYP_LIB) $(SRAM_TYP_LIBS)
HANDOFF_CORE_LIBS_fast = $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)
HANDOFF_CHIP_LIBS_slow = $(STDCELL_SLOW_LIB) $(IO_SLOW_LIB)
HANDOFF_CHIP_LIBS_typ = $(STDCELL_TYP_LIB) $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
HANDOFF_CHIP_LIBS_fast = $(STDCELL_FAST_LIB) $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
HANDOFF_CORE_MODES = $(HANDOFF_MODES) $(patsubst $(DESIGN_TOP)_%.sdc,%,$(filter $(DESIGN_TOP)_views%,$(HANDOFF_CORE_FILES)))

HANDOFF_OPEN_CORE = HANDOFF_OPEN_DIR=$(HANDOFF_CORE) HANDOFF_OPEN_TOP=$(DESIGN_TOP) HANDOFF_OPEN_CORNERS="$(VIEW_CORNERS)" \
    HANDOFF_OPEN_MODES="$(HANDOFF_CORE_MODES)" HANDOFF_OPEN_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" \
    $(foreach corner,$(VIEW_CORNERS),HANDOFF_OPEN_LIBS_$(corner)="$(HANDOFF_CORE_LIBS_$(corner))")
HANDOFF_OPEN_CHIP = HANDOFF_OPEN_DIR=$(HANDOFF_CHIP) HANDOFF_OPEN_TOP=$(CHIP_TOP) HANDOFF_OPEN_CORNERS="$(VIEW_CORNERS)" \
    HANDOFF_OPEN_MODES="$(HANDOFF_MODES)" HANDOFF_OPEN_PARTITION=$(HANDOFF_CORE) \
    HANDOFF_OPEN_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(HANDOFF_CORE)/$(DESIGN_TOP).lef" \
    $(foreach corner,$(VIEW_CORNERS),HANDOFF_OPEN_LIBS_$(corner)="$(HANDOFF_CHIP_LIBS_$(corner))")

# A chip session reads the partition's views of every mode, whose timing
# groups differ from mode to mode, and the timer says so for each pair until
# its message limit. The views sessions hold each mode's corners to each other.
HANDOFF_OTHER_MODE = ^\[WARNING STA-1111\] (cell $(DESIGN_TOP)_(func|bist|shift)_[a-z]+/.* not found in cell $(DESIGN_TOP)_(?!\2_)(func|bist|shift)_[a-z]+/|message limit)

# Runs one session of the open check: level, session, settings and netlist.
# Only the cells that the netlist step counted as physical only may lack a
# Liberty view.
define handoff_open_session
	$(3) HANDOFF_OPEN=$(2) HANDOFF_OPEN_NETLIST=$(4) openroad -no_splash -exit flow/handoff_open.tcl > $(HANDOFF_WORK)/open_$(1)_$(2).log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/open_$(1)_$(2).log; echo "handoff_open: $(1) $(2) failed"; exit 1; }
	@grep '^handoff_open:\|unannotated' $(HANDOFF_WORK)/open_$(1)_$(2).log
	@for master in $$(sed -n 's/^\[WARNING ORD-2011\] LEF master \([^ ]*\) has no liberty cell\.$$/\1/p' $(HANDOFF_WORK)/open_$(1)_$(2).log); do \
	    grep -q "^handoff: physical only, [0-9]* x $$master$$" $(HANDOFF_WORK)/$(1)_netlists.log \
	        || { echo "handoff_open: $$master has no Liberty view"; exit 1; }; done
	@! grep -v '^\[WARNING ORD-2011\]' $(HANDOFF_WORK)/open_$(1)_$(2).log | grep -vP '$(HANDOFF_OTHER_MODE)' | grep -q '^\[\(WARNING\|ERROR\)' \
	    || { grep -v '^\[WARNING ORD-2011\]' $(HANDOFF_WORK)/open_$(1)_$(2).log | grep -vP '$(HANDOFF_OTHER_MODE)' | grep '^\[\(WARNING\|ERROR\)' | head -5; echo "handoff_open: $(1) $(2) gave warnings"; exit 1; }
	$(if $(filter timing,$(2)),@test $$(grep -c '^handoff_open: [a-z]* parasitics, 0 unannotated and 0 partially' $(HANDOFF_WORK)/open_$(1)_$(2).log) -eq $(words $(VIEW_CORNERS)) \
	    || { echo "handoff_open: $(1) has drivers without parasitics"; exit 1; })
endef

handoff_open:
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_open_session,$(DESIGN_TOP),views_func,$(HANDOFF_OPEN_CORE) HANDOFF_OPEN_VIEWS="$(call handoff_open_views,func)" HANDOFF_OPEN_LEFS="$(TECH_LEF) $(HANDOFF_CORE)/$(DESIGN_TOP).lef",)
	$(call handoff_open_session,$(DESIGN_TOP),views_bist,$(HANDOFF_OPEN_CORE) HANDOFF_OPEN_VIEWS="$(call handoff_open_views,bist)" HANDOFF_OPEN_LEFS="$(TECH_LEF) $(HANDOFF_CORE)/$(DESIGN_TOP).lef",)
	$(call handoff_open_session,$(DESIGN_TOP),views_shift,$(HANDOFF_OPEN_CORE) HANDOFF_OPEN_VIEWS="$(call handoff_open_views,shift)" HANDOFF_OPEN_LEFS="$(TECH_LEF) $(HANDOFF_CORE)/$(DESIGN_TOP).lef",)
	$(call handoff_open_session,$(DESIGN_TOP),link,$(HANDOFF_OPEN_CORE),$(DESIGN_TOP).v)
	$(call handoff_open_session,$(DESIGN_TOP),timing,$(HANDOFF_OPEN_CORE),$(DESIGN_TOP)_physical.v)
	$(call handoff_open_session,$(CHIP_TOP),link,$(HANDOFF_OPEN_CHIP),$(CHIP_TOP).v)
	$(call handoff_open_session,$(CHIP_TOP),timing,$(HANDOFF_OPEN_CHIP),$(CHIP_TOP)_physical.v)
	$(PYTHON_EXE) flow/handoff_gds.py $(HANDOFF_CORE)/$(DESIGN_TOP).gds $(DESIGN_TOP)
	$(PYTHON_EXE) flow/handoff_gds.py $(HANDOFF_CHIP)/$(CHIP_TOP).gds $(CHIP_TOP) $(DESIGN_TOP)

# faulty cases: an empty timing view, no timing view at all, and a view
# whose pins differ from the abstract
HANDOFF_BAD ?= build/handoff_bad

handoff_bad:
	@test -s $(HANDOFF_CORE)/manifest.csv || { echo "handoff_bad: $(HANDOFF_CORE) is missing, run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)

	cp -rs $(abspath $(BUILD_DIR)) $(HANDOFF_BAD)/empty_view
	rm $(HANDOFF_BAD)/empty_view/views/$(DESIGN_TOP)_func_typ.lib && touch $(HANDOFF_BAD)/empty_view/views/$(DESIGN_TOP)_func_typ.lib
	@if $(MAKE) --no-print-directory handoff_files HANDOFF_DIR=$(HANDOFF_BAD)/empty_view_out HANDOFF_CORE_SOURCE=$(HANDOFF_BAD)/empty_view \
	    > $(HANDOFF_BAD)/empty_view.log 2>&1; then echo "handoff_bad: an empty timing view was handed off"; exit 1; fi
	@grep "^handoff: .*/views/$(DESIGN_TOP)_func_typ.lib is missing or empty$$" $(HANDOFF_BAD)/empty_view.log \
	    || { tail -3 $(HANDOFF_BAD)/empty_view.log; echo "handoff_bad: the empty view failed otherwise"; exit 1; }

	cp -rs $(abspath $(BUILD_DIR)) $(HANDOFF_BAD)/no_view
	rm $(HANDOFF_BAD)/no_view/views/*.lib
	@if $(MAKE) --no-print-directory handoff_files HANDOFF_DIR=$(HANDOFF_BAD)/no_view_out HANDOFF_CORE_SOURCE=$(HANDOFF_BAD)/no_view \
	    > $(HANDOFF_BAD)/no_view.log 2>&1; then echo "handoff_bad: a partition without timing views was handed off"; exit 1; fi
	@grep "^handoff: no timing views in " $(HANDOFF_BAD)/no_view.log \
	    || { tail -3 $(HANDOFF_BAD)/no_view.log; echo "handoff_bad: the missing views failed otherwise"; exit 1; }

	mkdir -p $(HANDOFF_BAD)/pin_view
	cp -rs $(abspath $(HANDOFF_CORE)) $(HANDOFF_BAD)/pin_view/$(DESIGN_TOP)
	rm $(HANDOFF_BAD)/pin_view/$(DESIGN_TOP)/$(DESIGN_TOP)_func_typ.lib
	sed 's/pin("irq")/pin("irq_n")/' $(HANDOFF_CORE)/$(DESIGN_TOP)_func_typ.lib > $(HANDOFF_BAD)/pin_view/$(DESIGN_TOP)/$(DESIGN_TOP)_func_typ.lib
	@! cmp -s $(HANDOFF_CORE)/$(DESIGN_TOP)_func_typ.lib $(HANDOFF_BAD)/pin_view/$(DESIGN_TOP)/$(DESIGN_TOP)_func_typ.lib || { echo "handoff_bad: the pin fault did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory handoff_open HANDOFF_DIR=$(HANDOFF_BAD)/pin_view > $(HANDOFF_BAD)/pin_view.log 2>&1; then \
	    echo "handoff_bad: a view with a renamed pin opened"; exit 1; fi
	@grep "the pins of $(DESIGN_TOP)_func_typ.lib differ from the abstract's" $(HANDOFF_BAD)/pin_view.log \
	    || { tail -3 $(HANDOFF_BAD)/pin_view.log; echo "handoff_bad: the renamed pin failed otherwise"; exit 1; }
	@echo "handoff_bad: every faulty hand-off failed as it should"

# the delays that the top adds to each port budget before the partition's pins
pin_budgets:
	@test -s $(HANDOFF_CHIP)/manifest.csv || { echo "pin_budgets: $(HANDOFF_CHIP) is missing, run make handoff first"; exit 1; }
	@rm -f $(HANDOFF_WORK)/pin_budgets*
	@for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	    case $$corner in slow) libs="$(HANDOFF_CHIP_LIBS_slow)";; typ) libs="$(HANDOFF_CHIP_LIBS_typ)";; fast) libs="$(HANDOFF_CHIP_LIBS_fast)";; esac; \
	    PIN_BUDGETS_CHIP=$(HANDOFF_CHIP) PIN_BUDGETS_PARTITION=$(HANDOFF_CORE) PIN_BUDGETS_MODE=$$mode PIN_BUDGETS_CORNER=$$corner \
	    PIN_BUDGETS_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(BONDPAD_LEF) $(HANDOFF_CORE)/$(DESIGN_TOP).lef" PIN_BUDGETS_LIBS="$$libs" \
	        $(PNR) flow/pin_budgets.tcl > $(HANDOFF_WORK)/pin_budgets_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(HANDOFF_WORK)/pin_budgets_$${mode}_$$corner.log; echo "pin_budgets: $$mode at the $$corner corner failed"; exit 1; }; \
	done; done
	@{ grep -h -m1 '^mode ' $(HANDOFF_WORK)/pin_budgets_func_slow.log; \
	    for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	        grep -h "^$$mode " $(HANDOFF_WORK)/pin_budgets_$${mode}_$$corner.log; done; done; \
	    grep -h '^untimed:' $(HANDOFF_WORK)/pin_budgets_*.log || true; } > $(HANDOFF_WORK)/pin_budgets.rpt
	@test $$(grep -c '^\(func\|shift\) ' $(HANDOFF_WORK)/pin_budgets.rpt) -eq $$(( 6 * $(words $(VIEW_CORNERS)) )) || { echo "pin_budgets: rows are missing"; exit 1; }
	@cat $(HANDOFF_WORK)/pin_budgets.rpt
