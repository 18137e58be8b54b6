# The simulator's options for the own checks on final netlists and the RTL

SIM_CHECK_THREADS ?= 4
SIM_CHECK_SEED ?= 1

# A netlist runs from the kit's cell models with their timing blocks off.
SIM_NETLIST_OPTIONS = -nospecify
SIM_RTL_OPTIONS = +incdir+rtl

# $(1): file list, $(2): bench top, $(3): options, $(4): log
sim_check = $(SIM) sim -f $(1) --top $(2) $(3) --threads $(SIM_CHECK_THREADS) --seed $(SIM_CHECK_SEED) > $(4) 2>&1
