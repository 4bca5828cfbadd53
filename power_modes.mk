# power and static drop of every mode at both levels, on the routed layouts

POWER_DIR ?= build/power_modes
POWER_SIM_DIR = $(POWER_DIR)/sim
POWER_NAME ?= power_modes
POWER_RUN_DIR = $(POWER_DIR)/$(POWER_NAME)
POWER_THREADS ?= 2
POWER_TIMEOUT ?= 3600
POWER_LIMIT_PCT ?= 1.5
POWER_MIN_ACTIVITY_PCT ?= 95
# the bench's workload window, which sign-off's power also counts over
POWER_FUNC_FROM_NS ?= 17879
POWER_FUNC_TO_NS ?= 968122

POWER_CORE_NETLIST = $(BUILD_DIR)/final.v
POWER_CHIP_NETLIST = $(CHIP_DIR)/final.v
POWER_CORE_INPUTS = $(BUILD_DIR)/final.def $(BUILD_DIR)/final_typ.spef
POWER_CHIP_INPUTS = $(CHIP_DIR)/4_route.def $(PARTITION_LEF) $(PARTITION_TYP_LIB)
IO_TYP_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
BONDPAD_LIB := flow/chip/bondpad_70x70.lib
POWER_MODELS := tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
                $(CHECKS_TB)/checks/models/sg13g2_slgcp_1.v
POWER_CHIP_FILES = $(POWER_MODELS) tb/models/sg13g2_io.sv tb/models/bondpad_70x70.v $(POWER_SIM_DIR)/cells.v \
                   $(POWER_CHIP_NETLIST) $(POWER_CORE_NETLIST) $(CHECKS_TB)/radome_fsi_tb.sv $(CHECKS_TB)/checks/power_window_tb.sv
POWER_SHIFT_FILES = $(POWER_MODELS) $(POWER_SIM_DIR)/cells.v $(POWER_CORE_NETLIST) $(CHECKS_TB)/checks/scan_sim_tb.sv \
                    $(CHECKS_TB)/checks/power_shift_tb.sv
# activity per mode; a faulty case swaps one in
POWER_FUNC_SAIF ?= $(POWER_SIM_DIR)/func.saif
POWER_BIST_SAIF ?= $(POWER_SIM_DIR)/bist.saif
POWER_SHIFT_SAIF ?= $(POWER_SIM_DIR)/shift.saif
POWER_SHIFT_CHIP_SAIF ?= $(POWER_SIM_DIR)/shift_chip.saif

.PHONY: power_modes power_modes_bad

# two-state models of the typical cells, as the scan check makes them
$(POWER_SIM_DIR)/cells.v: $(STDCELL_TYP_LIB)
	@mkdir -p $(POWER_SIM_DIR)
	yosys -q -l $(POWER_SIM_DIR)/cells.log -p "read_liberty -ignore_miss_func $(STDCELL_TYP_LIB); write_verilog -noattr $@"

$(POWER_SIM_DIR)/chip/bench: $(POWER_CHIP_FILES)
	@rm -rf $(POWER_SIM_DIR)/chip && mkdir -p $(POWER_SIM_DIR)/chip
	@printf '%s\n' $(POWER_CHIP_FILES) > $(POWER_SIM_DIR)/chip/files.f
	$(call sim_saif_build,$(POWER_SIM_DIR)/chip/files.f,power_window_tb,$(POWER_SIM_DIR)/chip,$(POWER_SIM_DIR)/chip/build.log) \
	    || { tail -20 $(POWER_SIM_DIR)/chip/build.log; exit 1; }

$(POWER_SIM_DIR)/shift/bench: $(POWER_SHIFT_FILES)
	@rm -rf $(POWER_SIM_DIR)/shift && mkdir -p $(POWER_SIM_DIR)/shift
	@printf '%s\n' $(POWER_SHIFT_FILES) > $(POWER_SIM_DIR)/shift/files.f
	$(call sim_saif_build,$(POWER_SIM_DIR)/shift/files.f,power_shift_tb,$(POWER_SIM_DIR)/shift,$(POWER_SIM_DIR)/shift/build.log) \
	    || { tail -20 $(POWER_SIM_DIR)/shift/build.log; exit 1; }

$(POWER_SIM_DIR)/chains.args: $(POWER_CORE_NETLIST) scripts/scan_chains.py
	@mkdir -p $(POWER_SIM_DIR)
	python3 scripts/scan_chains.py $(POWER_CORE_NETLIST) $(addprefix --liberty ,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)) \
	    --report $(POWER_SIM_DIR)/chains.rpt --plusargs $@

