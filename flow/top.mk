# Top level targets, from RTL to GDS, included after flow/flow.mk

include flow/top.cfg

TOP_BUILD ?= build/tsu_top
TOP_LIBS = $(SLOW_LIBS) $(TOP_BANK_SLOW_LIB)
TOP_FAST_LIBS = $(FAST_LIBS) $(TOP_BANK_FAST_LIB)
TOP_LEFS = $(CELL_LEFS) $(TOP_BANK_LEF)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-trim top-final top-gds

# A stage is redone when the content of its inputs or the value of its settings changes.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach name,$(STAGE_SETTINGS),echo '$(name)=$(TOP_$(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The layout stages read the slow corner with the bank's view, from the clock tree on the fast one
# too, their input and their settings.
top_layout_env = FLOW_FREE_TEST_CONTROLS=1 PLATFORM_DIR=$(PLATFORM_DIR) SCRIPTS_DIR=flow/scripts \
  SLOW_LIBS="$(TOP_LIBS)" FAST_LIBS="$(TOP_FAST_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(TOP_LEFS)" \
  DESIGN=$(TOP_DESIGN) DONT_USE="$(LAYOUT_DONT_USE)" STAGE_SDC=$(TOP_SDC_FUNC) STAGE_IN=$(STAGE_INPUT) \
  STAGE_OUT=$(@D) $(PNR_HOOKS) $(STAGE_AIM) $(PNR_TREE_HOOKS) $(PNR_ECO_HOOKS) $(foreach name,$(STAGE_SETTINGS),$(name)='$(TOP_$(name))')

top_layout_inputs = flow/scripts/open.tcl flow/kit.mk $(TOP_SDC_FUNC) $(TOP_BANK_SLOW_LIB) $(TOP_BANK_LEF) \
  $(PNR_HOOK_FILES)

define run_top_layout
	rm -f $@
	$(top_layout_env) $(PNR) -log $(@D)/$(1).log flow/scripts/$(1).tcl > /dev/null || { tail -20 $(@D)/$(1).log; exit 1; }
endef

# Synthesis
$(TOP_BUILD)/synth/%: private STAGE_SETTINGS = DESIGN SOURCES
$(TOP_BUILD)/synth/inputs.sha: $(TOP_SOURCES) $(TOP_INCLUDES) tools/synth.tcl $(TOP_SDC_FUNC) $(TOP_BANK_SLOW_LIB) \
  flow/kit.mk FORCE
	$(top_stamp)

$(TOP_BUILD)/synth/$(TOP_DESIGN).v: $(TOP_BUILD)/synth/inputs.sha
	rm -rf $@ $(@D)/stages
	FLOW_FREE_TEST_CONTROLS=1 SYNTH_TOP=$(TOP_DESIGN) SYNTH_OUT=$(@D) SYNTH_SOURCES="$(TOP_SOURCES)" \
	SYNTH_INCLUDE=rtl SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_LIBS="$(TOP_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log; cat $(@D)/vt.txt

top-synth: $(TOP_BUILD)/synth/$(TOP_DESIGN).v

# Floorplan: die, banks, memories, rows and taps
$(TOP_BUILD)/floorplan/%: private STAGE_SETTINGS = BANK_CELL MEMORY_CELL PLACE_SITE CORE_MARGIN SPINE_WIDTH BAND_HEIGHT \
  CHANNEL_HEIGHT CHANNEL_MAX ROB_COLUMN_WIDTH MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_CELL_NAME TAPCELL_DISTANCE
$(TOP_BUILD)/floorplan/%: private STAGE_INPUT = $(TOP_BUILD)/synth/$(TOP_DESIGN).v
$(TOP_BUILD)/floorplan/inputs.sha: $(TOP_BUILD)/synth/$(TOP_DESIGN).v flow/scripts/top_floorplan.tcl \
  $(top_layout_inputs) FORCE
	$(top_stamp)

$(TOP_BUILD)/floorplan/$(TOP_DESIGN).odb: $(TOP_BUILD)/floorplan/inputs.sha
	$(call run_top_layout,top_floorplan)
	@grep '^floorplan:' $(@D)/top_floorplan.log

