SYNTH_EXE := gatesyn
PNR_EXE := laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

THREADS ?= 8

SYNTH = $(SYNTH_EXE) tools/synth.tcl
PNR = $(PNR_EXE) -threads $(THREADS) -no_splash -exit
SIM = $(SIM_EXE) sim
EQUIV = $(EQUIV_EXE) --config

# equivalence of the synthesized netlist against the RTL; eqcheck wants a real folder with its inputs one level down
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv

define equiv_job
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(1) $(EQUIV_DIR)/in/net.v
	$(SYNTH_EXE) ref --top $(DESIGN_TOP) --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIBS)) \
	    --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v $(RTL_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_TOP)'" \
	    "verilog_design2_top: '$(DESIGN_TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "control_rule: off" \
	    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]" \
	    "reset: {$(EQUIV_RESET)}" \
	    "reset_cycles: 2" \
	    "constants: {$(EQUIV_CONSTANTS)}" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 1200" > $(EQUIV_DIR)/job.yml
	cd $(EQUIV_DIR) && $(EQUIV) job.yml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef
