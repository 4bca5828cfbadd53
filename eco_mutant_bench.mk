# Survivors of sign-off's second mutant draw outside reg_file.v, as sed edits of the patched copy.
# A mutant's run must fail with the first error named below, and pass on the unmutated copy.
ECO_MUTANT_DIR ?= build/eco_mutant_bench
ECO_MUTANTS := mbist_ctrl_213 reset_mux_8 adc_capture_71 gas_lines_55
ECO_MODELS = $(addprefix $(ECO_SRC)/tb/models/,RM_IHPSG13_1P_512x32_c2_bm_bist.sv RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
    sg13g2_io.sv bondpad_70x70.v)

# run and first error of each mutant
ECO_MUTANT_RUN_mbist_ctrl_213 := +test=bist_fault +fault=u_spec0:200:30:1,u_wb0:411:7:0:A
ECO_MUTANT_ERROR_mbist_ctrl_213 := BIST_FAIL is 0x00000040, expected 0x00000050
ECO_MUTANT_RUN_reset_mux_8 := +test=resets
ECO_MUTANT_ERROR_reset_mux_8 := irq low after a BIST start with ACQ_EN set, written on clk_core in test mode
ECO_MUTANT_RUN_adc_capture_71 := +test=resets
ECO_MUTANT_ERROR_adc_capture_71 := irq high for [0-9]+ of 40 cycles after a reset in test mode that met a FIFO overflow
ECO_MUTANT_RUN_gas_lines_55 := +test=events
ECO_MUTANT_ERROR_gas_lines_55 := sweep 1 trailer word 3 is 0x07fd, expected 0x077d

ECO_MUTANT_TARGETS := $(addprefix eco_mutant_,$(ECO_MUTANTS))
ECO_MUTANT_CLEAN_TARGETS := $(addprefix eco_mutant_clean_,$(ECO_MUTANTS))

.PHONY: eco_mutants $(ECO_MUTANT_TARGETS) $(ECO_MUTANT_CLEAN_TARGETS)

eco_mutants: $(ECO_MUTANT_TARGETS) $(ECO_MUTANT_CLEAN_TARGETS)

# folder, RTL file list; the bench reads its cases from the patched copy
define eco_mutant_sim
	@printf '%s\n' $(KIT_CELL_MODELS) $(ECO_MODELS) $(ECO_SRC)/tb/radome_fsi_tb.sv >> $(1)/run.f
	@echo "$(ECO_MUTANT_RUN_$*)" > $(1)/run.args
	@$(call sim_run,$(1)/run.f $(1)/run.args,radome_fsi_tb,$(SIM_KIT_DEFINES),$(1)/run.log); \
	    echo $$? > $(1)/run.status; grep -E '^(ERROR|BENCH)' $(1)/run.log | head -5
endef

$(ECO_MUTANT_TARGETS): eco_mutant_%: eco_sources
	@rm -rf $(ECO_MUTANT_DIR)/$* && mkdir -p $(ECO_MUTANT_DIR)/$*/rtl
	@file=$$(sed -n '1s|^# rtl/||p' tests/cases/mutants/$*.sed); \
	    test -n "$$file" && test -f $(ECO_SRC)/rtl/$$file || { echo "$*: its edit names no file of $(ECO_SRC)/rtl"; exit 1; }; \
	    sed -f tests/cases/mutants/$*.sed $(ECO_SRC)/rtl/$$file > $(ECO_MUTANT_DIR)/$*/rtl/$$file; \
	    if cmp -s $(ECO_SRC)/rtl/$$file $(ECO_MUTANT_DIR)/$*/rtl/$$file; then echo "$*: the edit changed nothing"; exit 1; fi; \
	    printf '%s\n' $(ECO_RTL_SOURCES) | sed "s|^$(ECO_SRC)/rtl/$$file\$$|$(ECO_MUTANT_DIR)/$*/rtl/$$file|" > $(ECO_MUTANT_DIR)/$*/run.f
	$(call eco_mutant_sim,$(ECO_MUTANT_DIR)/$*)
	@if grep -q '^BENCH PASS' $(ECO_MUTANT_DIR)/$*/run.log; then echo "$*: the mutant passed the bench"; exit 1; fi
	@grep -m1 '^ERROR' $(ECO_MUTANT_DIR)/$*/run.log | grep -q -E '$(ECO_MUTANT_ERROR_$*)' \
	    || { echo "$*: the run failed, but its first error is not: $(ECO_MUTANT_ERROR_$*)"; exit 1; }
	@echo "$*: killed, as planned"

$(ECO_MUTANT_CLEAN_TARGETS): eco_mutant_clean_%: eco_sources
	@rm -rf $(ECO_MUTANT_DIR)/$*_clean && mkdir -p $(ECO_MUTANT_DIR)/$*_clean
	@printf '%s\n' $(ECO_RTL_SOURCES) > $(ECO_MUTANT_DIR)/$*_clean/run.f
	$(call eco_mutant_sim,$(ECO_MUTANT_DIR)/$*_clean)
	@test "$$(cat $(ECO_MUTANT_DIR)/$*_clean/run.status)" = 0 && grep -q '^BENCH PASS' $(ECO_MUTANT_DIR)/$*_clean/run.log \
	    || { echo "$*: the run fails on the unmutated copy"; exit 1; }
	@echo "$*: the unmutated copy passes"
