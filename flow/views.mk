# Hand-off views of both levels from their final databases, the pin order of the engine edges and
# the clock insertion at the engine ports. Included after flow/flow.mk, flow/top.mk and scripts/flat.mk.

VIEWS_BUILD ?= build/views
VIEWS_BANK := $(VIEWS_BUILD)/$(BANK_TOP)
VIEWS_TOP := $(VIEWS_BUILD)/$(TOP_DESIGN)
VIEWS_BANK_SDC_SHIFT := $(BANK_SDC_SHIFT)
PIN_ORDER_RST ?= doc/pin_order.rst
INSERTION_RST ?= doc/insertion.rst
PIN_ORDER_TITLE ?= Pin order of the engine edges
INSERTION_TITLE ?= Clock insertion at the engine ports

.PHONY: views views-bank views-top gds-check gds-check-selftest pin-order pin-order-selftest insertion-report

# The final files are hashed by name and never made prerequisites, so that nothing here starts a
# stage of the flow while the layouts are being rebuilt. The stamp is rewritten only when a hash
# or a setting changes, and a missing file fails it.
define views_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(filter-out FORCE,$^) && \
	  $(foreach name,$(STAGE_SETTINGS),echo '$(name)=$($(name))' &&) true; } > $@.new \
	  || { rm -f $@.new; echo "views: an input of $@ is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Copies of final files into $(1), each checked against the hash that its stamp took, since a file
# that the flow rewrites during the copy must not pass. The constraints $(3) are sources and are
# copied as they are.
define views_copy
	@echo "views: copies into $(1)"
	@cp $(2) $(3) $(1)/
	@for file in $(notdir $(2)); do \
	  want=$$(awk -v name="$$file" '{count = split($$2, parts, "/"); if (parts[count] == name) print $$1}' $<); \
	  have=$$(sha256sum $(1)/$$file | awk '{print $$1}'); \
	  [ -n "$$want" ] && [ "$$want" = "$$have" ] || { echo "views: $$file changed while it was copied"; exit 1; }; \
	done
endef

# Bank: its layout, netlist and parasitics, and the abstract and timing views that the top's flow
# reads, copied as they stand
views_bank_files = $(BANK_BUILD)/final/$(BANK_TOP).gds $(TOP_BANK_LEF) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB) \
  $(BANK_BUILD)/final/$(BANK_TOP).v $(BANK_BUILD)/final/$(BANK_TOP).spef

$(VIEWS_BANK)/inputs.sha: FORCE
	$(call views_stamp,$(views_bank_files))

$(VIEWS_BANK)/copied.txt: $(VIEWS_BANK)/inputs.sha $(BANK_SDC_FUNC) $(VIEWS_BANK_SDC_SHIFT)
	@rm -f $@
	$(call views_copy,$(@D),$(views_bank_files),$(BANK_SDC_FUNC) $(VIEWS_BANK_SDC_SHIFT))
	@cd $(@D) && sha256sum $(notdir $(views_bank_files) $(BANK_SDC_FUNC) $(VIEWS_BANK_SDC_SHIFT)) > copied.txt

# Top: its own abstract and timing views, one session a corner, written from the final database and
# parasitics in the same way as the bank's, with the bank's views standing for the banks
$(VIEWS_TOP)/$(TOP_DESIGN).views.sdc: $(TOP_SDC_FUNC)
	@mkdir -p $(@D)
	@sed -e '/^ *set_driving_cell/d' -e '/^ *set_timing_derate/d' $< > $@

views_top_final = $(TOP_BUILD)/final/$(TOP_DESIGN).odb $(TOP_BUILD)/final/$(TOP_DESIGN).spef
views_top_libs_slow = $(TOP_LIBS)
views_top_libs_fast = $(TOP_FAST_LIBS)
views_top_env = FLOW_FREE_TEST_CONTROLS=1 PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(TOP_DESIGN) \
  STAGE_IN=$(TOP_BUILD)/final/$(TOP_DESIGN).odb STAGE_SDC=$(VIEWS_TOP)/$(TOP_DESIGN).views.sdc STAGE_OUT=$(VIEWS_TOP) \
  VIEW_SPEF=$(TOP_BUILD)/final/$(TOP_DESIGN).spef $(PNR_HOOKS)

