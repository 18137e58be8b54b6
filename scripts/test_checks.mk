# Scan shift and reset from an unknown state, on both levels' final netlists in the simulator.
# Included after flow/flow.mk and flow/top.mk.

include tools/sim_netlist.mk

TEST_BUILD ?= build/test_checks
TEST_BANK_NETLIST ?= $(BANK_BUILD)/final/$(BANK_TOP).v
TEST_TOP_NETLIST ?= $(TOP_BUILD)/final/$(TOP_DESIGN).v
TEST_KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
TEST_MEMORY_MODEL := rtl/sim/fakeregfile_128x64.v
TEST_RTL_FILES := $(TEST_MEMORY_MODEL) tb/sim_cells.v $(BANK_SYNTH_SOURCES)
TEST_PARAMS := rtl/tsu_params.vh

.PHONY: scan-shift-bank scan-shift-top scan-shift-selftest reset-x-bank reset-x-top reset-x-selftest

# One simulation: $(1) folder with files.f, $(2) bench top, $(3) options
test_sim = { start=$$(date +%s); $(call sim_check,$(1)/files.f,$(2),$(3),$(1)/sim.log); status=$$?; \
  echo "simulation: $(2) in $(1), exit $$status after $$(( $$(date +%s) - start )) s"; \
  [ $$status -eq 0 ] || tail -20 $(1)/sim.log; [ $$status -eq 0 ]; }

# Cell models of the kit for the netlists $(2), into folder $(1)
test_cells = python3 scripts/kit_cells.py --kit $(TEST_KIT_VERILOG) --out $(1)/cells.v $(2)

# Scan shift: $(1) folder, $(2) module, $(3) its netlist, $(4) its blocks' netlists, $(5) their traces
scan_shift_run = { mkdir -p $(1) && ls $(3) $(4) > /dev/null \
  && $(call test_cells,$(1),$(3) $(4)) \
  && python3 scripts/scan_shift.py trace --netlist $(3) --top $(2) $(addprefix --block ,$(5)) --out $(1)/trace.json \
  && python3 scripts/scan_shift.py bench --netlist $(3) --trace $(1)/trace.json \
     --template scripts/scan_shift_tb.sv.in --out $(1) \
  && printf '%s\n' $(1)/cells.v $(TEST_MEMORY_MODEL) $(4) $(3) $(1)/scan_shift_tb.sv > $(1)/files.f \
  && rm -f $(1)/scan_out.txt && $(call test_sim,$(1),scan_shift_tb,$(SIM_NETLIST_OPTIONS)) \
  && python3 scripts/scan_shift.py check --trace $(1)/trace.json --dump $(1)/scan_out.txt; }

scan-shift-bank:
	@$(call scan_shift_run,$(TEST_BUILD)/scan_bank,$(BANK_TOP),$(TEST_BANK_NETLIST))

# The top's chains run through the banks' chains, so the bank's trace comes first.
scan-shift-top:
	@$(call scan_shift_run,$(TEST_BUILD)/scan_bank,$(BANK_TOP),$(TEST_BANK_NETLIST))
	@$(call scan_shift_run,$(TEST_BUILD)/scan_top,$(TOP_DESIGN),$(TEST_TOP_NETLIST),$(TEST_BANK_NETLIST),\
	  $(TEST_BUILD)/scan_bank/trace.json)

# Each copy of the bank must fail at the step that its case names: a flop that loads D while
# shifting passes the trace and fails the simulation, a chain cut at SI fails the trace.
scan_case = tests/cases/scan_broken

scan-shift-selftest:
	@missing=0; while read -r pin pattern; do \
	  folder=$(TEST_BUILD)/scan_bad_$$pin; mkdir -p $$folder; \
	  python3 $(scan_case)/make_bad.py $$pin $(TEST_BANK_NETLIST) $$folder/$(BANK_TOP).v || exit 1; \
	  if $(call scan_shift_run,$$folder,$(BANK_TOP),$$folder/$(BANK_TOP).v) > $$folder/report.txt 2>&1; then \
	    echo "selftest: the check passed the copy with $$pin tied"; missing=1; \
	  elif grep -E -q "$$pattern" $$folder/report.txt; then \
	    echo "selftest: the copy with $$pin tied fails:"; grep -E "^  FAIL|$$pattern" $$folder/report.txt; \
	  else \
	    echo "selftest: the copy with $$pin tied fails, but not as expected"; tail -5 $$folder/report.txt; missing=1; \
	  fi; \
	done < $(scan_case)/expected.txt; \
	[ $$missing -eq 0 ] && echo "selftest: every bad copy failed as expected"

