# test results of the built design: BIST faults, scan, fixed latencies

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
	@printf '%s\n' $(RTL_SOURCES) $(KIT_CELL_MODELS) $(RESULTS_MODELS) tb/checks/bist_faults_tb.sv > $(BIST_FAULTS_DIR)/rtl.f
	@printf '%s\n' $(BIST_FAULTS_DIR)/chip.v $(BIST_FAULTS_DIR)/core.v $(KIT_CELL_MODELS) $(RESULTS_MODELS) \
	    tb/checks/bist_faults_tb.sv > $(BIST_FAULTS_DIR)/netlist.f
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
	@cat $(BIST_FAULTS_DIR).rpt
	@! grep -q ' FAIL$$' $(BIST_FAULTS_DIR).rpt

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
	    tb/checks/grid_check_tb.sv > $(GRID_CHECK_DIR)/rtl.f
	@printf '%s\n' $(GRID_CHECK_DIR)/chip.v $(GRID_CHECK_DIR)/core.v $(KIT_CELL_MODELS) $(RESULTS_MODELS) \
	    $(GRID_CHECK_DIR)/netlist_probes.sv tb/checks/grid_check_tb.sv > $(GRID_CHECK_DIR)/netlist.f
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