# the workload's window must be the one that the bench reports
$(POWER_SIM_DIR)/func.saif: $(POWER_SIM_DIR)/chip/bench scripts/saif_window.py
	timeout $(POWER_TIMEOUT) $(call sim_saif_run,$(POWER_SIM_DIR)/chip,+test=workload +power_mode=func \
	    +from_ns=$(POWER_FUNC_FROM_NS) +to_ns=$(POWER_FUNC_TO_NS) +saif=$(POWER_SIM_DIR)/func_raw.saif,$(POWER_SIM_DIR)/func.log) \
	    || { tail -5 $(POWER_SIM_DIR)/func.log; exit 1; }
	@grep -q '^FIGURE power_from_ns $(POWER_FUNC_FROM_NS)$$' $(POWER_SIM_DIR)/func.log \
	    && grep -q '^FIGURE power_to_ns $(POWER_FUNC_TO_NS)$$' $(POWER_SIM_DIR)/func.log \
	    || { grep FIGURE $(POWER_SIM_DIR)/func.log; echo "power_modes: the workload window is not $(POWER_FUNC_FROM_NS) to $(POWER_FUNC_TO_NS) ns"; exit 1; }
	python3 scripts/saif_window.py $(POWER_SIM_DIR)/func_raw.saif $(POWER_SIM_DIR)/func.log -o $@
	@rm -f $(POWER_SIM_DIR)/func_raw.saif

$(POWER_SIM_DIR)/bist.saif: $(POWER_SIM_DIR)/chip/bench scripts/saif_window.py
	timeout $(POWER_TIMEOUT) $(call sim_saif_run,$(POWER_SIM_DIR)/chip,+test=bist +power_mode=bist \
	    +saif=$(POWER_SIM_DIR)/bist_raw.saif,$(POWER_SIM_DIR)/bist.log) \
	    || { tail -5 $(POWER_SIM_DIR)/bist.log; exit 1; }
	python3 scripts/saif_window.py $(POWER_SIM_DIR)/bist_raw.saif $(POWER_SIM_DIR)/bist.log -o $@
	@rm -f $(POWER_SIM_DIR)/bist_raw.saif

# Shift and capture through every chain, which the bench must pass. Shifting
# puts chain data on the macro enables, so the models' pin checks are off.
$(POWER_SIM_DIR)/shift.saif: $(POWER_SIM_DIR)/shift/bench $(POWER_SIM_DIR)/chains.args scripts/saif_window.py
	timeout $(POWER_TIMEOUT) $(call sim_saif_run,$(POWER_SIM_DIR)/shift,$$(cat $(POWER_SIM_DIR)/chains.args) +memory_pins_unchecked \
	    +saif=$(POWER_SIM_DIR)/shift_raw.saif,$(POWER_SIM_DIR)/shift.log) \
	    || { tail -5 $(POWER_SIM_DIR)/shift.log; exit 1; }
	@grep -q '^scan_sim: PASS' $(POWER_SIM_DIR)/shift.log || { grep scan_sim: $(POWER_SIM_DIR)/shift.log; exit 1; }
	python3 scripts/saif_window.py $(POWER_SIM_DIR)/shift_raw.saif $(POWER_SIM_DIR)/shift.log -o $@
	@rm -f $(POWER_SIM_DIR)/shift_raw.saif

# the chip has no shift bench of its own, so its pads take the partition's port activity
$(POWER_SIM_DIR)/shift_chip.saif: $(POWER_SHIFT_SAIF) $(POWER_CHIP_NETLIST) scripts/port_saif.py
	python3 scripts/port_saif.py $(POWER_SHIFT_SAIF) power_shift_tb/bench/dut $(POWER_CORE_NETLIST) $(POWER_CHIP_NETLIST) -o $@

# The router's report_power gave the flops a third less internal power than
# OpenROAD and sign-off give on the same activity, and its grid analysis two to
# six times sign-off's drop on the same grid and feeds. OpenROAD therefore
# computes the partition's power and both levels' drop. At the chip it leaves
# the pins behind the partition's outputs without activity, so the router gives
# the pads' power there.
POWER_OPENROAD = openroad -threads $(THREADS) -no_splash -exit

# one session: tool, analyses, level, mode, SAIF, scope, parasitics, partition power in mW
define power_session
	@mkdir -p $(POWER_RUN_DIR)/$(3)_$(4)
	@POWER_ANALYSES="$(2)" POWER_LEVEL=$(3) POWER_MODE=$(4) POWER_SAIF=$(5) POWER_SCOPE=$(6) POWER_SPEF=$(7) \
	    POWER_PARTITION_MW=$(8) POWER_DIR=$(POWER_RUN_DIR)/$(3)_$(4) POWER_ROWS=$(POWER_RUN_DIR)/$(3)_$(4)/rows \
	    IO_TYP_LIB=$(IO_TYP_LIB) PARTITION_TYP_LIB=$(PARTITION_TYP_LIB) BONDPAD_LIB=$(BONDPAD_LIB) \
	    timeout $(POWER_TIMEOUT) $(1) scripts/power_modes.tcl > $(POWER_RUN_DIR)/$(3)_$(4)/$(subst $(space),_,$(2)).log 2>&1 \
	    || { tail -5 $(POWER_RUN_DIR)/$(3)_$(4)/$(subst $(space),_,$(2)).log; echo "power_modes: the $(3) $(4) session failed"; }