# Reset from an unknown state: $(1) folder, $(2) module, $(3) netlist whose ports the bench takes,
# $(4) files to simulate, $(5) options, $(6) options of the bench
reset_x_run = { mkdir -p $(1) && ls $(3) $(4) > /dev/null \
  && python3 scripts/reset_x.py bench --netlist $(3) --top $(2) --params $(TEST_PARAMS) $(6) \
     --template scripts/reset_x_tb.sv.in --out $(1) \
  && printf '%s\n' $(4) $(1)/reset_x_tb.sv > $(1)/files.f \
  && rm -f $(1)/outputs.txt && $(call test_sim,$(1),reset_x_tb,$(5)) \
  && python3 scripts/reset_x.py check --setup $(1)/setup.json --dump $(1)/outputs.txt; }

# The bank's reset is BANK_RESET_STAGES deep at its pin, the top's RESET_STAGES, and the top
# keeps its outputs low until it leaves reset.
reset_x_bank_options = --stages-name BANK_RESET_STAGES
reset_x_top_options = --stages-name RESET_STAGES --low-until-stages

reset-x-bank:
	@$(call test_cells,$(TEST_BUILD)/reset_bank,$(TEST_BANK_NETLIST)) > /dev/null || exit 1
	@$(call reset_x_run,$(TEST_BUILD)/reset_bank,$(BANK_TOP),$(TEST_BANK_NETLIST),\
	  $(TEST_BUILD)/reset_bank/cells.v $(TEST_MEMORY_MODEL) $(TEST_BANK_NETLIST),\
	  $(SIM_NETLIST_OPTIONS),$(reset_x_bank_options))
	@$(call reset_x_run,$(TEST_BUILD)/reset_bank_rtl,$(BANK_TOP),$(TEST_BANK_NETLIST),\
	  $(TEST_RTL_FILES),$(SIM_RTL_OPTIONS),$(reset_x_bank_options) --label RTL)

reset-x-top:
	@$(call test_cells,$(TEST_BUILD)/reset_top,$(TEST_BANK_NETLIST) $(TEST_TOP_NETLIST)) > /dev/null || exit 1
	@$(call reset_x_run,$(TEST_BUILD)/reset_top,$(TOP_DESIGN),$(TEST_TOP_NETLIST),\
	  $(TEST_BUILD)/reset_top/cells.v $(TEST_MEMORY_MODEL) $(TEST_BANK_NETLIST) $(TEST_TOP_NETLIST),\
	  $(SIM_NETLIST_OPTIONS),$(reset_x_top_options))
	@$(call reset_x_run,$(TEST_BUILD)/reset_top_rtl,$(TOP_DESIGN),$(TEST_TOP_NETLIST),\
	  $(TEST_RTL_FILES),$(SIM_RTL_OPTIONS),$(reset_x_top_options) --label RTL)

# The bank must fail with the flop behind gnt_n_valid loading an unknown D, and with its reset one
# cycle short of the minimum.
reset_case = tests/cases/reset_x_bad
reset_bad = $(TEST_BUILD)/reset_bad_flop
reset_short = $(TEST_BUILD)/reset_short

reset-x-selftest:
	@mkdir -p $(reset_bad) $(reset_short)
	@$(call test_cells,$(reset_bad),$(TEST_BANK_NETLIST)) > /dev/null
	@python3 $(reset_case)/make_bad.py gnt_n_valid $(BANK_TOP) $(TEST_BANK_NETLIST) $(reset_bad)/$(BANK_TOP).v
	@missing=0; \
	if $(call reset_x_run,$(reset_bad),$(BANK_TOP),$(reset_bad)/$(BANK_TOP).v,\
	  $(reset_bad)/cells.v $(TEST_MEMORY_MODEL) $(reset_bad)/$(BANK_TOP).v,\
	  $(SIM_NETLIST_OPTIONS),$(reset_x_bank_options)) > $(reset_bad)/report.txt 2>&1; then \
	  echo "selftest: the check passed the copy with an unknown flop"; missing=1; \
	elif grep -q '^  FAIL control gnt_n_valid ' $(reset_bad)/report.txt; then \
	  echo "selftest: the copy with an unknown flop fails:"; grep '^  FAIL' $(reset_bad)/report.txt; \
	else echo "selftest: the copy with an unknown flop fails, but not on gnt_n_valid"; missing=1; fi; \
	if $(call reset_x_run,$(reset_short),$(BANK_TOP),$(TEST_BANK_NETLIST),\
	  $(reset_bad)/cells.v $(TEST_MEMORY_MODEL) $(TEST_BANK_NETLIST),\
	  $(SIM_NETLIST_OPTIONS),$(reset_x_bank_options) --short 1) > $(reset_short)/report.txt 2>&1; then \
	  echo "selftest: the check passed a reset one cycle short"; missing=1; \
	elif grep -q '^  FAIL control ' $(reset_short)/report.txt; then \
	  echo "selftest: a reset one cycle short fails:"; grep -E '^(reset bench|  FAIL)' $(reset_short)/report.txt; \
	else echo "selftest: a reset one cycle short fails, but on no control output"; missing=1; fi; \
	[ $$missing -eq 0 ] && echo "selftest: both bad inputs failed as expected"
