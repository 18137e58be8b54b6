# Commands of synthesis, layout, simulation and equivalence, for every level's flow

FLOW_THREADS ?= 4
export FLOW_THREADS

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -exit -no_init -no_splash -threads $(FLOW_THREADS)
SIM = poppy
EQUIV = eqcheck

# Every layout stage aims its timing, repair and reports at sign-off. The timing views are written
# under the tables' aim of the later stages below.
PNR_HOOK_FILES = tools/hooks/aim.tcl tools/hooks/table_aim.tcl
PNR_HOOKS = STAGE_HOOK=tools/hooks/aim.tcl VIEW_HOOK=tools/hooks/table_aim.tcl

# The bank's stages from placement on and the top's from the clock tree on aim at sign-off as it
# times a level: by the tables on one extraction, with no crosstalk and with port budgets that
# stay put. The full aim read the early edges of a port path 33 ps faster than sign-off at the
# fast corner, and hold repair padded for it.
PNR_TABLE_AIM_FILES = tools/hooks/table_aim.tcl
PNR_TABLE_AIM = STAGE_HOOK=tools/hooks/table_aim.tcl

# The clock tree stage adds the tree builder's own bounds on skew and slew.
PNR_TREE_HOOK_FILES = tools/hooks/tree.tcl
PNR_TREE_HOOKS = TREE_HOOK=tools/hooks/tree.tcl

# The ECO stage repairs on extracted wires and routes again, in rounds that are undone when
# they end worse.
PNR_ECO_HOOK_FILES = tools/hooks/eco.tcl
PNR_ECO_HOOKS = ECO_HOOK=tools/hooks/eco.tcl

# Tools installed on the machine, ours and the open ones that the flow and sign-off call
MACHINE_TOOLS = $(firstword $(SYNTH)) $(firstword $(PNR)) $(SIM) $(EQUIV) signoff verilator openroad klayout

.PHONY: tools-check
tools-check:
	@missing=0; \
	for tool in $(MACHINE_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	exit $$missing

# The functional ECO's step that takes a new netlist into a routed design
PNR_FUNCTIONAL_ECO_HOOK = FUNCTIONAL_ECO_HOOK=tools/hooks/functional_eco.tcl
PNR_FUNCTIONAL_ECO_HOOK_FILES = tools/hooks/functional_eco.tcl