$(VIEWS_TOP)/abstract.sha: private STAGE_SETTINGS = TOP_LIBS TOP_FAST_LIBS
$(VIEWS_TOP)/abstract.sha: $(VIEWS_TOP)/$(TOP_DESIGN).views.sdc flow/scripts/views.tcl $(PNR_HOOK_FILES) FORCE
	$(call views_stamp,$(views_top_final) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_FAST_LIB))

$(VIEWS_TOP)/$(TOP_DESIGN).lef: $(VIEWS_TOP)/abstract.sha
	@echo "views: abstract and timing views of $(TOP_DESIGN) into $(@D)"
	@rm -f $@ $(@D)/$(TOP_DESIGN)_*.lib
	@$(foreach corner,slow fast,$(views_top_env) VIEW_LIBS="$(views_top_libs_$(corner))" VIEW_CORNER=$(corner) \
	  VIEW_LEF=$(if $(filter slow,$(corner)),1,0) \
	  $(PNR) -log $(@D)/$(corner).log flow/scripts/views.tcl > /dev/null \
	  || { tail -20 $(@D)/$(corner).log; rm -f $@; exit 1; };)
	@ls $@ $(@D)/$(TOP_DESIGN)_slow.lib $(@D)/$(TOP_DESIGN)_fast.lib > /dev/null

# Top: its layout with the banks merged in, netlist, parasitics and the constraints of both modes
views_top_files = $(TOP_BUILD)/final/$(TOP_DESIGN).gds $(TOP_BUILD)/final/$(TOP_DESIGN).v \
  $(TOP_BUILD)/final/$(TOP_DESIGN).spef

$(VIEWS_TOP)/inputs.sha: FORCE
	$(call views_stamp,$(views_top_files))

$(VIEWS_TOP)/copied.txt: $(VIEWS_TOP)/inputs.sha $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	@rm -f $@
	$(call views_copy,$(@D),$(views_top_files),$(TOP_SDC_FUNC) $(TOP_SDC_SHIFT))
	@cd $(@D) && sha256sum $(notdir $(views_top_files) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)) > copied.txt

# GDS merge: every kit cell drawn once, each bank as in its own GDS, the register files empty
VIEWS_BANK_MEMORIES := 6
VIEWS_TOP_MEMORIES := 4
VIEWS_BANKS := 8

gds_check = $(GDS_PYTHON) scripts/check_gds.py --kit-gds $(KIT_CELL_GDS) --black-box '$(TOP_GDS_ALLOW_EMPTY)'

$(VIEWS_BANK)/gds_check.txt: $(VIEWS_BANK)/copied.txt scripts/check_gds.py
	@echo "gds check: $(VIEWS_BANK)/$(BANK_TOP).gds"
	@rm -f $@
	@$(gds_check) --gds $(@D)/$(BANK_TOP).gds --top $(BANK_TOP) \
	  --expect $(TOP_MEMORY_CELL)=$(VIEWS_BANK_MEMORIES) --report $@.new && mv $@.new $@

$(VIEWS_TOP)/gds_check.txt: $(VIEWS_TOP)/copied.txt $(VIEWS_BANK)/copied.txt scripts/check_gds.py
	@echo "gds check: $(VIEWS_TOP)/$(TOP_DESIGN).gds"
	@rm -f $@
	@$(gds_check) --gds $(@D)/$(TOP_DESIGN).gds --top $(TOP_DESIGN) --block $(BANK_TOP)=$(VIEWS_BANK)/$(BANK_TOP).gds \
	  --expect $(TOP_BANK_CELL)=$(VIEWS_BANKS) \
	  $(TOP_MEMORY_CELL)=$(shell echo $$(( $(VIEWS_BANKS) * $(VIEWS_BANK_MEMORIES) + $(VIEWS_TOP_MEMORIES) ))) \
	  --report $@.new && mv $@.new $@

