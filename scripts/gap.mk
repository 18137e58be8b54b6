# The bank's final layout timed under each of the layout tool's aims and by OpenROAD. Included
# after flow/flow.mk and flow/top.mk.

AIM_GAP_BUILD ?= build/aim_gap
AIM_GAP_READINGS := flow_full flow_table openroad
AIM_GAP_CORNERS := slow fast

# Sign-off holds scan enable and test mode low in function, and the stages leave both free.
AIM_GAP_TEST_CONTROLS ?= held

# Sign-off's report of the same layout, for its rows in the table, when given
AIM_GAP_SIGNOFF ?=

aim_gap_libs_slow = $(SLOW_LIBS)
aim_gap_libs_fast = $(FAST_LIBS)
aim_gap_final = $(BANK_BUILD)/final

# Each reading's tool, design and hook
aim_gap_run_flow_full = $(PNR_HOOKS) GAP_DB=$(aim_gap_final)/final.odb $(PNR)
aim_gap_run_flow_table = $(PNR_TABLE_AIM) GAP_DB=$(aim_gap_final)/final.odb $(PNR)
aim_gap_run_openroad = GAP_NETLIST=$(aim_gap_final)/$(BANK_TOP).v GAP_TOP=$(BANK_TOP) \
  sta -no_init -no_splash -threads $(FLOW_THREADS) -exit

# One session: $(1) reading, $(2) corner. A session that fails leaves no summary.
aim_gap_session = echo "aim gap: $(1) at the $(2) corner"; rm -rf $(AIM_GAP_BUILD)/$(1)_$(2); \
  mkdir -p $(AIM_GAP_BUILD)/$(1)_$(2); \
  GAP_READING=$(1) GAP_CORNER=$(2) GAP_LIBS='$(aim_gap_libs_$(2))' GAP_SPEF=$(aim_gap_final)/$(BANK_TOP).spef \
  GAP_SDC=$(BANK_SDC_FUNC) GAP_OUT=$(AIM_GAP_BUILD)/$(1)_$(2) GAP_MEMORY_CELL=$(TOP_MEMORY_CELL) \
  GAP_TEST_CONTROLS=$(AIM_GAP_TEST_CONTROLS) \
  $(aim_gap_run_$(1)) scripts/aim_gap.tcl > $(AIM_GAP_BUILD)/$(1)_$(2)/session.log 2>&1 \
  && grep -q '^design ' $(AIM_GAP_BUILD)/$(1)_$(2)/summary.txt \
  || { rm -f $(AIM_GAP_BUILD)/$(1)_$(2)/summary.txt; grep '^aim gap: FAIL' $(AIM_GAP_BUILD)/$(1)_$(2)/session.log \
       || tail -5 $(AIM_GAP_BUILD)/$(1)_$(2)/session.log; false; }

.PHONY: aim-gap

# The layout is read where it stands and never rebuilt from here.
aim-gap:
	@rm -f $(AIM_GAP_BUILD)/table.txt; status=0; \
	$(foreach reading,$(AIM_GAP_READINGS),$(foreach corner,$(AIM_GAP_CORNERS),\
	  { $(call aim_gap_session,$(reading),$(corner)); } || status=1;)) \
	[ $$status = 0 ] || exit 1; \
	python3 scripts/aim_gap_table.py --build $(AIM_GAP_BUILD) --readings '$(AIM_GAP_READINGS)' \
	  --corners '$(AIM_GAP_CORNERS)' $(if $(AIM_GAP_SIGNOFF),--signoff $(AIM_GAP_SIGNOFF)) > $(AIM_GAP_BUILD)/table.txt \
	  || { rm -f $(AIM_GAP_BUILD)/table.txt; exit 1; }; \
	cat $(AIM_GAP_BUILD)/table.txt
