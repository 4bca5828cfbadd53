# Survivors of sign-off's mutant draws outside reg_file.v, as sed edits of the RTL.
# A mutant's run must fail with the first error named below, and pass on the unmutated RTL.
SURVIVOR_DIR ?= build/survivor_bench
SURVIVORS := mbist_ctrl_213 reset_mux_8 adc_capture_71 gas_lines_55 reset_mux_8_spi_cs sync_clear_20 sweep_ctrl_162
SURVIVOR_MODELS = $(addprefix tb/models/,RM_IHPSG13_1P_512x32_c2_bm_bist.sv RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
    sg13g2_io.sv bondpad_70x70.v)

# run and first error of each mutant
SURVIVOR_RUN_mbist_ctrl_213 := +test=bist_fault +fault=u_spec0:200:30:1,u_wb0:411:7:0:A
SURVIVOR_ERROR_mbist_ctrl_213 := BIST_FAIL is 0x00000040, expected 0x00000050
SURVIVOR_RUN_reset_mux_8 := +test=resets
SURVIVOR_ERROR_reset_mux_8 := irq low after a BIST start with ACQ_EN set, written on clk_core in test mode
SURVIVOR_RUN_adc_capture_71 := +test=resets
SURVIVOR_ERROR_adc_capture_71 := irq high for [0-9]+ of 40 cycles after a reset in test mode that met a FIFO overflow
SURVIVOR_RUN_gas_lines_55 := +test=events
SURVIVOR_ERROR_gas_lines_55 := sweep 1 trailer word 3 is 0x07fd, expected 0x077d
SURVIVOR_RUN_reset_mux_8_spi_cs := +test=spi_reset_frame
SURVIVOR_ERROR_reset_mux_8_spi_cs := read of ID beginning 1.251 cycles after rst_n rose: register 0x02 is 0x00000003
SURVIVOR_RUN_sync_clear_20 := +test=spi_reset_frame
SURVIVOR_ERROR_sync_clear_20 := read of ID beginning 0.125 cycles after rst_n rose: register 0x01 is 0x00000006
SURVIVOR_RUN_sweep_ctrl_162 := +test=restart_trailers
SURVIVOR_ERROR_sweep_ctrl_162 := ACQ_EN cleared, aligned phase, sweep 2 ended 28 cycles after the pop of its frame word: its trailer reached the slot register 62 cycles after that pop, before its own drain

SURVIVOR_TARGETS := $(addprefix survivor_,$(SURVIVORS))
SURVIVOR_CLEAN_TARGETS := $(addprefix survivor_clean_,$(SURVIVORS))

.PHONY: survivor_mutants $(SURVIVOR_TARGETS) $(SURVIVOR_CLEAN_TARGETS)

survivor_mutants: $(SURVIVOR_TARGETS) $(SURVIVOR_CLEAN_TARGETS)

define survivor_sim
	@printf '%s\n' $(KIT_CELL_MODELS) $(SURVIVOR_MODELS) tb/radome_fsi_tb.sv >> $(1)/run.f
	@echo "$(SURVIVOR_RUN_$*)" > $(1)/run.args
	@$(call sim_run,$(1)/run.f $(1)/run.args,radome_fsi_tb,$(SIM_KIT_DEFINES),$(1)/run.log); \
	    echo $$? > $(1)/run.status; grep -E '^(ERROR|BENCH)' $(1)/run.log | head -5
endef

$(SURVIVOR_TARGETS): survivor_%:
	@rm -rf $(SURVIVOR_DIR)/$* && mkdir -p $(SURVIVOR_DIR)/$*/rtl
	@file=$$(sed -n '1s|^# rtl/||p' tests/cases/mutants/$*.sed); \
	    test -n "$$file" && test -f rtl/$$file || { echo "$*: its edit names no file of rtl"; exit 1; }; \
	    sed -f tests/cases/mutants/$*.sed rtl/$$file > $(SURVIVOR_DIR)/$*/rtl/$$file; \
	    if cmp -s rtl/$$file $(SURVIVOR_DIR)/$*/rtl/$$file; then echo "$*: the edit changed nothing"; exit 1; fi; \
	    printf '%s\n' $(RTL_SOURCES) | sed "s|^rtl/$$file\$$|$(SURVIVOR_DIR)/$*/rtl/$$file|" > $(SURVIVOR_DIR)/$*/run.f
	$(call survivor_sim,$(SURVIVOR_DIR)/$*)
	@if grep -q '^BENCH PASS' $(SURVIVOR_DIR)/$*/run.log; then echo "$*: the mutant passed the bench"; exit 1; fi
	@grep -m1 '^ERROR' $(SURVIVOR_DIR)/$*/run.log | grep -q -E '$(SURVIVOR_ERROR_$*)' \
	    || { echo "$*: the run failed, but its first error is not: $(SURVIVOR_ERROR_$*)"; exit 1; }
	@echo "$*: killed, as planned"

$(SURVIVOR_CLEAN_TARGETS): survivor_clean_%:
	@rm -rf $(SURVIVOR_DIR)/$*_clean && mkdir -p $(SURVIVOR_DIR)/$*_clean
	@printf '%s\n' $(RTL_SOURCES) > $(SURVIVOR_DIR)/$*_clean/run.f
	$(call survivor_sim,$(SURVIVOR_DIR)/$*_clean)
	@test "$$(cat $(SURVIVOR_DIR)/$*_clean/run.status)" = 0 && grep -q '^BENCH PASS' $(SURVIVOR_DIR)/$*_clean/run.log \
	    || { echo "$*: the run fails on the unmutated RTL"; exit 1; }
	@echo "$*: the unmutated RTL passes"
