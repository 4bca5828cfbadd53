# project checks beside sign-off

include tools/sim.mk

CHECKS_DIR ?= build/checks
# the bench folder, which an ECO patches in a copy
CHECKS_TB ?= tb
CHECKS_THREADS ?= 3
CHECKS_TIMEOUT ?= 900
# the latest layout: placed now, routed once the flow reaches it
CHECKS_STAGE ?= 8_place_detail

# unknown control outputs after reset, in the RTL and the synthesized netlist
CHECKS_SYNTH_NETLIST ?= $(BUILD_DIR)/1_synth.v
CORE_RTL = $(filter-out %/radome_fsi.v,$(RTL_SOURCES))
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, \
                   RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
# a faulty case runs the same recipe under another name
XCHECK_NAME ?= xcheck
XCHECK_FAULT ?=
XCHECK_DIR = $(CHECKS_DIR)/$(XCHECK_NAME)

.PHONY: xcheck xcheck_bad

xcheck: THREADS = $(CHECKS_THREADS)
xcheck:
	@rm -rf $(XCHECK_DIR) $(XCHECK_DIR).rpt && mkdir -p $(XCHECK_DIR)
	@test -f $(CHECKS_SYNTH_NETLIST) || { echo "xcheck: $(CHECKS_SYNTH_NETLIST) is missing" | tee $(XCHECK_DIR).rpt; exit 1; }
	@$(if $(XCHECK_FAULT),python3 scripts/tie_pin.py $(CHECKS_SYNTH_NETLIST) $(XCHECK_FAULT) $(XCHECK_DIR)/netlist.v >> $(XCHECK_DIR).rpt,cp $(CHECKS_SYNTH_NETLIST) $(XCHECK_DIR)/netlist.v)
	@printf '%s\n' $(CORE_RTL) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(CHECKS_TB)/checks/xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	@printf '%s\n' $(XCHECK_DIR)/netlist.v $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) $(CHECKS_TB)/checks/xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	@for view in $(if $(XCHECK_FAULT),,rtl) netlist; do \
	    start=$$(date +%s); \
	    if [ $$view = netlist ]; then options="$(SIM_KIT_DEFINES) $(SIM_NETLIST_OPTIONS)"; else options="$(SIM_KIT_DEFINES)"; fi; \
	    timeout $(CHECKS_TIMEOUT) $(call sim_run,$(XCHECK_DIR)/$$view.f,xcheck_tb,$$options,$(XCHECK_DIR)/$$view.log); \
	    status=$$?; \
	    echo "$$view: $$(( $$(date +%s) - start )) s, exit status $$status" >> $(XCHECK_DIR).rpt; \
	    grep -E '^(xcheck:|ERROR)' $(XCHECK_DIR)/$$view.log | sed 's/^/    /' >> $(XCHECK_DIR).rpt; \
	    if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS' $(XCHECK_DIR)/$$view.log; then echo "$$view: FAIL" >> $(XCHECK_DIR).rpt; fi; \
	done
	@cat $(XCHECK_DIR).rpt
	@! grep -q ': FAIL' $(XCHECK_DIR).rpt

xcheck_bad:
	@if $(MAKE) --no-print-directory xcheck XCHECK_NAME=xcheck_bad XCHECK_FAULT=tests/cases/xcheck_bad.tie; then \
	    echo "xcheck passed a netlist whose BIST done flag has no reset"; exit 1; fi
	@grep -q 'bist_done=x' $(CHECKS_DIR)/xcheck_bad.rpt

# shift and capture through every chain of the latest netlist
CHECKS_NETLIST ?= $(BUILD_DIR)/$(CHECKS_STAGE).v
SCAN_MODELS := tb/checks/models/sg13g2_slgcp_1.v tb/checks/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
               tb/checks/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v
SCAN_SIM_NAME ?= scan_sim
SCAN_SIM_FAULT ?=
SCAN_SIM_DIR = $(CHECKS_DIR)/$(SCAN_SIM_NAME)

.PHONY: scan_sim scan_sim_bad