# Scan flop swap, by the bank's script
$(TOP_BUILD)/scan/%: private STAGE_SETTINGS = SCAN_ENABLE
$(TOP_BUILD)/scan/%: private STAGE_INPUT = $(TOP_BUILD)/floorplan/$(TOP_DESIGN).odb
$(TOP_BUILD)/scan/inputs.sha: $(TOP_BUILD)/floorplan/$(TOP_DESIGN).odb flow/scripts/scan_swap.tcl \
  $(top_layout_inputs) FORCE
	$(top_stamp)

$(TOP_BUILD)/scan/scan.odb: $(TOP_BUILD)/scan/inputs.sha
	$(call run_top_layout,scan_swap)
	@grep '^scan:' $(@D)/scan_swap.log

# Power grid
$(TOP_BUILD)/pdn/%: private STAGE_SETTINGS = BANK_CELL MEMORY_CELL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
  STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_M6_WIDTH STRAP_M6_PITCH STRAP_M7_WIDTH STRAP_M7_PITCH M6_M7_CUT_PITCH MEMORY_STRAP_M5_PITCH MEMORY_STRAP_M5_OFFSET
$(TOP_BUILD)/pdn/%: private STAGE_INPUT = $(TOP_BUILD)/scan/scan.odb
$(TOP_BUILD)/pdn/inputs.sha: $(TOP_BUILD)/scan/scan.odb flow/scripts/top_pdn.tcl $(top_layout_inputs) FORCE
	$(top_stamp)

$(TOP_BUILD)/pdn/$(TOP_DESIGN).odb: $(TOP_BUILD)/pdn/inputs.sha
	$(call run_top_layout,top_pdn)

# Pins, placed once the straps are known
$(TOP_BUILD)/pins/%: private STAGE_SETTINGS = PIN_VER_LAYERS BANK_CELL MACRO_ROWS_HALO_Y
$(TOP_BUILD)/pins/%: private STAGE_INPUT = $(TOP_BUILD)/pdn/$(TOP_DESIGN).odb
$(TOP_BUILD)/pins/inputs.sha: $(TOP_BUILD)/pdn/$(TOP_DESIGN).odb flow/scripts/top_pins.tcl $(top_layout_inputs) FORCE
	$(top_stamp)

$(TOP_BUILD)/pins/$(TOP_DESIGN).odb: $(TOP_BUILD)/pins/inputs.sha
	$(call run_top_layout,top_pins)
	@grep '^pins:' $(@D)/top_pins.log

top-floorplan: $(TOP_BUILD)/pins/$(TOP_DESIGN).odb

# Global placement
$(TOP_BUILD)/global/%: private STAGE_SETTINGS = PLACE_DENSITY
$(TOP_BUILD)/global/%: private STAGE_INPUT = $(TOP_BUILD)/pins/$(TOP_DESIGN).odb
$(TOP_BUILD)/global/inputs.sha: $(TOP_BUILD)/pins/$(TOP_DESIGN).odb flow/scripts/top_global.tcl \
  $(top_layout_inputs) FORCE
	$(top_stamp)

$(TOP_BUILD)/global/$(TOP_DESIGN).odb: $(TOP_BUILD)/global/inputs.sha
	$(call run_top_layout,top_global)

# Scan chains, stitched by location
$(TOP_BUILD)/stitch/%: private STAGE_SETTINGS = BANK_CELL SCAN_BAND
$(TOP_BUILD)/stitch/%: private STAGE_INPUT = $(TOP_BUILD)/global/$(TOP_DESIGN).odb
$(TOP_BUILD)/stitch/inputs.sha: $(TOP_BUILD)/global/$(TOP_DESIGN).odb flow/scripts/top_scan_stitch.tcl \
  $(top_layout_inputs) FORCE
	$(top_stamp)

$(TOP_BUILD)/stitch/$(TOP_DESIGN).odb: $(TOP_BUILD)/stitch/inputs.sha
	$(call run_top_layout,top_scan_stitch)
	@grep -c '^scan: chain' $(@D)/top_scan_stitch.log

# Repair, legal placement and reports
$(TOP_BUILD)/place/%: private STAGE_SETTINGS = BANK_CELL MEMORY_CELL CLOCK_PORT SETUP_MARGIN TEST_PORTS PORT_BUFFER
$(TOP_BUILD)/place/%: private STAGE_INPUT = $(TOP_BUILD)/stitch/$(TOP_DESIGN).odb
$(TOP_BUILD)/place/inputs.sha: $(TOP_BUILD)/stitch/$(TOP_DESIGN).odb flow/scripts/top_place.tcl \
  $(top_layout_inputs) FORCE
	$(top_stamp)

