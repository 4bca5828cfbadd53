# results on the built design

RESULTS_DIR := build/results
RESULTS_THREADS ?= 2
RESULTS_TIMEOUT ?= 900
RESULTS_CORE_NETLIST ?= $(BUILD_DIR)/final.v
RESULTS_CHIP_NETLIST ?= build/radome_fsi/final.v
RESULTS_MODELS := tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
                  tb/models/sg13g2_io.sv tb/models/bondpad_70x70.v

# BIST with one stuck cell a run, in the RTL and in the routed chip
BIST_FAULTS_NAME ?= bist_faults
BIST_FAULTS_CASES ?= tests/cases/bist_faults.txt
BIST_FAULTS_VIEWS ?= rtl netlist
BIST_FAULTS_DIR = $(RESULTS_DIR)/$(BIST_FAULTS_NAME)

.PHONY: bist_faults bist_faults_bad

bist_faults: THREADS = $(RESULTS_THREADS)
bist_faults:
	@rm -rf $(BIST_FAULTS_DIR) $(BIST_FAULTS_DIR).rpt && mkdir -p $(BIST_FAULTS_DIR)
	@for file in $(RESULTS_CORE_NETLIST) $(RESULTS_CHIP_NETLIST) $(BIST_FAULTS_CASES); do \
	    test -f $$file || { echo "bist_faults: $$file is missing" | tee $(BIST_FAULTS_DIR).rpt; exit 1; }; done
	@cp $(RESULTS_CORE_NETLIST) $(BIST_FAULTS_DIR)/core.v && cp $(RESULTS_CHIP_NETLIST) $(BIST_FAULTS_DIR)/chip.v
	@printf '%s\n' $(RTL_SOURCES) $(KIT_CELL_MODELS) $(RESULTS_MODELS) $(CHECKS_TB)/checks/bist_faults_tb.sv > $(BIST_FAULTS_DIR)/rtl.f
	@printf '%s\n' $(BIST_FAULTS_DIR)/chip.v $(BIST_FAULTS_DIR)/core.v $(KIT_CELL_MODELS) $(RESULTS_MODELS) \
	    $(CHECKS_TB)/checks/bist_faults_tb.sv > $(BIST_FAULTS_DIR)/netlist.f
	@printf '%-8s %-11s %-18s %-14s %-8s %s\n' view case fault expected cycles result > $(BIST_FAULTS_DIR).rpt
	@sed -e 's/#.*//' -e '/^ *$$/d' $(BIST_FAULTS_CASES) | while read name fault expected options; do \
	    for view in $(BIST_FAULTS_VIEWS); do \
	        run=$(BIST_FAULTS_DIR)/$$view.$$name; \
	        { [ "$$fault" = - ] || echo "+fault=$$fault"; echo "+expect=$$expected"; for option in $$options; do echo $$option; done; } > $$run.args; \
	        if [ $$view = netlist ]; then sim_options="$(SIM_KIT_DEFINES) $(SIM_NETLIST_OPTIONS)"; else sim_options="$(SIM_KIT_DEFINES)"; fi; \
	        timeout $(RESULTS_TIMEOUT) $(call sim_run,$(BIST_FAULTS_DIR)/$$view.f $$run.args,bist_faults_tb,$$sim_options,$$run.log); \
	        status=$$?; \
	        cycles=$$(sed -n 's/^bist_faults: bist_cycles //p' $$run.log); \
	        if [ $$status -eq 0 ] && grep -q '^bist_faults: PASS' $$run.log; then result=pass; else result=FAIL; fi; \
	        printf '%-8s %-11s %-18s %-14s %-8s %s\n' $$view $$name $$fault $$expected "$${cycles:--}" $$result >> $(BIST_FAULTS_DIR).rpt; \
	        grep -E '^bist_faults: (RESULT|.*read|.*pin|FAIL)|^ERROR|%Error' $$run.log | grep -v PASS | sed 's/^/    /' >> $(BIST_FAULTS_DIR).rpt; \
	    done; \
	done
	@cases=$$(sed -e 's/#.*//' -e '/^ *$$/d' $(BIST_FAULTS_CASES) | wc -l); \
	    runs=$$(grep -c -E ' (pass|FAIL)$$' $(BIST_FAULTS_DIR).rpt); \
	    [ $$cases -gt 0 ] && [ $$runs -eq $$(( cases * $(words $(BIST_FAULTS_VIEWS)) )) ] \
	        || echo "bist_faults: FAIL, $$runs runs reported for $$cases cases" >> $(BIST_FAULTS_DIR).rpt
	@cat $(BIST_FAULTS_DIR).rpt
	@! grep -q 'FAIL' $(BIST_FAULTS_DIR).rpt

