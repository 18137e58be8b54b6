# Implementation targets of the lock bank, from RTL to GDS and the views for the top

include tools/tools.mk
include flow/kit.mk
include flow/bank.mk

BANK_BUILD ?= build/tsu_bank

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-trim bank-final bank-gds bank-abstract bank FORCE
FORCE:

# A stage is redone when the content of its inputs or the value of its settings changes, not
# their dates: the stamp holds their hashes and is rewritten only when these differ.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); \
	  $(foreach name,$(STAGE_SETTINGS),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The layout stages read the slow corner, from the clock tree on the fast one too, their input
# and their own settings.
bank_layout_env = FLOW_FREE_TEST_CONTROLS=1 PLATFORM_DIR=$(PLATFORM_DIR) SCRIPTS_DIR=flow/scripts \
  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  DONT_USE="$(LAYOUT_DONT_USE) $(BANK_CLOCK_GATE_DONT_USE)" DESIGN=$(BANK_TOP) STAGE_SDC=$(BANK_SDC_FUNC) STAGE_IN=$(STAGE_INPUT) \
  STAGE_OUT=$(@D) $(PNR_HOOKS) $(STAGE_AIM) $(PNR_TREE_HOOKS) \
  SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) \
  $(foreach name,$(filter BANK_%,$(STAGE_SETTINGS)),$(name:BANK_%=%)='$($(name))')

bank_layout_inputs = flow/scripts/open.tcl $(BANK_SDC_FUNC) $(PNR_HOOK_FILES)
bank_layout_settings = SLOW_LIBS LAYOUT_DONT_USE BANK_CLOCK_GATE_DONT_USE TECH_LEF CELL_LEFS

define run_layout
	@echo "layout: $(1) into $(@D)"
	@rm -f $@
	@$(bank_layout_env) $(PNR) -log $(@D)/$(1).log flow/scripts/$(1).tcl > /dev/null \
	  || { tail -20 $(@D)/$(1).log; exit 1; }
endef

# Synthesis
$(BANK_BUILD)/synth/%: private STAGE_SETTINGS = BANK_TOP BANK_SYNTH_SOURCES SYNTH_LIBS SYNTH_DONT_USE \
  SYNTH_SLVT_MAX_PCT
$(BANK_BUILD)/synth/inputs.sha: $(BANK_SYNTH_SOURCES) $(BANK_SYNTH_INCLUDES) tools/synth.tcl \
  $(BANK_SDC_FUNC) FORCE
	$(write_stamp)

$(BANK_BUILD)/synth/$(BANK_TOP).v: $(BANK_BUILD)/synth/inputs.sha
	@echo "synthesis: $(BANK_TOP) into $(@D)"
	@rm -rf $@ $(@D)/stages
	@FLOW_FREE_TEST_CONTROLS=1 SYNTH_TOP=$(BANK_TOP) SYNTH_OUT=$(@D) SYNTH_SOURCES="$(BANK_SYNTH_SOURCES)" \
	  SYNTH_INCLUDE=rtl SYNTH_SDC=$(BANK_SDC_FUNC) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log; cat $(@D)/vt.txt

bank-synth: $(BANK_BUILD)/synth/$(BANK_TOP).v

# Floorplan
$(BANK_BUILD)/floorplan/%: private STAGE_SETTINGS = $(bank_layout_settings) BANK_CORE_WIDTH \
  BANK_CORE_HEIGHT BANK_CORE_MARGIN BANK_PLACE_SITE