$(TOP_BUILD)/place/$(TOP_DESIGN).odb: $(TOP_BUILD)/place/inputs.sha
	$(call run_top_layout,top_place)
	@cat $(@D)/summary.txt

top-place: $(TOP_BUILD)/place/$(TOP_DESIGN).odb

# Clock tree: trunk, register tree and delay buffers, then repair at both corners
top_corner_inputs = $(top_layout_inputs) flow/scripts/open_corners.tcl flow/scripts/report.tcl \
  flow/scripts/top_clock.tcl flow/scripts/clock_arrival.tcl flow/scripts/top_report.tcl flow/scripts/budgets.tcl \
  $(TOP_BANK_FAST_LIB) $(PNR_TABLE_AIM_FILES)
top_corner_stages = cts route eco trim final
$(foreach stage,$(top_corner_stages),$(TOP_BUILD)/$(stage)/%): private STAGE_AIM = $(PNR_TABLE_AIM)
top_clock_settings = CLOCK_PORT BANK_CELL MEMORY_CELL CLOCK_WIRE_LAYER CTS_MAX_SLEW

$(TOP_BUILD)/cts/%: private STAGE_SETTINGS = $(top_clock_settings) TRUNK_BUFFER TRUNK_SPACING CTS_BUFFERS \
  CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MEMORY_LEAD BANK_INSERTION PAD_BUFFER CLOCK_TOLERANCE CLOCK_PADS_MAX \
  SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PCT
$(TOP_BUILD)/cts/%: private STAGE_INPUT = $(TOP_BUILD)/place/$(TOP_DESIGN).odb
$(TOP_BUILD)/cts/inputs.sha: $(TOP_BUILD)/place/$(TOP_DESIGN).odb flow/scripts/top_cts.tcl \
  flow/scripts/scan_order.tcl $(top_corner_inputs) \
  $(PNR_TREE_HOOK_FILES) FORCE
	$(top_stamp)

$(TOP_BUILD)/cts/$(TOP_DESIGN).odb: $(TOP_BUILD)/cts/inputs.sha
	$(call run_top_layout,top_cts)
	@cat $(@D)/summary.txt

top-cts: $(TOP_BUILD)/cts/$(TOP_DESIGN).odb

# Global route with repair, detailed route
$(TOP_BUILD)/route/%: private STAGE_SETTINGS = $(top_clock_settings) ROUTE_LAYERS ROUTE_CLOCK_LAYERS \
  ROUTE_ADJUSTMENT ROUTE_OVERFLOW_MAX MACRO_PIN_KEEPOUT_LAYER MACRO_PIN_KEEPOUT_INNER MACRO_PIN_KEEPOUT_OUTER SETUP_MARGIN \
  HOLD_MARGIN HOLD_BUFFER_PCT
$(TOP_BUILD)/route/%: private STAGE_INPUT = $(TOP_BUILD)/cts/$(TOP_DESIGN).odb
$(TOP_BUILD)/route/inputs.sha: $(TOP_BUILD)/cts/$(TOP_DESIGN).odb flow/scripts/top_route.tcl $(top_corner_inputs) FORCE
	$(top_stamp)

$(TOP_BUILD)/route/$(TOP_DESIGN).odb: $(TOP_BUILD)/route/inputs.sha
	$(call run_top_layout,top_route)
	@cat $(@D)/summary.txt

top-route: $(TOP_BUILD)/route/$(TOP_DESIGN).odb

# ECO on the routed design for the last timing misses, on extracted wires
$(TOP_BUILD)/eco/%: private STAGE_SETTINGS = $(top_clock_settings) ROUTE_LAYERS ROUTE_CLOCK_LAYERS ECO_ROUNDS \
  ECO_SETUP_MARGIN ECO_HOLD_MARGIN $(TOP_EXTRACTED_SETTINGS)
$(TOP_BUILD)/eco/%: private STAGE_INPUT = $(TOP_BUILD)/route/$(TOP_DESIGN).odb
$(TOP_BUILD)/eco/inputs.sha: $(TOP_BUILD)/route/$(TOP_DESIGN).odb flow/scripts/eco.tcl $(top_corner_inputs) \
  $(PNR_ECO_HOOK_FILES) FORCE
	$(top_stamp)