# a missed stuck cell, a wrong first address and port, and a run cut short must each fail
bist_faults_bad:
	@if $(MAKE) --no-print-directory bist_faults BIST_FAULTS_NAME=bist_faults_bad BIST_FAULTS_CASES=tests/cases/bist_faults_bad.txt; then \
	    echo "bist_faults passed wrong expectations"; exit 1; fi
	@for name in told_clean wrong_addr wrong_port no_end; do \
	    for view in $(BIST_FAULTS_VIEWS); do \
	        grep -q "^$$view  *$$name .* FAIL$$" $(RESULTS_DIR)/bist_faults_bad.rpt || { echo "bist_faults_bad: $$view $$name did not fail"; exit 1; }; \
	    done; \
	done
	@grep -q 'BIST_FAIL read 00000002, expected 00000000' $(RESULTS_DIR)/bist_faults_bad.rpt
	@grep -q 'BIST_ADDR7 (u_spec1) read 80000080, expected 80000081' $(RESULTS_DIR)/bist_faults_bad.rpt
	@grep -q 'BIST_ADDR5 (u_wb1) read 800003fe, expected 800001fe' $(RESULTS_DIR)/bist_faults_bad.rpt
	@grep -q 'bist_done not raised within 5000 cycles' $(RESULTS_DIR)/bist_faults_bad.rpt
	@echo "bist_faults_bad: every wrong expectation failed"

# the phase accumulator, grid point and index against a cycle-by-cycle reference, over a whole sweep
GRID_CHECK_NAME ?= grid_check
GRID_CHECK_FAULT ?=
GRID_CHECK_VIEWS ?= $(if $(GRID_CHECK_FAULT),netlist,rtl netlist)
GRID_CHECK_DIR = $(RESULTS_DIR)/$(GRID_CHECK_NAME)

.PHONY: grid_check grid_check_bad

grid_check: THREADS = $(RESULTS_THREADS)
grid_check:
	@rm -rf $(GRID_CHECK_DIR) $(GRID_CHECK_DIR).rpt && mkdir -p $(GRID_CHECK_DIR)
	@for file in $(RESULTS_CORE_NETLIST) $(RESULTS_CHIP_NETLIST); do \
	    test -f $$file || { echo "grid_check: $$file is missing" | tee $(GRID_CHECK_DIR).rpt; exit 1; }; done
	@$(if $(GRID_CHECK_FAULT),python3 scripts/tie_pin.py $(RESULTS_CORE_NETLIST) $(GRID_CHECK_FAULT) $(GRID_CHECK_DIR)/core.v >> $(GRID_CHECK_DIR).rpt,cp $(RESULTS_CORE_NETLIST) $(GRID_CHECK_DIR)/core.v)
	@cp $(RESULTS_CHIP_NETLIST) $(GRID_CHECK_DIR)/chip.v
	@python3 scripts/grid_probes.py rtl > $(GRID_CHECK_DIR)/rtl_probes.sv
	@python3 scripts/grid_probes.py netlist --netlist $(GRID_CHECK_DIR)/core.v > $(GRID_CHECK_DIR)/netlist_probes.sv \
	    || { echo "grid_check: FAIL, netlist probes" >> $(GRID_CHECK_DIR).rpt; cat $(GRID_CHECK_DIR).rpt; exit 1; }
	@printf '%s\n' $(RTL_SOURCES) $(KIT_CELL_MODELS) $(RESULTS_MODELS) $(GRID_CHECK_DIR)/rtl_probes.sv \
	    $(CHECKS_TB)/checks/grid_check_tb.sv > $(GRID_CHECK_DIR)/rtl.f
	@printf '%s\n' $(GRID_CHECK_DIR)/chip.v $(GRID_CHECK_DIR)/core.v $(KIT_CELL_MODELS) $(RESULTS_MODELS) \
	    $(GRID_CHECK_DIR)/netlist_probes.sv $(CHECKS_TB)/checks/grid_check_tb.sv > $(GRID_CHECK_DIR)/netlist.f
	@for view in $(GRID_CHECK_VIEWS); do \
	    start=$$(date +%s); \
	    if [ $$view = netlist ]; then options="$(SIM_KIT_DEFINES) $(SIM_NETLIST_OPTIONS)"; else options="$(SIM_KIT_DEFINES)"; fi; \
	    timeout $(RESULTS_TIMEOUT) $(call sim_run,$(GRID_CHECK_DIR)/$$view.f,grid_check_tb,$$options,$(GRID_CHECK_DIR)/$$view.log); \
	    status=$$?; \
	    echo "$$view: $$(( $$(date +%s) - start )) s, exit status $$status" >> $(GRID_CHECK_DIR).rpt; \
	    grep -E '^(grid_check:|ERROR|%Error)' $(GRID_CHECK_DIR)/$$view.log | sed 's/^/    /' >> $(GRID_CHECK_DIR).rpt; \
	    if [ $$status -ne 0 ] || ! grep -q '^grid_check: PASS' $(GRID_CHECK_DIR)/$$view.log; then echo "$$view: FAIL" >> $(GRID_CHECK_DIR).rpt; fi; \
	done
	@cat $(GRID_CHECK_DIR).rpt
	@! grep -q ': FAIL' $(GRID_CHECK_DIR).rpt

