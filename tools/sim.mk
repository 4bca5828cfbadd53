# four-state simulation of the benches under tb/checks
# a bench that calls $error or $fatal ends with exit status 1
SIM_KIT_DEFINES := +define+FUNCTIONAL
# netlists run with the kit's cell models from X, without their timing checks
SIM_NETLIST_OPTIONS := -nospecify

# file lists, top, more options, log
sim_run = $(SIM) --threads $(THREADS) --build-threads $(THREADS) --seed 1 $(addprefix -f ,$(1)) --top $(2) $(3) > $(4) 2>&1
