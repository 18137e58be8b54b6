# The simulator's options for the release 1.4 bench on top netlists

# A netlist runs from the kit's cell models with their timing blocks off.
ECO_NETLIST_OPTIONS = -nospecify