grid_check_bad:
	@if $(MAKE) --no-print-directory grid_check GRID_CHECK_NAME=grid_check_bad GRID_CHECK_FAULT=tests/cases/grid_check_bad.tie; then \
	    echo "grid_check passed an accumulator with a stuck bit"; exit 1; fi
	@grep -q 'grid_check: cycle [0-9]* acc .*, reference' $(RESULTS_DIR)/grid_check_bad.rpt
	@echo "grid_check_bad: the stuck accumulator bit failed"

# what clocks and resets every flop and macro in test mode, traced back from its pins
TEST_CLOCKS_NAME ?= test_clocks
TEST_CLOCKS_FAULT ?=
TEST_CLOCKS_DIR = $(RESULTS_DIR)/$(TEST_CLOCKS_NAME)

.PHONY: test_clocks test_clocks_bad

test_clocks:
	@rm -rf $(TEST_CLOCKS_DIR) $(TEST_CLOCKS_DIR).rpt && mkdir -p $(TEST_CLOCKS_DIR)
	@test -f $(RESULTS_CORE_NETLIST) || { echo "test_clocks: $(RESULTS_CORE_NETLIST) is missing" | tee $(TEST_CLOCKS_DIR).rpt; exit 1; }
	@$(if $(TEST_CLOCKS_FAULT),python3 scripts/tie_pin.py $(RESULTS_CORE_NETLIST) $(TEST_CLOCKS_FAULT) $(TEST_CLOCKS_DIR)/netlist.v,cp $(RESULTS_CORE_NETLIST) $(TEST_CLOCKS_DIR)/netlist.v)
	@timeout $(RESULTS_TIMEOUT) python3 scripts/test_clocks.py $(TEST_CLOCKS_DIR)/netlist.v \
	    $(addprefix --liberty ,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)) --report $(TEST_CLOCKS_DIR).rpt > /dev/null; \
	    status=$$?; cat $(TEST_CLOCKS_DIR).rpt 2>/dev/null || echo "test_clocks: FAIL, no report"; exit $$status

test_clocks_bad:
	@if $(MAKE) --no-print-directory test_clocks TEST_CLOCKS_NAME=test_clocks_bad TEST_CLOCKS_FAULT=tests/cases/test_clocks_bad.tie; then \
	    echo "test_clocks passed an ADC clock and a core reset that test mode does not bypass"; exit 1; fi
	@grep -q '^FAIL .* CLK: reaches adc_clk, not clk_core' $(RESULTS_DIR)/test_clocks_bad.rpt
	@grep -q '^FAIL .* RESET_B: driven by u_core_reset_sync.u_stage2' $(RESULTS_DIR)/test_clocks_bad.rpt
	@echo "test_clocks_bad: the unbypassed clock and reset failed"

# the chip bench's own latency measurement, on the RTL and on the routed chip
RESAMPLE_LATENCY ?= 32
LATENCY_NAME ?= latency
LATENCY_RUNS ?= workload ppm_fast ppm_slow
LATENCY_DIR = $(RESULTS_DIR)/$(LATENCY_NAME)

.PHONY: latency latency_bad

