# The simulator's options for the latency and hot-lock runs, on the RTL and the final netlists

RESULTS_SIM_THREADS ?= 4
RESULTS_SIM_SEED ?= 1

# Netlists run from the kit's cell models with their timing blocks off.
RESULTS_NETLIST_OPTIONS = -nospecify

# $(1): file list, $(2): bench top, $(3): options and plusargs, $(4): log, $(5): cache folder
results_sim = $(SIM) sim -f $(1) --top $(2) $(3) --threads $(RESULTS_SIM_THREADS) --seed $(RESULTS_SIM_SEED) \
  --cache $(5) > $(4) 2>&1