scan_sim: THREADS = $(CHECKS_THREADS)
scan_sim:
	@rm -rf $(SCAN_SIM_DIR) $(SCAN_SIM_DIR).rpt && mkdir -p $(SCAN_SIM_DIR)
	@test -f $(CHECKS_NETLIST) || { echo "scan_sim: $(CHECKS_NETLIST) is missing" | tee $(SCAN_SIM_DIR).rpt; exit 1; }
	@$(if $(SCAN_SIM_FAULT),python3 scripts/tie_pin.py $(CHECKS_NETLIST) $(SCAN_SIM_FAULT) $(SCAN_SIM_DIR)/netlist.v >> $(SCAN_SIM_DIR).rpt,cp $(CHECKS_NETLIST) $(SCAN_SIM_DIR)/netlist.v)
	@yosys -q -l $(SCAN_SIM_DIR)/cells.log -p "read_liberty -ignore_miss_func $(STDCELL_SLOW_LIB); write_verilog -noattr $(SCAN_SIM_DIR)/cells.v"
	@python3 scripts/scan_chains.py $(SCAN_SIM_DIR)/netlist.v $(addprefix --liberty ,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)) \
	    --report $(SCAN_SIM_DIR)/chains.rpt --plusargs $(SCAN_SIM_DIR)/chains.args; \
	    status=$$?; cat $(SCAN_SIM_DIR)/chains.rpt >> $(SCAN_SIM_DIR).rpt; [ $$status -eq 0 ] || { cat $(SCAN_SIM_DIR).rpt; exit 1; }
	@printf '%s\n' $(SCAN_SIM_DIR)/netlist.v $(SCAN_SIM_DIR)/cells.v $(SCAN_MODELS) tb/checks/scan_sim_tb.sv > $(SCAN_SIM_DIR)/files.f
	@start=$$(date +%s); \
	    timeout $(CHECKS_TIMEOUT) $(call sim_run,$(SCAN_SIM_DIR)/files.f $(SCAN_SIM_DIR)/chains.args,scan_sim_tb,,$(SCAN_SIM_DIR)/sim.log); \
	    status=$$?; \
	    printf '\nsimulation: %s s, exit status %s\n' $$(( $$(date +%s) - start )) $$status >> $(SCAN_SIM_DIR).rpt; \
	    grep -E '^(scan_sim:|ERROR)' $(SCAN_SIM_DIR)/sim.log >> $(SCAN_SIM_DIR).rpt; \
	    if [ $$status -ne 0 ] || ! grep -q '^scan_sim: PASS' $(SCAN_SIM_DIR)/sim.log; then echo "scan_sim: FAIL" >> $(SCAN_SIM_DIR).rpt; fi
	@cat $(SCAN_SIM_DIR).rpt
	@! grep -q 'FAIL' $(SCAN_SIM_DIR).rpt

scan_sim_bad:
	@if $(MAKE) --no-print-directory scan_sim SCAN_SIM_NAME=scan_sim_bad SCAN_SIM_FAULT=tests/cases/scan_sim_bad.tie; then \
	    echo "scan_sim passed a chain whose output register does not shift"; exit 1; fi
	@grep -q '^scan_sim: *3 .*FAIL$$' $(CHECKS_DIR)/scan_sim_bad.rpt

# functional SRAM paths: setup at the slow corner and hold at the fast one, each in a session of its own
CHECKS_DB ?= $(BUILD_DIR)/$(CHECKS_STAGE).odb
CHECKS_SPEF ?=
# each session reads its own corner's parasitics; a routed stage has them beside its database
CHECKS_SPEF_SLOW ?= $(or $(CHECKS_SPEF),$(wildcard $(BUILD_DIR)/$(CHECKS_STAGE)_slow.spef))
CHECKS_SPEF_FAST ?= $(or $(CHECKS_SPEF),$(wildcard $(BUILD_DIR)/$(CHECKS_STAGE)_fast.spef))
SRAM_SETUP_MARGIN := 0.43
# fast corner views, unless the flow already names them
ifeq ($(strip $(STDCELL_FAST_LIB)),)
STDCELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
endif
ifeq ($(strip $(SRAM_FAST_LIBS)),)
SRAM_FAST_LIBS := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
endif
SRAM_PATHS_NAME ?= sram_paths
SRAM_PATHS_SDC ?=
SRAM_PATHS_DIR = $(CHECKS_DIR)/$(SRAM_PATHS_NAME)

.PHONY: sram_paths sram_paths_bad