$(BANK_BUILD)/floorplan/%: private STAGE_INPUT = $(BANK_BUILD)/synth/$(BANK_TOP).v
$(BANK_BUILD)/floorplan/inputs.sha: $(BANK_BUILD)/synth/$(BANK_TOP).v flow/scripts/floorplan.tcl \
  $(bank_layout_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/floorplan/floorplan.odb: $(BANK_BUILD)/floorplan/inputs.sha
	$(call run_layout,floorplan)

# Scan flop swap
$(BANK_BUILD)/scan/%: private STAGE_SETTINGS = $(bank_layout_settings) BANK_SCAN_ENABLE
$(BANK_BUILD)/scan/%: private STAGE_INPUT = $(BANK_BUILD)/floorplan/floorplan.odb
$(BANK_BUILD)/scan/inputs.sha: $(BANK_BUILD)/floorplan/floorplan.odb flow/scripts/scan_swap.tcl \
  $(bank_layout_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/scan/scan.odb: $(BANK_BUILD)/scan/inputs.sha
	$(call run_layout,scan_swap)

# Memory placement
$(BANK_BUILD)/macros/%: private STAGE_SETTINGS = $(bank_layout_settings) BANK_MACRO_MASTER \
  BANK_MACRO_ORDER BANK_MACRO_PER_COLUMN BANK_MACRO_CHANNEL BANK_MACRO_GAP
$(BANK_BUILD)/macros/%: private STAGE_INPUT = $(BANK_BUILD)/scan/scan.odb
$(BANK_BUILD)/macros/inputs.sha: $(BANK_BUILD)/scan/scan.odb flow/scripts/macros.tcl \
  $(bank_layout_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/macros/macros.odb: $(BANK_BUILD)/macros/inputs.sha
	$(call run_layout,macros)

# Taps
$(BANK_BUILD)/taps/%: private STAGE_SETTINGS = $(bank_layout_settings) BANK_TAP_CELL BANK_TAP_DISTANCE \
  BANK_MACRO_HALO_X BANK_MACRO_HALO_Y
$(BANK_BUILD)/taps/%: private STAGE_INPUT = $(BANK_BUILD)/macros/macros.odb
$(BANK_BUILD)/taps/inputs.sha: $(BANK_BUILD)/macros/macros.odb flow/scripts/taps.tcl \
  $(bank_layout_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/taps/taps.odb: $(BANK_BUILD)/taps/inputs.sha
	$(call run_layout,taps)

# Power grid
$(BANK_BUILD)/grid/%: private STAGE_SETTINGS = $(bank_layout_settings) BANK_MACRO_MASTER \
  BANK_GRID_M5_PITCH BANK_GRID_M5_OFFSET BANK_GRID_M6_PITCH BANK_GRID_M6_OFFSET BANK_GRID_MACRO_HALO \
  BANK_GRID_MACRO_M5_PITCH BANK_GRID_MACRO_M5_OFFSET
$(BANK_BUILD)/grid/%: private STAGE_INPUT = $(BANK_BUILD)/taps/taps.odb
$(BANK_BUILD)/grid/inputs.sha: $(BANK_BUILD)/taps/taps.odb flow/scripts/grid.tcl \
  $(bank_layout_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/grid/grid.odb: $(BANK_BUILD)/grid/inputs.sha
	$(call run_layout,grid)

# Pins, placed once the straps are known
$(BANK_BUILD)/pins/%: private STAGE_SETTINGS = $(bank_layout_settings) BANK_CLOCK_PORT BANK_PIN_LAYERS \
  BANK_PIN_LENGTH BANK_PIN_MARGIN
$(BANK_BUILD)/pins/%: private STAGE_INPUT = $(BANK_BUILD)/grid/grid.odb
$(BANK_BUILD)/pins/inputs.sha: $(BANK_BUILD)/grid/grid.odb flow/scripts/pins.tcl \
  $(bank_layout_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/pins/pins.odb: $(BANK_BUILD)/pins/inputs.sha
	$(call run_layout,pins)

bank-floorplan: $(BANK_BUILD)/pins/pins.odb

# Global placement
$(BANK_BUILD)/global/%: private STAGE_SETTINGS = $(bank_layout_settings) BANK_PLACE_DENSITY
$(BANK_BUILD)/global/%: private STAGE_INPUT = $(BANK_BUILD)/pins/pins.odb
$(BANK_BUILD)/global/inputs.sha: $(BANK_BUILD)/pins/pins.odb flow/scripts/place_global.tcl \
  $(bank_layout_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/global/global.odb: $(BANK_BUILD)/global/inputs.sha
	$(call run_layout,place_global)

# Scan chains
$(BANK_BUILD)/stitch/%: private STAGE_SETTINGS = $(bank_layout_settings) BANK_SCAN_BAND \
  BANK_SCAN_IN_PREFIX BANK_SCAN_OUT_PREFIX
$(BANK_BUILD)/stitch/%: private STAGE_INPUT = $(BANK_BUILD)/global/global.odb
$(BANK_BUILD)/stitch/inputs.sha: $(BANK_BUILD)/global/global.odb flow/scripts/scan_stitch.tcl \
  $(bank_layout_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/stitch/stitch.odb: $(BANK_BUILD)/stitch/inputs.sha
	$(call run_layout,scan_stitch)

# Repair and legal placement
$(BANK_BUILD)/place/%: private STAGE_SETTINGS = $(bank_layout_settings) BANK_PORT_BUFFER BANK_SETUP_MARGIN \
  SYNTH_SLVT_MAX_PCT
$(BANK_BUILD)/place/%: private STAGE_INPUT = $(BANK_BUILD)/stitch/stitch.odb
$(BANK_BUILD)/place/inputs.sha: $(BANK_BUILD)/stitch/stitch.odb flow/scripts/place_detail.tcl $(PNR_TABLE_AIM_FILES) \
  $(bank_layout_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/place/place.odb: $(BANK_BUILD)/place/inputs.sha
	$(call run_layout,place_detail)
	@cat $(@D)/summary.txt

bank-place: $(BANK_BUILD)/place/place.odb

# Clock tree, and repair at both corners
bank_corner_inputs = flow/scripts/open_corners.tcl flow/scripts/report.tcl flow/scripts/budgets.tcl $(BANK_SDC_FUNC) \
  $(PNR_HOOK_FILES) \
  $(PNR_TABLE_AIM_FILES)
bank_corner_settings = $(bank_layout_settings) FAST_LIBS BANK_CLOCK_WIRE_LAYER
bank_corner_stages = place cts route trim final
$(foreach stage,$(bank_corner_stages),$(BANK_BUILD)/$(stage)/%): private STAGE_AIM = $(PNR_TABLE_AIM)

$(BANK_BUILD)/cts/%: private STAGE_SETTINGS = $(bank_corner_settings) BANK_CLOCK_PORT BANK_MACRO_MASTER \
  BANK_CTS_BUFFERS BANK_CTS_ROOT_BUFFER BANK_CTS_MAX_SKEW BANK_CTS_MAX_SLEW BANK_CTS_MEMORY_FEED_LEVEL \
  BANK_CTS_MEMORY_LEAD \
  BANK_SETUP_MARGIN BANK_HOLD_MARGIN BANK_HOLD_BUFFER_PCT
$(BANK_BUILD)/cts/%: private STAGE_INPUT = $(BANK_BUILD)/place/place.odb
$(BANK_BUILD)/cts/inputs.sha: $(BANK_BUILD)/place/place.odb flow/scripts/cts.tcl flow/scripts/scan_order.tcl \
  flow/scripts/clock_arrival.tcl \
  $(bank_corner_inputs) \
  $(PNR_TREE_HOOK_FILES) FORCE
	$(write_stamp)

$(BANK_BUILD)/cts/cts.odb: $(BANK_BUILD)/cts/inputs.sha
	$(call run_layout,cts)
	@cat $(@D)/summary.txt

bank-cts: $(BANK_BUILD)/cts/cts.odb

# Global route with repair, detailed route
$(BANK_BUILD)/route/%: private STAGE_SETTINGS = $(bank_corner_settings) BANK_ROUTE_LAYERS \
  BANK_ROUTE_CLOCK_LAYERS BANK_ROUTE_ADJUSTMENT BANK_MACRO_PIN_KEEPOUT_LAYER BANK_MACRO_PIN_KEEPOUT_INNER \
  BANK_MACRO_PIN_KEEPOUT_OUTER BANK_SETUP_MARGIN BANK_HOLD_MARGIN BANK_HOLD_BUFFER_PCT
$(BANK_BUILD)/route/%: private STAGE_INPUT = $(BANK_BUILD)/cts/cts.odb
$(BANK_BUILD)/route/inputs.sha: $(BANK_BUILD)/cts/cts.odb flow/scripts/route.tcl $(bank_corner_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/route/route.odb: $(BANK_BUILD)/route/inputs.sha
	$(call run_layout,route)
	@cat $(@D)/summary.txt

bank-route: $(BANK_BUILD)/route/route.odb

# Hold cells that the extracted timing shows to be surplus come out or get quicker, and the
# result is timed in the shift mode too.
$(BANK_BUILD)/trim/%: private STAGE_SETTINGS = $(bank_corner_settings) BANK_ROUTE_LAYERS BANK_ROUTE_CLOCK_LAYERS \
  BANK_ROUTE_ADJUSTMENT BANK_TRIM_BATCHES BANK_TRIM_HOLD_MARGIN
$(BANK_BUILD)/trim/%: private STAGE_INPUT = $(BANK_BUILD)/route/route.odb
$(BANK_BUILD)/trim/inputs.sha: $(BANK_BUILD)/route/route.odb flow/scripts/trim.tcl flow/scripts/shift_check.tcl \
  $(BANK_SDC_SHIFT) $(bank_corner_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/trim/$(BANK_TOP).odb: $(BANK_BUILD)/trim/inputs.sha
	$(call run_layout,trim)
	@$(bank_layout_env) STAGE_IN=$@ STAGE_SDC=$(BANK_SDC_SHIFT) $(PNR) -log $(@D)/shift_check.log \
	  flow/scripts/shift_check.tcl > /dev/null || { tail -20 $(@D)/shift_check.log; rm -f $@; exit 1; }
	@grep -h '^trim:' $(@D)/trim.log $(@D)/shift_check.log | tail -9
	@cat $(@D)/summary.txt

bank-trim: $(BANK_BUILD)/trim/$(BANK_TOP).odb

# Fill, final checks, the final database and DEF, then extraction and the final reports
$(BANK_BUILD)/final/%: private STAGE_SETTINGS = $(bank_corner_settings) BANK_FILL_CELLS
$(BANK_BUILD)/final/%: private STAGE_INPUT = $(BANK_BUILD)/trim/$(BANK_TOP).odb
$(BANK_BUILD)/final/inputs.sha: $(BANK_BUILD)/trim/$(BANK_TOP).odb flow/scripts/finish.tcl $(bank_corner_inputs) FORCE
	$(write_stamp)

$(BANK_BUILD)/final/final.odb: $(BANK_BUILD)/final/inputs.sha
	$(call run_layout,finish)
	@cat $(@D)/summary.txt

$(BANK_BUILD)/final/$(BANK_TOP).def $(BANK_BUILD)/final/$(BANK_TOP).spef: $(BANK_BUILD)/final/final.odb

bank-final: $(BANK_BUILD)/final/final.odb

# GDS, from the final DEF and the kit's cell layouts
KIT_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BANK_BUILD)/final/gds.sha: private STAGE_SETTINGS = TECH_LEF CELL_LEFS KIT_CELL_GDS KIT_LYT BANK_GDS_ALLOW_EMPTY
$(BANK_BUILD)/final/gds.sha: $(BANK_BUILD)/final/$(BANK_TOP).def flow/scripts/gds.py FORCE
	$(write_stamp)

$(BANK_BUILD)/final/$(BANK_TOP).gds: $(BANK_BUILD)/final/gds.sha
	@echo "gds: $(BANK_TOP) into $(@D)"
	@rm -f $@
	@$(GDS_PYTHON) flow/scripts/gds.py --def $(@D)/$(BANK_TOP).def --top $(BANK_TOP) --tech $(KIT_LYT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(KIT_CELL_GDS) --allow-empty '$(BANK_GDS_ALLOW_EMPTY)' \
	  --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -2 $(@D)/gds.log

bank-gds: $(BANK_BUILD)/final/$(BANK_TOP).gds

# Abstract and timing views of the routed block, one session a corner. The views are written
# without the port drivers, which would count into every arc, and without derates, which the
# top applies. With several corners loaded, the fast view would get the slow delays.
$(BANK_BUILD)/abstract/$(BANK_TOP).views.sdc: $(BANK_SDC_FUNC)
	@mkdir -p $(@D)
	@sed -e '/^ *set_driving_cell/d' -e '/^ *set_timing_derate/d' $< > $@

view_libs_slow = $(SLOW_LIBS)
view_libs_typical = $(TYPICAL_LIBS)
view_libs_fast = $(FAST_LIBS)

$(BANK_BUILD)/abstract/%: private STAGE_SETTINGS = $(bank_layout_settings) TYPICAL_LIBS FAST_LIBS
$(BANK_BUILD)/abstract/%: private STAGE_INPUT = $(BANK_BUILD)/final/final.odb
$(BANK_BUILD)/abstract/inputs.sha: $(BANK_BUILD)/final/final.odb $(BANK_BUILD)/final/$(BANK_TOP).spef \
  $(BANK_BUILD)/abstract/$(BANK_TOP).views.sdc flow/scripts/views.tcl $(PNR_HOOK_FILES) FORCE
	$(write_stamp)

$(BANK_BUILD)/abstract/$(BANK_TOP).lef: $(BANK_BUILD)/abstract/inputs.sha
	@echo "layout: views into $(@D)"
	@rm -f $(@D)/*.lib $@
	@$(foreach corner,slow typical fast,$(bank_layout_env) STAGE_SDC=$(@D)/$(BANK_TOP).views.sdc \
	  VIEW_SPEF=$(BANK_BUILD)/final/$(BANK_TOP).spef VIEW_LIBS="$(view_libs_$(corner))" VIEW_CORNER=$(corner) \
	  VIEW_LEF=$(if $(filter slow,$(corner)),1,0) \
	  $(PNR) -log $(@D)/$(corner).log flow/scripts/views.tcl > /dev/null \
	  || { tail -20 $(@D)/$(corner).log; exit 1; };)

# The timing views come with the abstract.
$(addprefix $(BANK_BUILD)/abstract/$(BANK_TOP)_,slow.lib typical.lib fast.lib): $(BANK_BUILD)/abstract/$(BANK_TOP).lef
	@test -f $@

bank-abstract: $(BANK_BUILD)/abstract/$(BANK_TOP).lef

bank: bank-gds bank-abstract