gds-check: $(VIEWS_BANK)/gds_check.txt $(VIEWS_TOP)/gds_check.txt

# The check must fail a small top whose kit cell is drawn twice and whose register file is drawn.
gds_case = tests/cases/gds_merge_bad
gds_bad = $(VIEWS_BUILD)/selftest/gds_merge_bad

gds-check-selftest:
	@mkdir -p $(gds_bad)
	@$(GDS_PYTHON) $(gds_case)/make_bad.py $(firstword $(KIT_CELL_GDS)) INVx1_ASAP7_75t_L $(gds_bad)/bad.gds
	@if $(gds_check) --gds $(gds_bad)/bad.gds --top $(TOP_DESIGN) --expect $(TOP_MEMORY_CELL)=1 \
	  --report $(gds_bad)/report.txt > $(gds_bad)/report.log 2>&1; then \
	  echo "selftest: the check passed the bad GDS"; exit 1; fi
	@grep -q '^gds_check: ' $(gds_bad)/report.txt 2>/dev/null \
	  || { echo "selftest: the check ended without its closing line"; tail -5 $(gds_bad)/report.log; exit 1; }
	@missing=0; while read -r item; do \
	  if grep -q "^FAIL $$item " $(gds_bad)/report.txt; then grep "^FAIL $$item " $(gds_bad)/report.txt; \
	  else echo "selftest: $$item did not fail"; missing=1; fi; \
	done < $(gds_case)/expected_failures.txt; \
	if [ $$missing -ne 0 ]; then exit 1; fi
	@echo "selftest: the bad GDS failed as expected"

# Every view of both levels, then a list of all of them with their hashes. The GDS check comes
# last, so that a failing merge still leaves every other view in place.
views-bank: $(VIEWS_BANK)/copied.txt
views-top: $(VIEWS_TOP)/copied.txt $(VIEWS_TOP)/$(TOP_DESIGN).lef

views: views-bank views-top
	@cd $(VIEWS_BUILD) && sha256sum $(addprefix $(BANK_TOP)/,$(notdir $(views_bank_files) $(BANK_SDC_FUNC) \
	  $(VIEWS_BANK_SDC_SHIFT))) $(addprefix $(TOP_DESIGN)/,$(notdir $(views_top_files) $(TOP_SDC_FUNC) \
	  $(TOP_SDC_SHIFT)) $(TOP_DESIGN).lef $(TOP_DESIGN)_slow.lib $(TOP_DESIGN)_fast.lib) > manifest.txt
	@echo "views: $$(wc -l < $(VIEWS_BUILD)/manifest.txt) files listed in $(VIEWS_BUILD)/manifest.txt"
	@$(MAKE) --no-print-directory gds-check

# Pin order of the routed top's north and south edges, against the floorplan's rule
$(VIEWS_TOP)/pin_order.sha: scripts/pin_order.py FORCE
	$(call views_stamp,$(TOP_BUILD)/final/$(TOP_DESIGN).def)

$(VIEWS_TOP)/pin_order.csv: $(VIEWS_TOP)/pin_order.sha
	@echo "pin order: $(TOP_BUILD)/final/$(TOP_DESIGN).def"
	@python3 scripts/pin_order.py --def $(TOP_BUILD)/final/$(TOP_DESIGN).def --layers $(TOP_PIN_VER_LAYERS) \
	  --csv $@ --rst $(PIN_ORDER_RST) --title '$(PIN_ORDER_TITLE)' --source "the top's final DEF" > $(@D)/pin_order.txt; \
	  status=$$?; grep -v '^PASS' $(@D)/pin_order.txt; [ $$status -eq 0 ] || { rm -f $@; exit 1; }

