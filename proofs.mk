# proofs by induction that a mutant changes no output of its unit (tests/cases/mutants/NAME.unit),
# for the mutants that the equivalence checker left undecided, for gas_lines.v:140 a second proof,
# for fft_engine.v:288 the pins of the work bank macro behind its register stage, for
# gas_lines.v:77 the stream path from the pops to the east port, and for sync_2ff.v:13 the SPI
# slave and register file with resets between clock edges in either mode

# The RTL folder stands for rtl/ in the units and mutants. An ECO's copy is proved with
# FORMAL_RTL=build/eco_src/rtl and its own FORMAL_DIR and CONE_DIR.
FORMAL_RTL ?= rtl
FORMAL_DIR ?= build/mutant_formal
FORMAL_PROVED := phase_grid_82 adc_capture_28 slot_reader_24 gas_lines_140 fft_engine_288 gas_lines_77 sync_2ff_13
FORMAL_WALL ?= 600
export FORMAL_WALL FORMAL_RTL

.PHONY: formal_proofs formal_proofs_bad

formal_proofs: $(addprefix formal_proof_,$(FORMAL_PROVED)) cone_proof_fft_engine_288

formal_proof_%:
	scripts/mutant_formal.sh $* $(FORMAL_DIR)/$* prove

# sby ends 2 on a failed assertion and 4 where induction alone failed; each faulty case must end
# unproved with its mutant's invariants and show a difference at an output
formal_proofs_bad: cone_proof_fft_engine_288_bad formal_proof_gas_lines_77_bad
	@for mutant in $(addsuffix _bad,$(filter-out gas_lines_77,$(FORMAL_PROVED))); do \
	    scripts/mutant_formal.sh $$mutant $(FORMAL_DIR)/$$mutant prove; status=$$?; \
	    if [ $$status -ne 2 ] && [ $$status -ne 4 ]; then echo "$$mutant: exit $$status, not unproved"; exit 1; fi; \
	    scripts/mutant_formal.sh $$mutant $(FORMAL_DIR)/$$mutant outputs; status=$$?; \
	    if [ $$status -ne 2 ]; then echo "$$mutant: exit $$status, no difference at an output"; exit 1; fi; \
	done

# gas_lines.v:77 shows at an output only when a full sweep of 1,024 points is processed, beyond
# any bounded run, so its faulty case fails its proof here and the bench's workload below.
# The bench run takes rtl/ whatever FORMAL_RTL names, since the bench expects the release's ID.
.PHONY: formal_proof_gas_lines_77_bad

formal_proof_gas_lines_77_bad: mutant_bench_gas_lines_77_bad
	@scripts/mutant_formal.sh gas_lines_77_bad $(FORMAL_DIR)/gas_lines_77_bad prove; status=$$?; \
	    if [ $$status -ne 2 ] && [ $$status -ne 4 ]; then echo "gas_lines_77_bad: exit $$status, not unproved"; exit 1; fi

# The miter of fft_engine.v:288 leaves out the datapath, whose multiplier pairs the solver cannot
# match. No output but port B's addresses lies in the cone of write_addr_b, so the datapath and
# the write data are the same in both copies. The faulty case feeds write_addr_b into mag_bin.
CONE_DIR ?= build/mutant_cone

.PHONY: cone_proof_fft_engine_288 cone_proof_fft_engine_288_bad

cone_proof_fft_engine_288:
	scripts/mutant_cone.sh fft_engine_288 $(CONE_DIR)/fft_engine_288

cone_proof_fft_engine_288_bad:
	@scripts/mutant_cone.sh fft_engine_288_cone_bad $(CONE_DIR)/fft_engine_288_cone_bad; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "fft_engine_288_cone_bad: exit $$status, not outside the cone"; exit 1; fi

# The bench's run restart_end: a sweep_start whose frame word is popped two cycles before the last
# point is written, after two ADC cycles at 36% of the rate. The specification ends the sweep short
# with no transform (design review R18). restart_end_early places the frame word four cycles earlier.
RESTART_DIR ?= build/restart_end

define restart_run
	@mkdir -p $(RESTART_DIR)
	@printf '%s\n' $(RTL_SOURCES) $(KIT_CELL_MODELS) $(RESULTS_MODELS) tb/radome_fsi_tb.sv > $(RESTART_DIR)/rtl.f
	@echo "$(2)" > $(RESTART_DIR)/$(1).args
	@$(call sim_run,$(RESTART_DIR)/rtl.f $(RESTART_DIR)/$(1).args,radome_fsi_tb,$(SIM_KIT_DEFINES),$(RESTART_DIR)/$(1).log); \
	    status=$$?; grep -E '^(ERROR|BENCH)' $(RESTART_DIR)/$(1).log | head -10; \
	    if [ $$status -ne 0 ]; then echo "$(1): the simulator ended with status $$status"; exit 1; fi; \
	    grep -q '^BENCH PASS' $(RESTART_DIR)/$(1).log
endef

.PHONY: restart_end restart_end_early start_edge_pop

restart_end:
	$(call restart_run,restart_end,+test=restart_end)

