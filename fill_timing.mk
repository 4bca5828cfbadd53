# partition timing with the chip's metal fill over it: fill from the chip's GDS, extraction with it, every mode at both corners

FILL_TIMING_DIR ?= build/fill_timing
FILL_CHIP_GDS ?= $(CHIP_DIR)/final.gds
FILL_CORE_DB ?= $(BUILD_DIR)/final.odb
FILL_CORE_DEF ?= $(BUILD_DIR)/final.def
FILL_SPEF_BEFORE ?= $(BUILD_DIR)/final.spef
FILL_SPEF_BEFORE_SLOW ?= $(BUILD_DIR)/final_slow.spef
FILL_SPEF_BEFORE_FAST ?= $(BUILD_DIR)/final_fast.spef
# LEF name and GDS number of each filled layer; the fill itself is datatype 22
FILL_LAYERS := Metal1:8 Metal2:10 Metal3:30 Metal4:50 Metal5:67 TopMetal1:126
FILL_TIMING_NAME ?= fill_timing
FILL_TIMING_SDC ?=
FILL_RUN_DIR = $(FILL_TIMING_DIR)/$(FILL_TIMING_NAME)
FILL_REPORT = $(CHECKS_DIR)/$(FILL_TIMING_NAME).rpt

.PHONY: fill_timing fill_timing_bad

fill_timing: THREADS = $(CHECKS_THREADS)
fill_timing:
	@rm -rf $(FILL_RUN_DIR) $(FILL_REPORT) && mkdir -p $(FILL_RUN_DIR) $(CHECKS_DIR)
	@for input in $(FILL_CHIP_GDS) $(FILL_CORE_DB) $(FILL_CORE_DEF) $(FILL_SPEF_BEFORE) $(FILL_SPEF_BEFORE_SLOW) $(FILL_SPEF_BEFORE_FAST); do \
	    test -f $$input || { echo "fill_timing: $$input is missing" | tee $(FILL_REPORT); exit 1; }; done
	@cp $(FILL_CORE_DB) $(FILL_RUN_DIR)/final.odb
	@cp $(FILL_SPEF_BEFORE) $(FILL_RUN_DIR)/nofill.spef
	@cp $(FILL_SPEF_BEFORE_SLOW) $(FILL_RUN_DIR)/nofill_slow.spef
	@cp $(FILL_SPEF_BEFORE_FAST) $(FILL_RUN_DIR)/nofill_fast.spef
	@timeout $(CHECKS_TIMEOUT) $(PYTHON_EXE) scripts/fill_shapes.py $(FILL_CHIP_GDS) --def $(FILL_CORE_DEF) \
	    $(addprefix --layer ,$(FILL_LAYERS)) -o $(FILL_RUN_DIR)/fill_shapes.txt > $(FILL_RUN_DIR)/fill_shapes.log 2>&1 \
	    || { cat $(FILL_RUN_DIR)/fill_shapes.log; echo "fill_timing: the fill could not be read" | tee $(FILL_REPORT); exit 1; }
	@FILL_DIR=$(FILL_RUN_DIR) FILL_DB=$(FILL_RUN_DIR)/final.odb FILL_SHAPES=$(FILL_RUN_DIR)/fill_shapes.txt \
	    timeout $(CHECKS_TIMEOUT) $(PNR) scripts/fill_extract.tcl > $(FILL_RUN_DIR)/extract.log 2>&1 \
	    || { tail -5 $(FILL_RUN_DIR)/extract.log; echo "fill_timing: the extraction with fill failed" | tee $(FILL_REPORT); exit 1; }
	@for label in before after; do \
	    case $$label in before) spef=nofill;; after) spef=fill;; esac; \
	    FILL_LABEL=$$label FILL_DB=$(FILL_RUN_DIR)/final.odb FILL_EXTRA_SDC="$(FILL_TIMING_SDC)" \
	    FILL_SPEF_SLOW=$(FILL_RUN_DIR)/$${spef}_slow.spef FILL_SPEF_FAST=$(FILL_RUN_DIR)/$${spef}_fast.spef \
	    FILL_ROWS=$(FILL_RUN_DIR)/$$label.rows FILL_PATHS=$(FILL_RUN_DIR)/$${label}_paths.rpt \
	    timeout $(CHECKS_TIMEOUT) $(PNR) scripts/fill_timing.tcl > $(FILL_RUN_DIR)/$$label.log 2>&1 \
	        || { tail -5 $(FILL_RUN_DIR)/$$label.log; echo "fill_timing: the $$label session failed" | tee $(FILL_REPORT); exit 1; }; \
	done
	@{ grep -E '^(Metal|TopMetal|fill_shapes)' $(FILL_RUN_DIR)/fill_shapes.log; echo; } > $(FILL_REPORT)
	@python3 scripts/fill_timing_table.py $(FILL_RUN_DIR)/before.rows $(FILL_RUN_DIR)/after.rows \
	    --spef-before $(FILL_RUN_DIR)/nofill.spef --spef-after $(FILL_RUN_DIR)/fill.spef > $(FILL_RUN_DIR)/table.txt; \
	    status=$$?; \
	    cat $(FILL_RUN_DIR)/table.txt >> $(FILL_REPORT); \
	    printf '\n\nWorst paths with fill\n' >> $(FILL_REPORT); \
	    cat $(FILL_RUN_DIR)/after_paths.rpt >> $(FILL_REPORT); \
	    cat $(FILL_RUN_DIR)/table.txt; exit $$status

# a core clock uncertainty that no layout of this outline meets
fill_timing_bad:
	@if $(MAKE) --no-print-directory fill_timing FILL_TIMING_NAME=fill_timing_bad FILL_TIMING_SDC=tests/cases/fill_timing_bad.sdc; then \
	    echo "fill_timing passed a negative setup slack"; exit 1; fi
	@grep -q '^FAIL after func slow setup: slack -' $(CHECKS_DIR)/fill_timing_bad.rpt
	@echo "fill_timing_bad: the check fails on negative setup slack"