pin-order: $(VIEWS_TOP)/pin_order.csv

# The check must fail a copy of the top's pins with engines 3 and 4 crossed and tm_valid moved to
# the north edge, on each item that the case names.
pin_case = tests/cases/pin_order_bad
pin_bad = $(VIEWS_BUILD)/selftest/pin_order_bad

pin-order-selftest:
	@mkdir -p $(pin_bad)
	@python3 $(pin_case)/make_bad.py $(TOP_BUILD)/final/$(TOP_DESIGN).def $(pin_bad)/$(TOP_DESIGN).def
	@if python3 scripts/pin_order.py --def $(pin_bad)/$(TOP_DESIGN).def --layers $(TOP_PIN_VER_LAYERS) \
	  > $(pin_bad)/report.txt 2>&1; then echo "selftest: the check passed the bad pins"; exit 1; fi
	@grep -q '^pin_order: .* passed, [1-9][0-9]* failed$$' $(pin_bad)/report.txt \
	  || { echo "selftest: the check ended without its closing line"; tail -5 $(pin_bad)/report.txt; exit 1; }
	@missing=0; while read -r item; do \
	  if grep -q "^FAIL $$item" $(pin_bad)/report.txt; then grep "^FAIL $$item" $(pin_bad)/report.txt; \
	  else echo "selftest: $$item did not fail"; missing=1; fi; \
	done < $(pin_case)/expected_failures.txt; \
	if [ $$missing -ne 0 ]; then exit 1; fi
	@echo "selftest: the bad pins failed as expected"

# Clock insertion at the engine ports' registers, from the flat timing script's sessions of the
# functional mode at both corners, each listing the registers at the engines' pins as well
VIEWS_ENGINES := 16
VIEWS_ENGINE_UNIT := g_engine[{engine}].u_port.
INSERTION_BUILD := $(VIEWS_BUILD)/insertion
insertion_inputs = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BANK_NETLIST) $(FLAT_BANK_SPEF)

$(INSERTION_BUILD)/inputs.sha: private STAGE_SETTINGS = FLAT_LIBS_slow FLAT_LIBS_fast VIEWS_ENGINES VIEWS_ENGINE_UNIT
$(INSERTION_BUILD)/inputs.sha: $(TOP_SDC_FUNC) scripts/flat_timing.tcl scripts/insertion_report.py FORCE
	$(call views_stamp,$(insertion_inputs))

$(VIEWS_BUILD)/insertion.csv: export FLAT_ENGINES = $(VIEWS_ENGINES)
$(VIEWS_BUILD)/insertion.csv: $(INSERTION_BUILD)/inputs.sha
	@rm -f $@
	@$(foreach corner,$(FLAT_CORNERS),echo "insertion: flat timing of func at the $(corner) corner"; \
	  $(call flat_session,func,$(corner),$(INSERTION_BUILD)/$(corner),$(FLAT_BANK_SPEF)) \
	    || { grep '^flat: FAIL' $(INSERTION_BUILD)/$(corner)/session.log \
	         || tail -5 $(INSERTION_BUILD)/$(corner)/session.log; exit 1; };)
	@python3 scripts/insertion_report.py $(addprefix --session $(INSERTION_BUILD)/,$(FLAT_CORNERS)) \
	  --unit-prefix '$(VIEWS_ENGINE_UNIT)' $(addprefix --input ,$(insertion_inputs)) --csv $@ --rst $(INSERTION_RST) --title '$(INSERTION_TITLE)' \
	  > $(INSERTION_BUILD)/report.txt || { cat $(INSERTION_BUILD)/report.txt; rm -f $@; exit 1; }
	@tail -1 $(INSERTION_BUILD)/report.txt

insertion-report: $(VIEWS_BUILD)/insertion.csv
