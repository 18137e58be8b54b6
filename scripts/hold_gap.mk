# The top's final layout timed for hold on the flow's extraction and on sign-off's, endpoint by
# endpoint, at both corners. Included after flow/flow.mk and flow/top.mk.

HOLD_GAP_BUILD ?= build/hold_gap
HOLD_GAP_DB ?= $(TOP_BUILD)/final/$(TOP_DESIGN).odb
HOLD_GAP_FLOW_SPEF ?= $(TOP_BUILD)/final/$(TOP_DESIGN).spef
HOLD_GAP_SIGNOFF_RUN ?= build/signoff/tsu_top/parasitics
HOLD_GAP_SIGNOFF_TIMING ?= $(HOLD_GAP_SIGNOFF_RUN)/../timing/func
HOLD_GAP_CORNERS := slow fast
HOLD_GAP_PORT_PATTERN := ^g_engine\[([0-9]+)\]\.u_port\.

# Sign-off holds scan enable and test mode low in function, and the flow's stages leave both free.
HOLD_GAP_TEST_CONTROLS ?= held

# Endpoints under this hold slack (ps) in either reading make the table's first part.
HOLD_GAP_LIMIT ?= 40

hold_gap_signoff_slow = SS
hold_gap_signoff_fast = FF

# One session a corner. A session that fails leaves no summary.
hold_gap_session = echo "hold gap: $(1) corner"; rm -rf $(HOLD_GAP_BUILD)/$(1); mkdir -p $(HOLD_GAP_BUILD)/$(1); \
  $(PNR_TABLE_AIM) HOLD_GAP_CORNER=$(1) HOLD_GAP_SLOW_LIBS='$(TOP_LIBS)' HOLD_GAP_FAST_LIBS='$(TOP_FAST_LIBS)' \
  HOLD_GAP_DB=$(HOLD_GAP_DB) HOLD_GAP_FLOW_SPEF=$(HOLD_GAP_FLOW_SPEF) \
  HOLD_GAP_SIGNOFF_SPEF=$(HOLD_GAP_SIGNOFF_RUN)/$(hold_gap_signoff_$(1)).spef \
  HOLD_GAP_SIGNOFF_SDC=$(HOLD_GAP_SIGNOFF_TIMING)/$(hold_gap_signoff_$(1))/effective.sdc \
  HOLD_GAP_SDC=$(TOP_SDC_FUNC) HOLD_GAP_OUT=$(HOLD_GAP_BUILD)/$(1) HOLD_GAP_CLOCK=$(TOP_CLOCK_PORT) \
  HOLD_GAP_MEMORY_CELL=$(TOP_MEMORY_CELL) HOLD_GAP_BANK_CELL=$(TOP_BANK_CELL) \
  HOLD_GAP_PORT_PATTERN='$(HOLD_GAP_PORT_PATTERN)' HOLD_GAP_TEST_CONTROLS=$(HOLD_GAP_TEST_CONTROLS) \
  HOLD_GAP_REFERENCE_ON_WIRES=$(or $(TOP_PORT_REFERENCE_ON_WIRES),0) \
  $(PNR) scripts/hold_gap.tcl > $(HOLD_GAP_BUILD)/$(1)/session.log 2>&1 \
  && grep -q '^endpoints ' $(HOLD_GAP_BUILD)/$(1)/summary.txt \
  || { rm -f $(HOLD_GAP_BUILD)/$(1)/summary.txt; grep '^hold-gap: FAIL' $(HOLD_GAP_BUILD)/$(1)/session.log \
       || { echo "hold-gap: FAIL session of the $(1) corner"; tail -5 $(HOLD_GAP_BUILD)/$(1)/session.log; }; false; }

.PHONY: hold-gap

# The layout and sign-off's run are read where they stand and never rebuilt from here.
hold-gap:
	@rm -f $(HOLD_GAP_BUILD)/table.txt; status=0; \
	$(foreach corner,$(HOLD_GAP_CORNERS),{ $(call hold_gap_session,$(corner)); } || status=1;) \
	[ $$status = 0 ] || exit 1; \
	python3 scripts/hold_gap_table.py --build $(HOLD_GAP_BUILD) --corners '$(HOLD_GAP_CORNERS)' \
	  --limit $(HOLD_GAP_LIMIT) > $(HOLD_GAP_BUILD)/table.txt || { rm -f $(HOLD_GAP_BUILD)/table.txt; exit 1; }; \
	cat $(HOLD_GAP_BUILD)/table.txt
