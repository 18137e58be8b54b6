# Floorplan and scan check of both levels' placed designs. Included after flow/flow.mk and
# flow/top.mk.

CHECKS_BUILD ?= build/checks
CHECK_BANK_DEF ?= $(BANK_BUILD)/place/$(BANK_TOP).def
CHECK_TOP_DEF ?= $(TOP_BUILD)/place/$(TOP_DESIGN).def
CHECK_TOOL = openroad -exit -no_init -no_splash

# Targets of both levels
CHECK_SCAN_FLOPS := SDFH*
CHECK_SCAN_IN_PREFIX := scan_in
CHECK_SCAN_OUT_PREFIX := scan_out

# Bank targets. The outline is sized from a trial placement in whole rows and sites, and the
# repair after it moves the cell area from run to run, so the 62% target is held with half a
# point to spare (about 40 um2). One more queue entry per engine adds 528 scan flops, about
# 190 um2 or 2.3 points, and still fails.
CHECK_BANK_UTILIZATION_PCT := 62
CHECK_BANK_UTILIZATION_TOLERANCE_PCT := 0.5
CHECK_BANK_PIN_LAYERS := M4 M6

# Top targets. The die's height follows the bank's, and one micron more of bank height moves
# the ratio by 0.014, so a ratio within 0.05 of 1.6 allows a bank about 3.5 um off its sizing
# rule.
CHECK_TOP_BANKS := 8
CHECK_TOP_ASPECT_RATIO := 1.6
CHECK_TOP_ASPECT_TOLERANCE := 0.05
CHECK_TOP_CHANNEL_MAX_UM := 10

check_common_env = LIBERTY="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SCAN_FLOPS='$(CHECK_SCAN_FLOPS)' \
  SCAN_IN_PREFIX=$(CHECK_SCAN_IN_PREFIX) SCAN_OUT_PREFIX=$(CHECK_SCAN_OUT_PREFIX)

check_bank_env = $(check_common_env) CHECK_LEVEL=bank CELL_LEFS="$(CELL_LEFS)" \
  LIMITS=$(BANK_LIMITS) ROUTING_LAYERS="$(BANK_ROUTE_LAYERS) $(BANK_ROUTE_CLOCK_LAYERS)" \
  UTILIZATION_PCT=$(CHECK_BANK_UTILIZATION_PCT) UTILIZATION_TOLERANCE_PCT=$(CHECK_BANK_UTILIZATION_TOLERANCE_PCT) \
  PIN_LAYERS="$(CHECK_BANK_PIN_LAYERS)" HALO_X_UM=$(BANK_MACRO_HALO_X) HALO_Y_UM=$(BANK_MACRO_HALO_Y) \
  SCAN_ENABLE=$(BANK_SCAN_ENABLE)

check_top_env = $(check_common_env) CHECK_LEVEL=top CELL_LEFS="$(TOP_LEFS)" \
  LIMITS=$(TOP_LIMITS) ROUTING_LAYERS="$(TOP_ROUTE_LAYERS) $(TOP_ROUTE_CLOCK_LAYERS)" \
  BANK_CELL=$(TOP_BANK_CELL) BANKS=$(CHECK_TOP_BANKS) ASPECT_RATIO=$(CHECK_TOP_ASPECT_RATIO) \
  ASPECT_TOLERANCE=$(CHECK_TOP_ASPECT_TOLERANCE) CHANNEL_MAX_UM=$(CHECK_TOP_CHANNEL_MAX_UM) \
  HALO_X_UM=$(TOP_MACRO_ROWS_HALO_X) HALO_Y_UM=$(TOP_MACRO_ROWS_HALO_Y) SCAN_ENABLE=$(TOP_SCAN_ENABLE)

