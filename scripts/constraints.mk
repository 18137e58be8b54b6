# Constraint coverage of the routed top in both modes at the three corners: the own check that
# stands in for the sign-off checks that read the timing audits (sdc, constrained, exceptions and
# the port-register part of clocks) while those audits cannot end within a run. Included after
# flow/flow.mk and flow/top.mk.

CC_BUILD ?= $(CHECKS_BUILD)/constraints
CC_NETLIST ?= $(TOP_BUILD)/final/$(TOP_DESIGN).v
CC_SPEF ?= $(TOP_BUILD)/final/$(TOP_DESIGN).spef
CC_BANK_TYPICAL_LIB ?= $(TOP_BANK_VIEWS)/tsu_bank_typical.lib
CC_MODES := func shift
CC_CORNERS := slow fast typical
CC_SDC_func = $(TOP_SDC_FUNC)
CC_SDC_shift = $(TOP_SDC_SHIFT)
CC_LIBS_slow = $(TOP_LIBS)
CC_LIBS_fast = $(TOP_FAST_LIBS)
CC_LIBS_typical = $(TYPICAL_LIBS) $(CC_BANK_TYPICAL_LIB)
CC_TIMEOUT_S := 1800
# Registers on port paths may sit this far from the mean arrival: the specification's 5% of the
# period or 30 ps, read as the smaller of the two.
CC_PORT_PCT := 5
CC_PORT_PS := 30
# Clock pin slew at the typical corner, the specification's limit for the kit
CC_CLOCK_SLEW_PS := 60

cc_env = CC_TOP=$(TOP_DESIGN) CC_CLOCK=$(TOP_CLOCK_PORT) CC_MACRO_CELLS='$(TOP_BANK_CELL) $(TOP_MEMORY_CELL)'

# One session: $(1) mode, $(2) corner, $(3) folder, $(4) SDC, $(5) netlist, $(6) parasitics. A session
# that fails or runs out of time leaves no figures, which the judge fails.
cc_session = rm -rf $(3) && mkdir -p $(3) && \
  { $(cc_env) CC_MODE=$(1) CC_CORNER=$(2) CC_SDC=$(4) CC_LIBS='$(CC_LIBS_$(2))' CC_NETLIST=$(5) CC_SPEF=$(6) \
    CC_OUT=$(3) timeout $(CC_TIMEOUT_S) $(PNR) scripts/constraints_check.tcl > $(3)/session.log 2>&1 \
    || { rm -f $(3)/figures.txt; grep '^constraints: FAIL' $(3)/session.log || tail -5 $(3)/session.log; }; }

cc_judge = python3 scripts/constraints_check.py --port-pct $(CC_PORT_PCT) --port-ps $(CC_PORT_PS) \
  --clock-slew-ps $(CC_CLOCK_SLEW_PS) --ignore tools/constraints_ignored_warnings.txt

.PHONY: constraints-check constraints-check-selftest

# The layout's outputs are read where they stand and never rebuilt from here. Sessions run side by
# side, one a mode and corner.
constraints-check:
	@mkdir -p $(CC_BUILD)
	@$(foreach mode,$(CC_MODES),$(foreach corner,$(CC_CORNERS),\
	  ( $(call cc_session,$(mode),$(corner),$(CC_BUILD)/$(mode)_$(corner),$(CC_SDC_$(mode)),$(CC_NETLIST),$(CC_SPEF)) ) & )) wait
	@$(cc_judge) --summary $(CC_BUILD)/summary.txt \
	  $(foreach mode,$(CC_MODES),--sdc $(mode)=$(CC_SDC_$(mode))) \
	  $(foreach mode,$(CC_MODES),$(foreach corner,$(CC_CORNERS),$(CC_BUILD)/$(mode)_$(corner)))

# A bad SDC must fail the check with each of its faults: a port that matches nothing, an input left
# without its delay, and an exception without a comment. One session at the slow corner.
cc_selftest_sdc = tests/cases/constraints_bad/tsu_top_func.sdc

constraints-check-selftest:
	@mkdir -p $(CHECKS_BUILD)/constraints_selftest
	@$(call cc_session,func,slow,$(CHECKS_BUILD)/constraints_selftest/func_slow,$(cc_selftest_sdc),$(CC_NETLIST),$(CC_SPEF))
	@$(cc_judge) --summary $(CHECKS_BUILD)/constraints_selftest/summary.txt --sdc func=$(cc_selftest_sdc) \
	  $(CHECKS_BUILD)/constraints_selftest/func_slow > $(CHECKS_BUILD)/constraints_selftest/output.txt 2>&1; \
	  status=$$?; missing=0; \
	  while read -r text; do \
	    if grep -qF -- "$$text" $(CHECKS_BUILD)/constraints_selftest/output.txt; then echo "selftest: printed '$$text'"; \
	    else echo "selftest: no '$$text'"; missing=1; fi; \
	  done < tests/cases/constraints_bad/expected.txt; \
	  if [ $$status -ne 1 ]; then echo "selftest: the judge ended with $$status, expected 1"; exit 1; fi; \
	  if [ $$missing -ne 0 ]; then exit 1; fi
	@echo "selftest: the bad SDC failed with every expected message"
