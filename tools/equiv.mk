# Equivalence of each level's netlist with its RTL. Included after flow/flow.mk and flow/top.mk.

EQUIV_REF = gatesyn ref
EQUIV_BUILD ?= build/equiv
EQUIV_CLOCKS ?= clk
EQUIV_WALL_S ?= 900
EQUIV_RSS_GB ?= 16

# The synthesized netlists, until the flow writes its final ones
EQUIV_BANK_NETLIST ?= $(BANK_BUILD)/synth/$(BANK_TOP).v
EQUIV_BANK_STAGES ?= $(BANK_BUILD)/synth/stages
EQUIV_TOP_NETLIST ?= $(TOP_BUILD)/synth/$(TOP_DESIGN).v
EQUIV_TOP_STAGES ?= $(TOP_BUILD)/synth/stages

# An x of the RTL must match whatever the netlist gives there. Where synthesis may fill one
# (a findings line of kind x), dont_care lets it take any value.
EQUIV_GOLDEN_X ?= free

# A netlist that holds scan flops is compared in function: the scan enable is held low, and
# the chain outputs are taken off the reference and off a copy of the netlist.
EQUIV_SCAN_ENABLE ?= scan_en
EQUIV_SCAN_OUTPUTS ?= scan_out

# The top's chains rewire the banks' scan inputs, which carry only shift data. They are tied
# low in both designs, as the bank's own check shows that its function does not read them
# while the scan enable is low.
EQUIV_TOP_TIES ?= $(TOP_BANK_CELL)/scan_in

.PHONY: equiv-bank equiv-top

equiv_comma := ,
equiv_list = $(subst ' ','$(equiv_comma) ',$(strip $(foreach item,$(1),'$(item)')))
equiv_real = $(foreach item,$(1),$(or $(realpath $(item)),$(error no file $(item))))

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs
# in the real folder behind build/ and reads copies one folder below.
define run_equiv
	@echo "equivalence: $(1), $(2)$(if $(SCAN), with $(EQUIV_SCAN_ENABLE) held low)"
	@rm -rf $(WORK)/in $(WORK)/job.yaml $(WORK)/report.json $(WORK)/eqcheck.log $(WORK)/eqcheck.out
	@mkdir $(WORK)/in
	@$(EQUIV_REF) --top $(1) $(addprefix --lib ,$(LIBS)) -I rtl \
	  $(if $(SCAN),$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS))) \
	  -o $(WORK)/in/ref.v --findings $(WORK)/in/findings.txt $(3) > $(WORK)/ref.log 2>&1 \
	  || { tail -20 $(WORK)/ref.log; exit 1; }
	@$(if $(TIES),tclsh tools/equiv_ports.tcl $(WORK)/in/ref.v $(WORK)/in/tied.v $(1) -tie $(TIES) \
	  && mv $(WORK)/in/tied.v $(WORK)/in/ref.v)
	@$(if $(SCAN),tclsh tools/equiv_ports.tcl $(2) $(WORK)/in/net.v $(1) -remove $(EQUIV_SCAN_OUTPUTS) \
	  $(if $(TIES),-tie $(TIES)),cp $(2) $(WORK)/in/net.v)
	@cp -r $(STAGES) $(WORK)/in/stages
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(WORK)/in/findings.txt > $(WORK)/in/unknowns.txt || true
	@echo "equivalence: $$(wc -l < $(WORK)/in/unknowns.txt) findings of x in the reference, golden_x $(EQUIV_GOLDEN_X)"
	@sed -e "s|@TOP@|$(1)|" -e "s|@LIBRARIES@|$(call equiv_list,$(call equiv_real,$(LIBS)))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	  -e "s|@THREADS@|$(FLOW_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@RSS_GB@|$(EQUIV_RSS_GB)|" \
	  -e "$(if $(SCAN),s|@CONSTANTS@|constants: {$(EQUIV_SCAN_ENABLE): 0}|,/@CONSTANTS@/d)" \
	  tools/equiv.yaml.in > $(WORK)/job.yaml
	@start=$$(date +%s); cd $(WORK) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	verdict=$$(grep -o 'Verdict: .*' eqcheck.out | cut -c10-); \
	echo "equivalence: $(1) exit $$status after $$(( $$(date +%s) - start )) s: $${verdict:-no verdict}"; \
	if [ $$status -ne 0 ] || [ "$${verdict#EQUIVALENT}" = "$$verdict" ]; then tail -20 eqcheck.out; exit 1; fi
endef

$(EQUIV_BUILD)/%/:
	@mkdir -p $@

equiv-bank: private WORK = $(or $(realpath $(EQUIV_BUILD)/$(BANK_TOP)),$(error no folder $(EQUIV_BUILD)/$(BANK_TOP)))
equiv-bank: private LIBS = $(SLOW_LIBS)
equiv-bank: private STAGES = $(EQUIV_BANK_STAGES)
equiv-bank: private SCAN = $(shell grep -l -m 1 -E '^ *SDFH' $(EQUIV_BANK_NETLIST))
equiv-bank: $(EQUIV_BANK_NETLIST) | $(EQUIV_BUILD)/$(BANK_TOP)/
	$(call run_equiv,$(BANK_TOP),$(EQUIV_BANK_NETLIST),$(BANK_SYNTH_SOURCES))

# The banks are cells of their own Liberty view, as in synthesis, and have no function there,
# so they are compared at their pins.
equiv-top: private WORK = $(or $(realpath $(EQUIV_BUILD)/$(TOP_DESIGN)),$(error no folder $(EQUIV_BUILD)/$(TOP_DESIGN)))
equiv-top: private LIBS = $(TOP_LIBS)
equiv-top: private STAGES = $(EQUIV_TOP_STAGES)
equiv-top: private SCAN = $(shell grep -l -m 1 -E '^ *SDFH' $(EQUIV_TOP_NETLIST))
equiv-top: private TIES = $(if $(SCAN),$(TOP_BANK_SLOW_LIB) $(EQUIV_TOP_TIES))
equiv-top: $(EQUIV_TOP_NETLIST) | $(EQUIV_BUILD)/$(TOP_DESIGN)/
	$(call run_equiv,$(TOP_DESIGN),$(EQUIV_TOP_NETLIST),$(TOP_SOURCES))