# One run: $(1) the settings, $(2) the DEF, $(3) the report. It passes only on a clean exit
# with a closing line that counts no failure.
floorplan_check = { echo "floorplan check: $(2)"; rm -f $(3); \
  $(1) CHECK_DEF=$(2) CHECK_REPORT=$(3) $(CHECK_TOOL) scripts/check_floorplan.tcl > $(3:.txt=.log) 2>&1; \
  status=$$?; cat $(3) 2>/dev/null; \
  if [ $$status -ne 0 ] || ! grep -q '^floorplan: [0-9]* passed, 0 failed$$' $(3) 2>/dev/null; then \
    grep -q '^floorplan: ' $(3) 2>/dev/null || tail -5 $(3:.txt=.log); false; fi; }

.PHONY: check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-selftest

check-floorplan: $(BANK_BUILD)/place/place.odb $(TOP_BUILD)/place/$(TOP_DESIGN).odb
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	$(call floorplan_check,$(check_bank_env),$(CHECK_BANK_DEF),$(CHECKS_BUILD)/$(BANK_TOP).txt) || status=1; \
	$(call floorplan_check,$(check_top_env),$(CHECK_TOP_DEF),$(CHECKS_BUILD)/$(TOP_DESIGN).txt) || status=1; \
	exit $$status

check-floorplan-bank: $(BANK_BUILD)/place/place.odb
	@mkdir -p $(CHECKS_BUILD)
	@$(call floorplan_check,$(check_bank_env),$(CHECK_BANK_DEF),$(CHECKS_BUILD)/$(BANK_TOP).txt)

check-floorplan-top: $(TOP_BUILD)/place/$(TOP_DESIGN).odb
	@mkdir -p $(CHECKS_BUILD)
	@$(call floorplan_check,$(check_top_env),$(CHECK_TOP_DEF),$(CHECKS_BUILD)/$(TOP_DESIGN).txt)

# The check must fail a copy of the bank's DEF with a pin off the spine edge and one off the
# pin layers, on each item that the case names.
selftest_case = tests/cases/floorplan_bad_pins
selftest_build = $(CHECKS_BUILD)/floorplan_bad_pins

check-floorplan-selftest: $(BANK_BUILD)/place/place.odb
	@mkdir -p $(selftest_build)
	@tclsh $(selftest_case)/make_bad.tcl $(CHECK_BANK_DEF) $(selftest_build)/$(BANK_TOP).def
	@rm -f $(selftest_build)/report.txt
	@if $(check_bank_env) CHECK_DEF=$(selftest_build)/$(BANK_TOP).def CHECK_REPORT=$(selftest_build)/report.txt \
	  $(CHECK_TOOL) scripts/check_floorplan.tcl > $(selftest_build)/report.log 2>&1; then \
	  echo "selftest: the check passed the bad copy"; exit 1; fi
	@grep -q '^floorplan: ' $(selftest_build)/report.txt 2>/dev/null \
	  || { echo "selftest: the check ended without its closing line"; tail -5 $(selftest_build)/report.log; exit 1; }
	@missing=0; while read -r item; do \
	  if grep -q "^FAIL $$item " $(selftest_build)/report.txt; then grep "^FAIL $$item " $(selftest_build)/report.txt; \
	  else echo "selftest: $$item did not fail"; missing=1; fi; \
	done < $(selftest_case)/expected_failures.txt; \
	if [ $$missing -ne 0 ]; then exit 1; fi
	@echo "selftest: the bad copy failed as expected"

# Share of SLVT cells in the final netlists, against the Vt mix's limit
CHECK_SLVT_MAX_PCT = $(SYNTH_SLVT_MAX_PCT)

.PHONY: check-vt check-vt-selftest

check-vt: $(BANK_BUILD)/final/final.odb $(TOP_BUILD)/final/$(TOP_DESIGN).odb
	@python3 scripts/check_vt.py --limit-pct $(CHECK_SLVT_MAX_PCT) $(BANK_BUILD)/final/$(BANK_TOP).v \
	  $(TOP_BUILD)/final/$(TOP_DESIGN).v

check-vt-selftest:
	@if python3 scripts/check_vt.py --limit-pct $(CHECK_SLVT_MAX_PCT) tests/cases/vt_over/netlist.v; then \
	  echo "selftest: the check passed a netlist over the limit"; exit 1; fi
	@echo "selftest: the netlist over the limit failed as expected"

