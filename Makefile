# Arugula-TSU: models, simulation, implementation and sign-off of both levels

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/grade.mk
include flow/flow.mk
include flow/top.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/hold.mk
include scripts/hold_gap.mk
include scripts/gap.mk
include scripts/test_checks.mk
include scripts/results.mk
include tools/sim.mk
include flow/views.mk
include scripts/pin_compare.mk
include scripts/constraints.mk

.PHONY: help test model sim sim-bank sim-top signoff signoff-bank signoff-top power-sources picture

help:
	@echo "make test       what CI runs: sign-off of sources and benches, the flow, equivalence, checks"
	@echo "make model      the two Murphi models (outside CI)"
	@echo "make sim        both benches in the simulator, four-state"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off command and own checks"
	@echo "make own-checks the project's own checks: flat timing, floorplan and scan, Vt share, with self-tests"
	@echo "make results    latency at every bank and the hot-lock rate, on the RTL and the final netlists"
	@echo "make picture    the layout pictures in doc/images"
	@echo "make views      hand-off views of both levels from the final databases, into build/views"
	@echo "make pin-order  pin order of the engine edges, checked against the floorplan"
	@echo "make insertion-report  clock insertion at the engine ports over both levels"

test:
	bash scripts/ci_test.sh

model:
	bash model/run_models.sh

sim: sim-bank sim-top

sim-bank:
	$(call run_bench,tb/tsu_bank_tb.f,tsu_bank_tb,designs/tsu_bank.json,build/sim/tsu_bank)

sim-top:
	$(call run_bench,tb/tsu_tb.f,tsu_tb,designs/tsu_top.json,build/sim/tsu_top)

picture: $(TOP_BUILD)/final/tsu_top.def $(BANK_BUILD)/final/tsu_bank.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(TOP_LEFS)" \
	  PICTURE_DEF=$(TOP_BUILD)/final/tsu_top.def PICTURE_RESOLUTION=0.6 PICTURE_OUT=$(CURDIR)/doc/images/tsu_top$(PICTURE_SUFFIX).png \
	  openroad -gui -exit -no_init -no_splash scripts/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  PICTURE_DEF=$(BANK_BUILD)/final/tsu_bank.def PICTURE_RESOLUTION=0.3 PICTURE_OUT=$(CURDIR)/doc/images/tsu_bank$(PICTURE_SUFFIX).png \
	  openroad -gui -exit -no_init -no_splash scripts/picture.tcl > $(BANK_BUILD)/picture.log 2>&1

# Feed points of the top's supplies on M7 at the chip grid's pitch, for the static drop check
CHIP_GRID_PITCH_UM := 40

power-sources: build/tsu_top/final/tsu_top.def
	python3 scripts/power_sources.py --def $< --layer M7 --pitch $(CHIP_GRID_PITCH_UM) \
	  --out signoff/tsu_top.sources.toml

# Whole sign-off: each level rebuilt to GDS, the bank first since the top reads its views and
# its run, both modes in each run, then the project's own checks and the hand-off views
SIGNOFF_JOBS ?= 8

SIGNOFF_FLAGS ?=

signoff-bank: bank
	signoff run $(SIGNOFF_BANK_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: top-gds signoff-bank
	signoff run $(SIGNOFF_TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: signoff-top
	$(MAKE) -k own-checks views

# The project's own checks of what sign-off does not measure, each beside its self-test
OWN_CHECKS = flat-timing flat-timing-selftest check-floorplan check-floorplan-selftest check-vt check-vt-selftest \
  scan-shift-bank scan-shift-top scan-shift-selftest reset-x-bank reset-x-top reset-x-selftest ir-cells ir-cells-selftest \
  pin-order pin-order-selftest pin-compare pin-compare-selftest gds-check-selftest results \
  scan-en-paths scan-en-paths-selftest constraints-check constraints-check-selftest

.PHONY: own-checks
own-checks: $(OWN_CHECKS)

