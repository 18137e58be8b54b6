# Hold cells of both levels' final databases by cause, at each corner. Included after
# flow/flow.mk and flow/top.mk.

HOLD_BUILD ?= build/hold
HOLD_CELL_PATTERN := ^hold[0-9]+$$
HOLD_PORT_PATTERN := ^g_engine\[([0-9]+)\]\.u_port\.

hold_libs_slow_bank = $(SLOW_LIBS)
hold_libs_fast_bank = $(FAST_LIBS)
hold_libs_slow_top = $(TOP_LIBS)
hold_libs_fast_top = $(TOP_FAST_LIBS)
hold_db_bank = $(BANK_BUILD)/final/final.odb
hold_db_top = $(TOP_BUILD)/final/$(TOP_DESIGN).odb
hold_spef_bank = $(BANK_BUILD)/final/$(BANK_TOP).spef
hold_spef_top = $(TOP_BUILD)/final/$(TOP_DESIGN).spef
hold_sdc_bank = $(BANK_SDC_FUNC)
hold_sdc_top = $(TOP_SDC_FUNC)

# One session: $(1) level, $(2) corner. A session that fails leaves no summary.
hold_session = echo "hold classes: $(1) at the $(2) corner"; rm -rf $(HOLD_BUILD)/$(1)_$(2); \
  mkdir -p $(HOLD_BUILD)/$(1)_$(2); \
  $(PNR_HOOKS) HOLD_LEVEL=$(1) HOLD_CORNER=$(2) HOLD_LIBS='$(hold_libs_$(2)_$(1))' HOLD_DB=$(hold_db_$(1)) \
  HOLD_SPEF=$(hold_spef_$(1)) HOLD_SDC=$(hold_sdc_$(1)) HOLD_OUT=$(HOLD_BUILD)/$(1)_$(2) \
  HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)' HOLD_MEMORY_CELL=$(TOP_MEMORY_CELL) HOLD_CLOCK=$(TOP_CLOCK_PORT) \
  $(if $(filter top,$(1)),HOLD_BANK_CELL=$(TOP_BANK_CELL) HOLD_PORT_PATTERN='$(HOLD_PORT_PATTERN)') \
  $(PNR) scripts/hold_classes.tcl > $(HOLD_BUILD)/$(1)_$(2)/session.log 2>&1 \
  && grep -q '^hold_cells ' $(HOLD_BUILD)/$(1)_$(2)/summary.txt \
  || { rm -f $(HOLD_BUILD)/$(1)_$(2)/summary.txt; grep '^hold: FAIL' $(HOLD_BUILD)/$(1)_$(2)/session.log \
       || tail -5 $(HOLD_BUILD)/$(1)_$(2)/session.log; false; }

.PHONY: hold-classes hold-classes-bank hold-classes-top

# The layout's outputs are read where they stand and never rebuilt from here.
hold-classes-bank:
	@status=0; $(foreach corner,slow fast,{ $(call hold_session,bank,$(corner)); } || status=1;) exit $$status

hold-classes-top:
	@status=0; $(foreach corner,slow fast,{ $(call hold_session,top,$(corner)); } || status=1;) exit $$status

hold-classes:
	@status=0; $(MAKE) -s hold-classes-bank || status=1; $(MAKE) -s hold-classes-top || status=1; \
	for session in $(HOLD_BUILD)/*_*/summary.txt; do echo "== $$session"; cat $$session; done; exit $$status


# Each bad input must fail the sessions with its own message: a missing parasitics file, and a
# naming that matches no cell.
HOLD_SELFTEST_BUILD ?= $(HOLD_BUILD)/selftest
hold_expect_failure = { $(MAKE) -s hold-classes-bank HOLD_BUILD=$(HOLD_SELFTEST_BUILD)/$(1) $(2) \
    > $(HOLD_SELFTEST_BUILD)/$(1).log 2>&1 && { echo "selftest: $(1) passed"; exit 1; }; \
  grep -F '$(3)' $(HOLD_SELFTEST_BUILD)/$(1).log || { echo "selftest: $(1) failed without its message"; \
    tail -5 $(HOLD_SELFTEST_BUILD)/$(1).log; exit 1; }; }

.PHONY: hold-classes-selftest
hold-classes-selftest:
	@mkdir -p $(HOLD_SELFTEST_BUILD)
	@$(call hold_expect_failure,missing_spef,hold_spef_bank=$(HOLD_SELFTEST_BUILD)/none.spef,hold: FAIL missing or empty input)
	@$(call hold_expect_failure,no_hold_cells,HOLD_CELL_PATTERN='^no_such_cell$$$$',hold: FAIL no cell matches)
	@echo "selftest: every bad input failed the hold classes"

# Setup endpoints of each level's final database under SETUP_CLASSES_SLACK_PS, grouped by where
# their worst path starts and ends, at the slow corner on the flow's extraction
SETUP_CLASSES_SLACK_PS ?= 0
setup_classes_session = echo "setup classes: $(1)"; mkdir -p $(HOLD_BUILD); \
  $(PNR_TABLE_AIM) SETUP_LIBS='$(hold_libs_slow_$(1))' SETUP_DB=$(hold_db_$(1)) SETUP_SPEF=$(hold_spef_$(1)) \
  SETUP_SDC=$(hold_sdc_$(1)) SETUP_OUT=$(HOLD_BUILD)/setup_$(1).txt SETUP_SLACK_PS=$(SETUP_CLASSES_SLACK_PS) \
  SETUP_MEMORY_CELL=$(TOP_MEMORY_CELL) $(if $(filter top,$(1)),SETUP_BANK_CELL=$(TOP_BANK_CELL)) \
  $(PNR) scripts/setup_classes.tcl > $(HOLD_BUILD)/setup_$(1).log 2>&1 \
  && cat $(HOLD_BUILD)/setup_$(1).txt || { grep '^setup: FAIL' $(HOLD_BUILD)/setup_$(1).log \
  || tail -5 $(HOLD_BUILD)/setup_$(1).log; false; }

.PHONY: setup-classes
setup-classes:
	@status=0; $(foreach level,bank top,{ $(call setup_classes_session,$(level)); } || status=1;) exit $$status