latency: THREADS = $(RESULTS_THREADS)
latency:
	@rm -rf $(LATENCY_DIR) $(LATENCY_DIR).rpt && mkdir -p $(LATENCY_DIR)
	@for file in $(RESULTS_CORE_NETLIST) $(RESULTS_CHIP_NETLIST); do \
	    test -f $$file || { echo "latency: $$file is missing" | tee $(LATENCY_DIR).rpt; exit 1; }; done
	@cp $(RESULTS_CORE_NETLIST) $(LATENCY_DIR)/core.v && cp $(RESULTS_CHIP_NETLIST) $(LATENCY_DIR)/chip.v
	@printf '%s\n' $(RTL_SOURCES) $(KIT_CELL_MODELS) $(RESULTS_MODELS) $(CHECKS_TB)/radome_fsi_tb.sv > $(LATENCY_DIR)/rtl.f
	@printf '%s\n' $(LATENCY_DIR)/chip.v $(LATENCY_DIR)/core.v $(KIT_CELL_MODELS) $(RESULTS_MODELS) \
	    $(CHECKS_TB)/radome_fsi_tb.sv > $(LATENCY_DIR)/netlist.f
	@printf '%-8s %-9s %-7s %-8s %-9s %s\n' view run words latency bench result > $(LATENCY_DIR).rpt
	@for run in $(LATENCY_RUNS); do \
	    for view in rtl netlist; do \
	        log=$(LATENCY_DIR)/$$view.$$run.log; \
	        echo "+test=$$run" > $(LATENCY_DIR)/$$view.$$run.args; \
	        if [ $$view = netlist ]; then options="$(SIM_KIT_DEFINES) $(SIM_NETLIST_OPTIONS)"; else options="$(SIM_KIT_DEFINES)"; fi; \
	        timeout $(RESULTS_TIMEOUT) $(call sim_run,$(LATENCY_DIR)/$$view.f $(LATENCY_DIR)/$$view.$$run.args,radome_fsi_tb,$$options,$$log); \
	        status=$$?; \
	        words=$$(sed -n 's/^latency over \([0-9]*\) words: .*/\1/p' $$log); \
	        figure=$$(sed -n 's/^FIGURE resample_latency_cycles //p' $$log); \
	        bench=$$(grep -o -E '^BENCH (PASS|FAIL)' $$log | tail -1 | cut -d' ' -f2); \
	        if [ $$status -eq 0 ] && [ "$$bench" = PASS ] && [ "$$figure" = "$(RESAMPLE_LATENCY)" ] && [ -n "$$words" ]; then result=pass; else result=FAIL; fi; \
	        printf '%-8s %-9s %-7s %-8s %-9s %s\n' $$view $$run "$${words:--}" "$${figure:--}" "$${bench:-none}" $$result >> $(LATENCY_DIR).rpt; \
	        grep -E '^(latency over|ERROR)' $$log | head -5 | sed 's/^/    /' >> $(LATENCY_DIR).rpt; \
	    done; \
	done
	@cat $(LATENCY_DIR).rpt
	@! grep -q ' FAIL$$' $(LATENCY_DIR).rpt

# the measured latency must be compared, so another expected value fails
latency_bad:
	@if $(MAKE) --no-print-directory latency LATENCY_NAME=latency_bad LATENCY_RUNS=workload RESAMPLE_LATENCY=33; then \
	    echo "latency passed 32 cycles against an expected 33"; exit 1; fi
	@grep -q '^netlist  *workload .* 32  *PASS  *FAIL$$' $(RESULTS_DIR)/latency_bad.rpt
	@echo "latency_bad: the wrong expectation failed"

# scan chains of the routed partition: balance from the DEF, shift and capture from the netlist
RESULTS_CORE_DEF ?= $(BUILD_DIR)/final.def

.PHONY: scan_results results results_bad

scan_results:
	@$(MAKE) --no-print-directory chains CHECKS_DIR=$(RESULTS_DIR) CHECKS_DEF=$(RESULTS_CORE_DEF) CHECKS_THREADS=$(RESULTS_THREADS)
	@$(MAKE) --no-print-directory scan_sim CHECKS_DIR=$(RESULTS_DIR) CHECKS_NETLIST=$(RESULTS_CORE_NETLIST) CHECKS_THREADS=$(RESULTS_THREADS)

# every result on the built design; each check runs even when one before it failed
results:
	@mkdir -p $(RESULTS_DIR) && rm -f $(RESULTS_DIR)/results.rpt
	@for target in bist_faults scan_results test_clocks grid_check latency; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$target > $(RESULTS_DIR)/$$target.out 2>&1; then result=pass; else result=FAIL; fi; \
	    printf '%-14s %5s s  %s\n' $$target $$(( $$(date +%s) - start )) $$result | tee -a $(RESULTS_DIR)/results.rpt; \
	done
	@! grep -q 'FAIL$$' $(RESULTS_DIR)/results.rpt

results_bad: bist_faults_bad grid_check_bad test_clocks_bad latency_bad