endef

power_partition_mw = $$(awk '$$1 == "power_mw" {print $$2}' $(POWER_RUN_DIR)/$(DESIGN_TOP)_$(1)/rows)

POWER_SESSIONS = $(foreach level,$(DESIGN_TOP) $(CHIP_TOP),$(foreach mode,func bist shift,$(level):$(mode):$(POWER_RUN_DIR)/$(level)_$(mode)/rows))
POWER_CORE_SPEF = $(BUILD_DIR)/final_typ.spef

power_modes: THREADS = $(POWER_THREADS)
power_modes: $(POWER_FUNC_SAIF) $(POWER_BIST_SAIF) $(POWER_SHIFT_SAIF) $(POWER_SHIFT_CHIP_SAIF)
	@rm -rf $(POWER_RUN_DIR) $(CHECKS_DIR)/$(POWER_NAME).rpt && mkdir -p $(POWER_RUN_DIR) $(CHECKS_DIR)
	@for input in $(POWER_CORE_INPUTS) $(POWER_CHIP_INPUTS); do \
	    test -f $$input || { echo "power_modes: $$input is missing" | tee $(CHECKS_DIR)/$(POWER_NAME).rpt; exit 1; }; done
	$(call power_session,$(POWER_OPENROAD),power drop,$(DESIGN_TOP),func,$(POWER_FUNC_SAIF),power_window_tb/bench/dut/u_core,$(POWER_CORE_SPEF),)
	$(call power_session,$(POWER_OPENROAD),power drop,$(DESIGN_TOP),bist,$(POWER_BIST_SAIF),power_window_tb/bench/dut/u_core,$(POWER_CORE_SPEF),)
	$(call power_session,$(POWER_OPENROAD),power drop,$(DESIGN_TOP),shift,$(POWER_SHIFT_SAIF),power_shift_tb/bench/dut,$(POWER_CORE_SPEF),)
	$(call power_session,$(PNR),power,$(CHIP_TOP),func,$(POWER_FUNC_SAIF),power_window_tb/bench/dut,,$(call power_partition_mw,func))
	$(call power_session,$(PNR),power,$(CHIP_TOP),bist,$(POWER_BIST_SAIF),power_window_tb/bench/dut,,$(call power_partition_mw,bist))
	$(call power_session,$(PNR),power,$(CHIP_TOP),shift,$(POWER_SHIFT_CHIP_SAIF),chip,,$(call power_partition_mw,shift))
	$(call power_session,$(POWER_OPENROAD),drop,$(CHIP_TOP),func,,,,$(call power_partition_mw,func))
	$(call power_session,$(POWER_OPENROAD),drop,$(CHIP_TOP),bist,,,,$(call power_partition_mw,bist))
	$(call power_session,$(POWER_OPENROAD),drop,$(CHIP_TOP),shift,,,,$(call power_partition_mw,shift))
	@python3 scripts/power_modes_table.py $(POWER_SESSIONS) --limit-pct $(POWER_LIMIT_PCT) \
	    --min-activity-pct $(POWER_MIN_ACTIVITY_PCT) > $(CHECKS_DIR)/$(POWER_NAME).rpt; \
	    status=$$?; cat $(CHECKS_DIR)/$(POWER_NAME).rpt; exit $$status

# A limit below the partition's workload drop, and a BIST activity file that
# holds the chip's clock and reset pins alone, as if the mode's run were missing.
power_modes_bad:
	@if $(MAKE) --no-print-directory power_modes POWER_NAME=power_modes_bad POWER_LIMIT_PCT=0.06 \
	    POWER_BIST_SAIF=tests/cases/power_modes_bad.saif; then \
	    echo "power_modes passed a drop above its limit and a mode without activity"; exit 1; fi
	@grep -q '^FAIL fsi_core bist: activity on' $(CHECKS_DIR)/power_modes_bad.rpt
	@grep -q '^FAIL fsi_core func: VDD drop .* above 0.06 %' $(CHECKS_DIR)/power_modes_bad.rpt
	@echo "power_modes_bad: the check fails on the drop limit and on the missing BIST activity"