$(TOP_BUILD)/eco/$(TOP_DESIGN).odb: $(TOP_BUILD)/eco/inputs.sha
	$(call run_top_layout,eco)
	@grep '^eco:' $(@D)/eco.log
	@cat $(@D)/summary.txt

top-eco: $(TOP_BUILD)/eco/$(TOP_DESIGN).odb

# Hold cells that the extracted timing shows to be surplus come out or get quicker, and the
# result is timed in the shift mode too.
$(TOP_BUILD)/trim/%: private STAGE_SETTINGS = $(top_clock_settings) ROUTE_LAYERS ROUTE_CLOCK_LAYERS \
  ROUTE_ADJUSTMENT TRIM_BATCHES TRIM_HOLD_MARGIN $(TOP_EXTRACTED_SETTINGS)
$(TOP_BUILD)/trim/%: private STAGE_INPUT = $(TOP_BUILD)/eco/$(TOP_DESIGN).odb
$(TOP_BUILD)/trim/inputs.sha: $(TOP_BUILD)/eco/$(TOP_DESIGN).odb flow/scripts/trim.tcl \
  flow/scripts/shift_check.tcl $(TOP_SDC_SHIFT) $(top_corner_inputs) FORCE
	$(top_stamp)

$(TOP_BUILD)/trim/$(TOP_DESIGN).odb: $(TOP_BUILD)/trim/inputs.sha
	$(call run_top_layout,trim)
	$(top_layout_env) STAGE_IN=$@ STAGE_SDC=$(TOP_SDC_SHIFT) $(PNR) -log $(@D)/shift_check.log \
	  flow/scripts/shift_check.tcl > /dev/null || { tail -20 $(@D)/shift_check.log; rm -f $@; exit 1; }
	@grep -h '^trim:' $(@D)/trim.log $(@D)/shift_check.log | tail -9
	@cat $(@D)/summary.txt

top-trim: $(TOP_BUILD)/trim/$(TOP_DESIGN).odb

# Fill, final checks, the final database, DEF and netlist, then extraction and the final reports
$(TOP_BUILD)/final/%: private STAGE_SETTINGS = $(top_clock_settings) FILL_CELLS $(TOP_EXTRACTED_SETTINGS)
$(TOP_BUILD)/final/%: private STAGE_INPUT = $(TOP_BUILD)/trim/$(TOP_DESIGN).odb
$(TOP_BUILD)/final/inputs.sha: $(TOP_BUILD)/trim/$(TOP_DESIGN).odb flow/scripts/top_finish.tcl $(top_corner_inputs) FORCE
	$(top_stamp)

$(TOP_BUILD)/final/$(TOP_DESIGN).odb: $(TOP_BUILD)/final/inputs.sha
	$(call run_top_layout,top_finish)
	@cat $(@D)/summary.txt

$(TOP_BUILD)/final/$(TOP_DESIGN).def $(TOP_BUILD)/final/$(TOP_DESIGN).v: $(TOP_BUILD)/final/$(TOP_DESIGN).odb

top-final: $(TOP_BUILD)/final/$(TOP_DESIGN).odb

# GDS of the top with the banks' own layout merged in
$(TOP_BUILD)/final/gds.sha: private STAGE_SETTINGS = GDS_ALLOW_EMPTY
$(TOP_BUILD)/final/gds.sha: $(TOP_BUILD)/final/$(TOP_DESIGN).def $(TOP_BANK_GDS) $(TECH_LEF) $(TOP_LEFS) \
  $(KIT_CELL_GDS) $(KIT_LYT) flow/scripts/gds.py FORCE
	$(top_stamp)

$(TOP_BUILD)/final/$(TOP_DESIGN).gds: $(TOP_BUILD)/final/gds.sha
	rm -f $@
	$(GDS_PYTHON) flow/scripts/gds.py --def $(@D)/$(TOP_DESIGN).def --top $(TOP_DESIGN) --tech $(KIT_LYT) \
	  --lef $(TECH_LEF) $(abspath $(TOP_LEFS)) --gds $(KIT_CELL_GDS) $(TOP_BANK_GDS) --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' \
	  --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -2 $(@D)/gds.log

top-gds: $(TOP_BUILD)/final/$(TOP_DESIGN).gds
