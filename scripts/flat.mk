# Flat timing of the top across both levels, from the final netlists and parasitics. Included
# after flow/flow.mk and flow/top.mk.

FLAT_BUILD ?= build/flat
FLAT_TOP_DIR ?= $(TOP_BUILD)/final
FLAT_BANK_DIR ?= $(BANK_BUILD)/final
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/$(TOP_DESIGN).v
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/$(TOP_DESIGN).spef
FLAT_BANK_NETLIST ?= $(FLAT_BANK_DIR)/$(BANK_TOP).v
FLAT_BANK_SPEF ?= $(FLAT_BANK_DIR)/$(BANK_TOP).spef

FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SDC_func := $(TOP_SDC_FUNC)
FLAT_SDC_shift := $(TOP_SDC_SHIFT)
FLAT_LIBS_slow = $(SLOW_LIBS)
FLAT_LIBS_fast = $(FAST_LIBS)

# Limits over both levels, at every corner
FLAT_INSERTION_MAX_PS := 640
FLAT_SKEW_MAX_PS := 120

FLAT_BANK_COUNT := 8
FLAT_PHYSICAL_CELLS := FILLER* TAPCELL* DECAP*
FLAT_PATHS := 5
FLAT_HEADER_PARASITICS := Parasitics: one extraction of each level with rcx_patterns.rules, read unchanged at both \
  corners, so wires carry no corner spread.
FLAT_HEADER_LIBRARIES := Libraries: slow SS, fast FF, and $(TOP_MEMORY_CELL) by its typical view at both, derated in the SDC.

flat_env = FLAT_TOP=$(TOP_DESIGN) FLAT_BANK_CELL=$(TOP_BANK_CELL) FLAT_BANK_COUNT=$(FLAT_BANK_COUNT) \
  FLAT_MEMORY_CELL=$(TOP_MEMORY_CELL) FLAT_CLOCK=$(TOP_CLOCK_PORT) FLAT_PHYSICAL_CELLS='$(FLAT_PHYSICAL_CELLS)' \
  FLAT_HEADER='$(FLAT_HEADER_PARASITICS)' FLAT_PATHS=$(FLAT_PATHS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)

# One session: $(1) mode, $(2) corner, $(3) folder, $(4) the bank's parasitics. A session that
# fails or runs out of time leaves no figures, which the judge then fails.
FLAT_TIMEOUT_S := 1800
flat_session = rm -rf $(3) && mkdir -p $(3) && \
  { $(flat_env) FLAT_BANK_SPEF=$(4) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_$(1)) \
    FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_OUT=$(3) timeout $(FLAT_TIMEOUT_S) $(PNR) scripts/flat_timing.tcl \
    > $(3)/session.log 2>&1 || { rm -f $(3)/figures.txt; false; }; }

flat_judge = python3 scripts/flat_timing.py --insertion-ps $(FLAT_INSERTION_MAX_PS) --skew-ps $(FLAT_SKEW_MAX_PS) \
  --header '$(FLAT_HEADER_PARASITICS)' --header '$(FLAT_HEADER_LIBRARIES)'

flat_sessions = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner)))

.PHONY: flat-timing flat-timing-selftest

# The layout's outputs are read where they stand and never rebuilt from here.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "flat timing: $(mode) at the $(corner) corner"; \
	  $(call flat_session,$(mode),$(corner),$(FLAT_BUILD)/$(mode)_$(corner),$(FLAT_BANK_SPEF)) \
	    || { grep '^flat: FAIL' $(FLAT_BUILD)/$(mode)_$(corner)/session.log \
	         || tail -5 $(FLAT_BUILD)/$(mode)_$(corner)/session.log; };))
	@$(flat_judge) --summary $(FLAT_BUILD)/summary.txt $(flat_sessions)

# Each bad input must fail the check with its own message.
FLAT_SELFTEST_BUILD ?= $(FLAT_BUILD)/selftest
flat_expect_session_failure = { $(call flat_session,func,slow,$(FLAT_SELFTEST_BUILD)/$(1),$(2)) \
    && { echo "selftest: $(1) passed"; exit 1; }; \
  grep -F -f tests/cases/$(1)/expected.txt $(FLAT_SELFTEST_BUILD)/$(1)/session.log \
    || { echo "selftest: $(1) failed without the expected message"; tail -5 $(FLAT_SELFTEST_BUILD)/$(1)/session.log; \
         exit 1; }; }
flat_expect_judge_failure = { $(flat_judge) --summary $(FLAT_SELFTEST_BUILD)/$(1).txt \
    $(addprefix tests/cases/$(1)/,$(2)) > $(FLAT_SELFTEST_BUILD)/$(1).log \
    && { cat $(FLAT_SELFTEST_BUILD)/$(1).log; echo "selftest: $(1) passed"; exit 1; }; \
  grep FAIL $(FLAT_SELFTEST_BUILD)/$(1).log; \
  while read -r key; do grep -q "^check_$$key FAIL" $(FLAT_SELFTEST_BUILD)/$(1).log \
    || { echo "selftest: $(1) did not fail $$key"; exit 1; }; done < tests/cases/$(1)/expected_failures.txt; }

flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST_BUILD)
	@$(call flat_expect_judge_failure,flat_skew_over,func_slow func_fast shift_slow shift_fast)
	@$(call flat_expect_judge_failure,flat_incomplete,func_slow)
	@$(call flat_expect_session_failure,flat_missing_spef,tests/cases/flat_missing_spef/tsu_bank.spef)
	@$(call flat_expect_session_failure,flat_stale_spef,tests/cases/flat_stale_spef/tsu_bank.spef)
	@echo "selftest: every bad input failed the flat timing check"
