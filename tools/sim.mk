# four-state simulation of the benches under tb/checks
# a bench that calls $error or $fatal ends with exit status 1
SIM_KIT_DEFINES := +define+FUNCTIONAL
# netlists run with the kit's cell models from X, without their timing checks
SIM_NETLIST_OPTIONS := -nospecify

# file lists, top, more options, log
sim_run = $(SIM) --threads $(THREADS) --build-threads $(THREADS) --seed 1 $(addprefix -f ,$(1)) --top $(2) $(3) > $(4) 2>&1

# Benches for activity run two-state, built for speed, and write SAIF. The
# toggle counts start at $$dumpvars and $$dumpoff is ignored, but DURATION and
# T0 run from time zero and to the end of the run, so the bench ends the run
# at the end of its window and the start is cut off afterwards.
# file list, top, build folder, log
sim_saif_build = $(SIM_EXE) verilate --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique -j $(THREADS) \
    $(SIM_KIT_DEFINES) -Itb -I. --top-module $(2) -Mdir $(3) -o bench -f $(1) > $(4) 2>&1
# the built bench, its plusargs, log
sim_saif_run = $(1)/bench +verilator+seed+1 +verilator+rand+reset+2 $(2) > $(3) 2>&1