restart_end_early:
	$(call restart_run,restart_end_early,+test=restart_end +slow_cycles=0 +restart_gap=18)

# The bench's run start_edge_pop: the synchronized sweep_start edge comes in the cycle in which
# the idle rule would pop the frame word off an east slot. The sweep must start at that frame and
# end full (design review R19).
start_edge_pop:
	$(call restart_run,start_edge_pop,+test=start_edge_pop)

# Its faulty case: the sweep controller of release 1.0, whose slot rule begins only once armed is
# set. The run must end at the watchdog with no trailer.
START_BAD_DIR = $(RESTART_DIR)/start_edge_pop_bad

.PHONY: start_edge_pop_bad

start_edge_pop_bad:
	@mkdir -p $(START_BAD_DIR)
	@sed -f tests/cases/start_edge_pop_bad.sed rtl/sweep_ctrl.v > $(START_BAD_DIR)/sweep_ctrl.v
	@if cmp -s rtl/sweep_ctrl.v $(START_BAD_DIR)/sweep_ctrl.v; then echo "start_edge_pop_bad: the edit changed nothing"; exit 1; fi
	@printf '%s\n' $(filter-out rtl/sweep_ctrl.v,$(RTL_SOURCES)) $(START_BAD_DIR)/sweep_ctrl.v \
	    $(KIT_CELL_MODELS) $(RESULTS_MODELS) tb/radome_fsi_tb.sv > $(START_BAD_DIR)/rtl.f
	@echo "+test=start_edge_pop +unchecked=1" > $(START_BAD_DIR)/run.args
	@$(call sim_run,$(START_BAD_DIR)/rtl.f $(START_BAD_DIR)/run.args,radome_fsi_tb,$(SIM_KIT_DEFINES),$(START_BAD_DIR)/run.log); \
	    grep -E '^(ERROR|BENCH)' $(START_BAD_DIR)/run.log | head -5; \
	    if grep -q '^BENCH PASS' $(START_BAD_DIR)/run.log; then echo "start_edge_pop_bad: passed on the faulty RTL"; exit 1; fi; \
	    if ! grep -q '^ERROR.*watchdog' $(START_BAD_DIR)/run.log; then echo "start_edge_pop_bad: failed, but not at the watchdog"; exit 1; fi; \
	    echo "start_edge_pop_bad: fails at the watchdog, as planned"

# The bench's runs full_end_edge, short_trailers, restart_trailers and spi_reset_frame: a
# sweep_start edge stepped across the full end of a sweep, short sweeps that end one to seven
# frames apart, a restart on live data whose new sweep ends while the old trailer is owed, and SPI
# frames that begin while the port leaves reset. restart_trailers runs in survivor_mutants, on the
# RTL and with the mutant that it kills.
.PHONY: full_end_edge short_trailers restart_trailers spi_reset_frame

full_end_edge:
	$(call restart_run,full_end_edge,+test=full_end_edge)

short_trailers:
	$(call restart_run,short_trailers,+test=short_trailers)

restart_trailers:
	$(call restart_run,restart_trailers,+test=restart_trailers)

spi_reset_frame:
	$(call restart_run,spi_reset_frame,+test=spi_reset_frame)

# Their faulty cases: each script turns one file of the RTL back to a fault that its run must
# find, and the run must fail at the named check. The file is taken from the RTL list, so that a
# copy of the RTL can stand for rtl/.
define bench_bad
	@mkdir -p $(RESTART_DIR)/$(1)
	@sed -f tests/cases/$(1).sed $(filter %/$(2),$(RTL_SOURCES)) > $(RESTART_DIR)/$(1)/$(2)
	@if cmp -s $(filter %/$(2),$(RTL_SOURCES)) $(RESTART_DIR)/$(1)/$(2); then echo "$(1): the edit changed nothing"; exit 1; fi
	@printf '%s\n' $(filter-out %/$(2),$(RTL_SOURCES)) $(RESTART_DIR)/$(1)/$(2) \
	    $(KIT_CELL_MODELS) $(RESULTS_MODELS) tb/radome_fsi_tb.sv > $(RESTART_DIR)/$(1)/rtl.f
	@echo "+test=$(3)" > $(RESTART_DIR)/$(1)/run.args
	@$(call sim_run,$(RESTART_DIR)/$(1)/rtl.f $(RESTART_DIR)/$(1)/run.args,radome_fsi_tb,$(SIM_KIT_DEFINES),$(RESTART_DIR)/$(1)/run.log); \
	    status=$$?; grep -E '^(ERROR|BENCH)' $(RESTART_DIR)/$(1)/run.log | head -5; \
	    if [ $$status -ne 0 ]; then echo "$(1): the simulator ended with status $$status"; exit 1; fi; \
	    if grep -q '^BENCH PASS' $(RESTART_DIR)/$(1)/run.log; then echo "$(1): passed on the faulty RTL"; exit 1; fi; \
	    if ! grep -q '^ERROR.*$(4)' $(RESTART_DIR)/$(1)/run.log; then echo "$(1): failed, but not at '$(4)'"; exit 1; fi; \
	    echo "$(1): fails at '$(4)', as planned"
endef