# Static drop at the top's supply pins, from a sign-off run's ir folder. Standard cells and the
# register files are judged. The solver takes a bank's whole current in at one node for each
# net, so the banks' nodes are reported here without being judged.
IR_BUILD ?= build/ircheck
IR_RUN ?= build/signoff/$(TOP_DESIGN)
IR_DEF ?= $(TOP_BUILD)/final/$(TOP_DESIGN).def
IR_LIMITS ?= $(TOP_LIMITS)

.PHONY: ir-cells ir-cells-selftest

ir-cells:
	@python3 scripts/ir_cells.py --run $(IR_RUN) --def $(IR_DEF) --limits $(IR_LIMITS) --lumped $(BANK_TOP) \
	  --report $(IR_BUILD)/$(notdir $(IR_RUN)).txt

# Each case is run once per expected line, and must end as that line says and print it.
ir_selftest_case = tests/cases/ir_cells_bad
ir_selftest_build = $(IR_BUILD)/selftest

ir-cells-selftest:
	@python3 $(ir_selftest_case)/make_bad.py $(ir_selftest_case)/good $(ir_selftest_build)
	@missing=0; while read -r case outcome text; do \
	  dir=$(ir_selftest_build)/$$case; \
	  python3 scripts/ir_cells.py --run $$dir --def $$dir/tsu_top.def --limits $$dir/limits.toml --lumped tsu_bank \
	    --report $$dir/report.txt > $$dir/output.txt 2>&1; status=$$?; \
	  if [ $$outcome = pass ] && [ $$status -ne 0 ]; then echo "selftest: $$case failed, expected to pass"; missing=1; \
	  elif [ $$outcome = fail ] && [ $$status -ne 1 ]; then echo "selftest: $$case ended with $$status, expected 1"; missing=1; \
	  elif ! grep -qF -- "$$text" $$dir/output.txt; then echo "selftest: $$case printed no '$$text'"; missing=1; \
	  else echo "selftest: $$case $$outcome: $$text"; fi; \
	done < $(ir_selftest_case)/expected.txt; \
	if [ $$missing -ne 0 ]; then exit 1; fi
	@echo "selftest: every case ended as expected"

# Paths from scan_en in the shift mode of both levels' sign-off runs, at the slow and fast corners.
# It fails where a run has no such path, a negative slack or a line it cannot read.
SCAN_EN_RUNS = $(foreach config,$(SIGNOFF_BANK_CONFIG) $(SIGNOFF_TOP_CONFIG),build/signoff/$(basename $(notdir $(config))))

.PHONY: scan-en-paths scan-en-paths-selftest

scan-en-paths:
	@status=0; for run in $(SCAN_EN_RUNS); do \
	  python3 scripts/scan_en_paths.py --run $$run --name $$(basename $$run) || status=1; \
	done; exit $$status

scan_en_selftest_case = tests/cases/scan_en_bad

scan-en-paths-selftest:
	@mkdir -p $(CHECKS_BUILD)/scan_en_selftest
	@missing=0; while read -r case outcome text; do \
	  output=$(CHECKS_BUILD)/scan_en_selftest/$$case.txt; \
	  python3 scripts/scan_en_paths.py --run $(scan_en_selftest_case)/$$case --name $$case > $$output 2>&1; status=$$?; \
	  if [ $$outcome = pass ] && [ $$status -ne 0 ]; then echo "selftest: $$case failed, expected to pass"; missing=1; \
	  elif [ $$outcome = fail ] && [ $$status -ne 1 ]; then echo "selftest: $$case ended with $$status, expected 1"; missing=1; \
	  elif ! grep -qF -- "$$text" $$output; then echo "selftest: $$case printed no '$$text'"; missing=1; \
	  else echo "selftest: $$case $$outcome: $$text"; fi; \
	done < $(scan_en_selftest_case)/expected.txt; \
	if [ $$missing -ne 0 ]; then exit 1; fi
	@echo "selftest: every case ended as expected"
