# project checks beside sign-off

include tools/sim.mk

CHECKS_DIR := build/checks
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
	@printf '%s\n' $(CORE_RTL) $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) tb/checks/xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	@printf '%s\n' $(XCHECK_DIR)/netlist.v $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) tb/checks/xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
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

.PHONY: checks checks_bad

checks: xcheck

checks_bad: xcheck_bad