sram_paths: THREADS = $(CHECKS_THREADS)
sram_paths:
	@rm -rf $(SRAM_PATHS_DIR) $(SRAM_PATHS_DIR).rpt && mkdir -p $(SRAM_PATHS_DIR)
	@test -f $(CHECKS_DB) || { echo "sram_paths: $(CHECKS_DB) is missing" | tee $(SRAM_PATHS_DIR).rpt; exit 1; }
	@cp $(CHECKS_DB) $(SRAM_PATHS_DIR)/design.odb
	@for corner in slow fast; do \
	    case $$corner in slow) spef="$(CHECKS_SPEF_SLOW)";; fast) spef="$(CHECKS_SPEF_FAST)";; esac; \
	    CHECK_CORNER=$$corner CHECK_ROWS=$(SRAM_PATHS_DIR)/$$corner.rows CHECK_DB=$(SRAM_PATHS_DIR)/design.odb \
	    CHECK_SPEF="$$spef" CHECK_SDC="$(SRAM_PATHS_SDC)" \
	    timeout $(CHECKS_TIMEOUT) $(PNR) scripts/sram_paths.tcl > $(SRAM_PATHS_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(SRAM_PATHS_DIR)/$$corner.log; echo "sram_paths: the $$corner session failed" | tee $(SRAM_PATHS_DIR).rpt; exit 1; }; \
	done
	@python3 scripts/sram_paths_table.py $(SRAM_PATHS_DIR)/slow.rows $(SRAM_PATHS_DIR)/fast.rows \
	    --setup-margin $(SRAM_SETUP_MARGIN) > $(SRAM_PATHS_DIR).rpt; \
	    status=$$?; cat $(SRAM_PATHS_DIR).rpt; exit $$status

sram_paths_bad:
	@if $(MAKE) --no-print-directory sram_paths SRAM_PATHS_NAME=sram_paths_bad SRAM_PATHS_SDC=tests/cases/sram_paths_bad.sdc; then \
	    echo "sram_paths passed read paths short of their setup margin"; exit 1; fi
	@grep -q '^FAIL .*_DOUT: setup' $(CHECKS_DIR)/sram_paths_bad.rpt

# chain balance and structure, as the floorplan check traces them
CHECKS_DEF ?= $(BUILD_DIR)/$(CHECKS_STAGE).def
CHAINS_NAME ?= chains

.PHONY: chains chains_bad

chains: THREADS = $(CHECKS_THREADS)
chains:
	@mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/$(CHAINS_NAME).rpt
	@test -f $(CHECKS_DEF) || { echo "chains: $(CHECKS_DEF) is missing" | tee $(CHECKS_DIR)/$(CHAINS_NAME).rpt; exit 1; }
	@CHECK_DEF=$(CHECKS_DEF) timeout $(CHECKS_TIMEOUT) $(PNR) scripts/check_floorplan.tcl > $(CHECKS_DIR)/$(CHAINS_NAME).log 2>&1; \
	    grep -E '^(ok|FAIL|info) .*(chain|scan|spares|revision)' $(CHECKS_DIR)/$(CHAINS_NAME).log > $(CHECKS_DIR)/$(CHAINS_NAME).rpt; \
	    cat $(CHECKS_DIR)/$(CHAINS_NAME).rpt; \
	    grep -q '^ok .*chains of' $(CHECKS_DIR)/$(CHAINS_NAME).rpt && grep -q '^ok .*spares: mix' $(CHECKS_DIR)/$(CHAINS_NAME).rpt \
	        && grep -q '^ok .*spares: reach' $(CHECKS_DIR)/$(CHAINS_NAME).rpt && grep -q '^ok .*revision ties' $(CHECKS_DIR)/$(CHAINS_NAME).rpt \
	        && ! grep -q '^FAIL' $(CHECKS_DIR)/$(CHAINS_NAME).rpt \
	        || { echo "chains: failed, log in $(CHECKS_DIR)/$(CHAINS_NAME).log"; exit 1; }

chains_bad:
	@if $(MAKE) --no-print-directory chains CHAINS_NAME=chains_bad CHECKS_DEF=tests/cases/floorplan_bad.def; then \
	    echo "chains passed short and unbalanced chains"; exit 1; fi
	@grep -q '^FAIL .*chains of' $(CHECKS_DIR)/chains_bad.rpt

# every view of the partition slower at slow than at typ, and at typ than at fast
VIEW_DELAYS_NAME ?= view_delays
VIEW_DELAYS_FAULT ?=
VIEW_DELAYS_DIR = $(CHECKS_DIR)/$(VIEW_DELAYS_NAME)

.PHONY: view_delays view_delays_bad