.PHONY: full_end_edge_bad short_trailers_bad spi_reset_frame_bad

# an edge in the cycle of the full end is lost
full_end_edge_bad:
	$(call bench_bad,full_end_edge_bad,sweep_ctrl.v,full_end_edge,neither taken nor refused)

# a short trailer carries the number of the sweep running when it leaves
short_trailers_bad:
	$(call bench_bad,short_trailers_bad,sweep_ctrl.v,short_trailers,trailer word 1 is)

# only the core reset clears the chip select's synchronizer, so a frame begun just after the
# release is decoded one bit late
spi_reset_frame_bad:
	$(call bench_bad,spi_reset_frame_bad,fsi_core.v,spi_reset_frame,rst_n rose: register)

# The events run on an RTL whose SPAN_BAD event is never set. It must fail at a SPAN_BAD check.
SPAN_BAD_DIR = $(RESTART_DIR)/span_bad_event_bad

.PHONY: span_bad_event_bad

span_bad_event_bad:
	@mkdir -p $(SPAN_BAD_DIR)
	@sed -f tests/cases/span_bad_event_bad.sed rtl/reg_file.v > $(SPAN_BAD_DIR)/reg_file.v
	@if cmp -s rtl/reg_file.v $(SPAN_BAD_DIR)/reg_file.v; then echo "span_bad_event_bad: the edit changed nothing"; exit 1; fi
	@printf '%s\n' $(filter-out rtl/reg_file.v,$(RTL_SOURCES)) $(SPAN_BAD_DIR)/reg_file.v \
	    $(KIT_CELL_MODELS) $(RESULTS_MODELS) tb/radome_fsi_tb.sv > $(SPAN_BAD_DIR)/rtl.f
	@echo "+test=events" > $(SPAN_BAD_DIR)/run.args
	@$(call sim_run,$(SPAN_BAD_DIR)/rtl.f $(SPAN_BAD_DIR)/run.args,radome_fsi_tb,$(SIM_KIT_DEFINES),$(SPAN_BAD_DIR)/run.log); \
	    grep -E '^(ERROR|BENCH)' $(SPAN_BAD_DIR)/run.log | head -5; \
	    if grep -q '^BENCH PASS' $(SPAN_BAD_DIR)/run.log; then echo "span_bad_event_bad: passed with the faulty event"; exit 1; fi; \
	    if ! grep -q '^ERROR.*SPAN_BAD' $(SPAN_BAD_DIR)/run.log; then echo "span_bad_event_bad: failed, but at no SPAN_BAD check"; exit 1; fi; \
	    echo "span_bad_event_bad: the events run fails, as planned"

# The bench's workload on a mutant's RTL: gas_lines_77_bad must fail at a result check, and
# gas_lines_77 pass as the RTL does.
MUTANT_BENCH_DIR ?= build/mutant_bench

.PHONY: mutant_bench_gas_lines_77 mutant_bench_gas_lines_77_bad

define mutant_bench
	@rm -rf $(MUTANT_BENCH_DIR)/$(1) && mkdir -p $(MUTANT_BENCH_DIR)/$(1)
	@sed -f tests/cases/mutants/$(1).sed rtl/gas_lines.v > $(MUTANT_BENCH_DIR)/$(1)/gas_lines.v
	@if cmp -s rtl/gas_lines.v $(MUTANT_BENCH_DIR)/$(1)/gas_lines.v; then echo "$(1): the edit changed nothing"; exit 1; fi
	@printf '%s\n' $(filter-out rtl/gas_lines.v,$(RTL_SOURCES)) $(MUTANT_BENCH_DIR)/$(1)/gas_lines.v \
	    $(KIT_CELL_MODELS) $(RESULTS_MODELS) tb/radome_fsi_tb.sv > $(MUTANT_BENCH_DIR)/$(1)/rtl.f
	@echo "+test=workload" > $(MUTANT_BENCH_DIR)/$(1)/run.args
	@$(call sim_run,$(MUTANT_BENCH_DIR)/$(1)/rtl.f $(MUTANT_BENCH_DIR)/$(1)/run.args,radome_fsi_tb,$(SIM_KIT_DEFINES),$(MUTANT_BENCH_DIR)/$(1)/run.log); \
	    grep -E '^(ERROR|BENCH)' $(MUTANT_BENCH_DIR)/$(1)/run.log | head -5
endef

mutant_bench_gas_lines_77:
	$(call mutant_bench,gas_lines_77)
	@grep -q '^BENCH PASS' $(MUTANT_BENCH_DIR)/gas_lines_77/run.log

mutant_bench_gas_lines_77_bad:
	$(call mutant_bench,gas_lines_77_bad)
	@if grep -q '^BENCH PASS' $(MUTANT_BENCH_DIR)/gas_lines_77_bad/run.log; then \
	    echo "gas_lines_77_bad: passed the bench"; exit 1; fi
	@grep -q '^ERROR.*SPAN' $(MUTANT_BENCH_DIR)/gas_lines_77_bad/run.log || { echo "gas_lines_77_bad: failed, but not at SPAN"; exit 1; }
	@echo "gas_lines_77_bad: fails at SPAN, as planned"