view_delays:
	@rm -rf $(VIEW_DELAYS_DIR) $(VIEW_DELAYS_DIR).rpt && mkdir -p $(VIEW_DELAYS_DIR)
	@cp $(BUILD_DIR)/views/*.lib $(VIEW_DELAYS_DIR)/ || { echo "view_delays: no views in $(BUILD_DIR)/views" | tee $(VIEW_DELAYS_DIR).rpt; exit 1; }
	@$(if $(VIEW_DELAYS_FAULT),sed -f $(VIEW_DELAYS_FAULT) $(VIEW_DELAYS_DIR)/$(DESIGN_TOP)_shift_slow.lib > $(VIEW_DELAYS_DIR)/$(DESIGN_TOP)_shift_fast.lib)
	@python3 scripts/view_delays.py --views $(VIEW_DELAYS_DIR) --design $(DESIGN_TOP) --modes $(VIEW_MODES) > $(VIEW_DELAYS_DIR).rpt; \
	    status=$$?; cat $(VIEW_DELAYS_DIR).rpt; exit $$status

# a fast shift view that carries the slow corner's delays, as a session with both corners loaded gives
view_delays_bad:
	@if $(MAKE) --no-print-directory view_delays VIEW_DELAYS_NAME=view_delays_bad VIEW_DELAYS_FAULT=tests/cases/view_delays_bad.sed; then \
	    echo "view_delays passed a fast view with the slow delays"; exit 1; fi
	@grep -q '^FAIL shift spi_miso from clk_core .* ns slow, .* ns typ, .* ns fast' $(CHECKS_DIR)/view_delays_bad.rpt

# worst slack of each group of the partition's pins at the chip, through its
# views in the chip's sign-off run and flat in make flat_timing
VIEW_FLAT_NAME ?= view_flat
VIEW_FLAT_TIMING ?= build/signoff/radome_fsi/timing
VIEW_FLAT_ROWS ?= $(FLAT_DIR)/flat_timing
VIEW_FLAT_FAULT ?=
VIEW_FLAT_DIR = $(CHECKS_DIR)/$(VIEW_FLAT_NAME)

.PHONY: view_flat view_flat_bad

view_flat:
	@rm -rf $(VIEW_FLAT_DIR) $(VIEW_FLAT_DIR).rpt && mkdir -p $(VIEW_FLAT_DIR)
	@cp $(VIEW_FLAT_ROWS)/*.rows $(VIEW_FLAT_DIR)/ || { echo "view_flat: no rows in $(VIEW_FLAT_ROWS)" | tee $(VIEW_FLAT_DIR).rpt; exit 1; }
	@$(if $(VIEW_FLAT_FAULT),sed -i -f $(VIEW_FLAT_FAULT) $(VIEW_FLAT_DIR)/*.rows)
	@python3 scripts/view_flat_table.py --views $(VIEW_FLAT_TIMING) --flat $(VIEW_FLAT_DIR) > $(VIEW_FLAT_DIR).rpt; \
	    status=$$?; cat $(VIEW_FLAT_DIR).rpt; exit $$status

# flat rows that lost the status outputs' setup paths in func mode
view_flat_bad:
	@if $(MAKE) --no-print-directory view_flat VIEW_FLAT_NAME=view_flat_bad VIEW_FLAT_FAULT=tests/cases/view_flat_bad.sed; then \
	    echo "view_flat passed flat rows without the status outputs"; exit 1; fi
	@grep -q '^FAIL func slow status max: paths in one run only' $(CHECKS_DIR)/view_flat_bad.rpt

.PHONY: checks checks_bad

checks: xcheck scan_sim sram_paths chains view_delays

checks_bad: xcheck_bad scan_sim_bad sram_paths_bad chains_bad east_phase_bad view_delays_bad view_flat_bad

# The bench's east launch assertion, which the chip's east port multicycle rests
# on, run on a copy of the design whose east registers take east_div, so that
# words launch on the rising core edge.
EAST_PHASE_DIR = $(CHECKS_DIR)/east_phase_bad

.PHONY: east_phase_bad

east_phase_bad:
	rm -rf $(EAST_PHASE_DIR) && mkdir -p $(EAST_PHASE_DIR)
	cp -r design.json designs rtl tb tests model signoff $(EAST_PHASE_DIR)/
	sed -i 's/^\(        \.clk0    (\)east_q90),/\1east_div),/' $(EAST_PHASE_DIR)/rtl/fsi_core.v
	@! cmp -s rtl/fsi_core.v $(EAST_PHASE_DIR)/rtl/fsi_core.v || { echo "east_phase_bad: the fault did not apply"; exit 1; }
	@if (cd $(EAST_PHASE_DIR) && signoff run signoff/fsi_core.toml --only bench -j $(CHECKS_THREADS) --out $(abspath $(EAST_PHASE_DIR))/run > run.log 2>&1); then \
	    echo "east_phase_bad: the bench passed east words launched on the rising core edge"; exit 1; fi
	@grep -rq "east outputs changed with east_clk 1 and clk_core 1" $(EAST_PHASE_DIR)/run || { tail -5 $(EAST_PHASE_DIR)/run.log; echo "east_phase_bad: the bench failed, but not on the launch phase"; exit 1; }
	@echo "east_phase_bad: the bench rejects a launch on the rising core edge"

# placed timing of every mode at the slow corner, ideal clocks
MODES_STAGE ?= 8_place_detail

.PHONY: timing_modes

timing_modes:
	@mkdir -p $(CHECKS_DIR)
	@for mode in func bist shift; do \
	    MODES_DB=$(BUILD_DIR)/$(MODES_STAGE).odb MODE_SDC=sdc/fsi_core_$$mode.sdc timeout $(CHECKS_TIMEOUT) \
	        $(PNR) scripts/report_modes.tcl > $(CHECKS_DIR)/timing_$$mode.log 2>&1 || { echo "timing_modes: $$mode failed"; exit 1; }; \
	    grep -E '^(mode|wns|tns|worst slack)' $(CHECKS_DIR)/timing_$$mode.log; \
	done | tee $(CHECKS_DIR)/timing_modes.rpt
	@test $$(grep -c '^wns' $(CHECKS_DIR)/timing_modes.rpt) -eq 3 || { echo "timing_modes: a mode gave no report"; exit 1; }

# flat timing of the chip: the top's routed netlist and parasitics with the partition's, every mode at three corners
FLAT_DIR ?= build/flat
FLAT_CHIP_DB ?= $(CHIP_DIR)/4_route.odb
FLAT_CHIP_NETLIST ?= $(CHIP_DIR)/final.v
FLAT_CORE_NETLIST ?= $(BUILD_DIR)/final.v
FLAT_CORE_SPEF_SLOW ?= $(BUILD_DIR)/final_slow.spef
FLAT_CORE_SPEF_TYP ?= $(BUILD_DIR)/final_typ.spef
FLAT_CORE_SPEF_FAST ?= $(BUILD_DIR)/final_fast.spef
IO_TYP_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
IO_FAST_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
FLAT_LIBS_slow = $(STDCELL_SLOW_LIB) $(IO_SLOW_LIB) $(SRAM_SLOW_LIBS)
FLAT_LIBS_typ = $(STDCELL_TYP_LIB) $(IO_TYP_LIB) $(SRAM_TYP_LIBS)
FLAT_LIBS_fast = $(STDCELL_FAST_LIB) $(IO_FAST_LIB) $(SRAM_FAST_LIBS)
FLAT_TIMING_NAME ?= flat_timing
FLAT_TIMING_FAULT ?=
FLAT_TIMING_SDC ?=
FLAT_RUN_DIR = $(FLAT_DIR)/$(FLAT_TIMING_NAME)

.PHONY: flat_timing flat_timing_bad

flat_timing: THREADS = $(CHECKS_THREADS)
flat_timing:
	@rm -rf $(FLAT_RUN_DIR) $(CHECKS_DIR)/$(FLAT_TIMING_NAME).rpt && mkdir -p $(FLAT_RUN_DIR) $(CHECKS_DIR)
	@for input in $(FLAT_CHIP_DB) $(FLAT_CHIP_NETLIST) $(PARTITION_LEF) $(FLAT_CORE_NETLIST) $(FLAT_CORE_SPEF_SLOW) $(FLAT_CORE_SPEF_TYP) $(FLAT_CORE_SPEF_FAST); do \
	    test -f $$input || { echo "flat_timing: $$input is missing" | tee $(CHECKS_DIR)/$(FLAT_TIMING_NAME).rpt; exit 1; }; done
	@cp $(FLAT_CHIP_DB) $(FLAT_RUN_DIR)/radome_fsi.odb
	@cp $(FLAT_CHIP_NETLIST) $(FLAT_RUN_DIR)/radome_fsi.v
	@cp $(PARTITION_LEF) $(FLAT_RUN_DIR)/fsi_core.lef
	@cp $(FLAT_CORE_NETLIST) $(FLAT_RUN_DIR)/fsi_core.v
	@cp $(FLAT_CORE_SPEF_SLOW) $(FLAT_RUN_DIR)/fsi_core_slow.spef
	@cp $(FLAT_CORE_SPEF_TYP) $(FLAT_RUN_DIR)/fsi_core_typ.spef
	@cp $(FLAT_CORE_SPEF_FAST) $(FLAT_RUN_DIR)/fsi_core_fast.spef
	@FLAT_DIR=$(FLAT_RUN_DIR) FLAT_CHIP_DB=$(FLAT_RUN_DIR)/radome_fsi.odb PARTITION_LEF=$(FLAT_RUN_DIR)/fsi_core.lef \
	    timeout $(CHECKS_TIMEOUT) $(PNR) scripts/chip_parasitics.tcl > $(FLAT_RUN_DIR)/parasitics.log 2>&1 \
	    || { tail -5 $(FLAT_RUN_DIR)/parasitics.log; echo "flat_timing: the chip's extraction failed" | tee $(CHECKS_DIR)/$(FLAT_TIMING_NAME).rpt; exit 1; }
	@$(if $(FLAT_TIMING_FAULT),for corner in slow typ fast; do sed -i -f $(FLAT_TIMING_FAULT) $(FLAT_RUN_DIR)/radome_fsi_$$corner.spef; done)
	@for corner in slow typ fast; do \
	    case $$corner in slow) libs="$(FLAT_LIBS_slow)";; typ) libs="$(FLAT_LIBS_typ)";; fast) libs="$(FLAT_LIBS_fast)";; esac; \
	    for mode in func bist shift; do \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_ROWS=$(FLAT_RUN_DIR)/$${mode}_$$corner.rows \
	        FLAT_CHIP_NETLIST=$(FLAT_RUN_DIR)/radome_fsi.v FLAT_CORE_NETLIST=$(FLAT_RUN_DIR)/fsi_core.v \
	        FLAT_CHIP_SPEF=$(FLAT_RUN_DIR)/radome_fsi_$$corner.spef FLAT_CORE_SPEF=$(FLAT_RUN_DIR)/fsi_core_$$corner.spef \
	        FLAT_EXTRA_SDC="$(FLAT_TIMING_SDC)" \
	        timeout $(CHECKS_TIMEOUT) $(PNR) scripts/flat_timing.tcl > $(FLAT_RUN_DIR)/$${mode}_$$corner.log 2>&1 \
	            || { tail -5 $(FLAT_RUN_DIR)/$${mode}_$$corner.log; echo "flat_timing: the $$mode session at the $$corner corner failed" | tee $(CHECKS_DIR)/$(FLAT_TIMING_NAME).rpt; exit 1; }; \
	    done; \
	done
	@python3 scripts/flat_timing_table.py $(FLAT_RUN_DIR)/*.rows --sram-setup-margin $(SRAM_SETUP_MARGIN) > $(FLAT_RUN_DIR)/table.txt; \
	    status=$$?; \
	    cp $(FLAT_RUN_DIR)/table.txt $(CHECKS_DIR)/$(FLAT_TIMING_NAME).rpt; \
	    for session in func_slow bist_slow shift_slow func_typ bist_typ shift_typ func_fast bist_fast shift_fast; do \
	        printf '\n\nWorst paths, %s\n\n' $$session >> $(CHECKS_DIR)/$(FLAT_TIMING_NAME).rpt; \
	        sed -n '/^Startpoint/,$$p' $(FLAT_RUN_DIR)/$$session.log >> $(CHECKS_DIR)/$(FLAT_TIMING_NAME).rpt; \
	    done; \
	    cat $(FLAT_RUN_DIR)/table.txt; exit $$status

# a chip SPEF that lost its first net, the wire from the partition to the bist_done pad
flat_timing_bad:
	@if $(MAKE) --no-print-directory flat_timing FLAT_TIMING_NAME=flat_timing_bad FLAT_TIMING_FAULT=tests/cases/flat_timing_bad.sed; then \
	    echo "flat_timing passed a mis-annotated chip SPEF"; exit 1; fi
	@grep -q '^FAIL .*unannotated' $(CHECKS_DIR)/flat_timing_bad.rpt
