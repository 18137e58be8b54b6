# Functional ECO of the released top: the patched RTL's changed register cones taken into the top's
# final database, which make rebuilds unchanged from rtl/ and the flow

ECO_BUILD ?= $(TOP_BUILD)_eco
ECO_SOURCES ?= build/eco/src
ECO_START_DIGESTS ?= runs/eco/start_1050.sha256
ECO_TOP_SOURCES = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(TOP_SOURCES))
ECO_START_FILES = $(TOP_BUILD)/synth/$(TOP_DESIGN).v $(addprefix $(TOP_BUILD)/final/$(TOP_DESIGN).,odb def v gds)

# Registers of the changed module, of which those whose next state changed are found by simulation,
# and the start register beside which each new one is clocked and stitched
TOP_ECO_REGISTERS ?= u_cfg.*
TOP_ECO_ANCHORS ?= parity_banks err_parity

# Repair pads only the changed, new and rewired registers and those that the new cells reach, to
# the endpoint margin (ps) over the constraints' own uncertainty. At 1.05 GHz, sign-off read scan
# inputs up to 9.1 ps and registers' data pins up to 7.3 ps below the flow at the fast corner on
# the released tree (make hold-gap on release 1.2's layout).
TOP_ECO_ENDPOINT_HOLD_MARGIN ?= 12
TOP_ECO_OTHER_HOLD_RELIEF ?= 100

# Setup margin (ps) of repair, which only the new paths are below
TOP_FUNCTIONAL_ECO_SETUP_MARGIN ?= 60

.PHONY: eco eco-start eco-start-digests eco-synth eco-netlist eco-layout eco-final eco-frozen-list eco-picture

# The start is the released database, byte for byte
$(ECO_BUILD)/start/checked: $(ECO_START_DIGESTS) $(ECO_START_FILES)
	@mkdir -p $(@D)
	grep -v '^#' $(ECO_START_DIGESTS) | sha256sum --check --strict - > $(@D)/check.txt 2>&1 \
	  || { cat $(@D)/check.txt; echo "eco: the start database differs from the released one"; exit 1; }
	@cat $(@D)/check.txt
	@touch $@

eco-start: $(ECO_BUILD)/start/checked

eco-start-digests: $(ECO_START_FILES)
	{ echo "# Released start of the functional ECO, written by make eco-start-digests$(if $(filter 1200,$(GRADE)), GRADE=1200)"; \
	  sha256sum $(ECO_START_FILES); } > $(ECO_START_DIGESTS)

# The patched RTL through the top's own synthesis
eco-synth: eco-sources
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(ECO_BUILD) TOP_SOURCES="$(ECO_TOP_SOURCES)"

$(ECO_BUILD)/synth/$(TOP_DESIGN).v: eco-synth

# The start's netlist with the changed cones from the new synthesis
$(ECO_BUILD)/netlist/%: private STAGE_SETTINGS = ECO_REGISTERS ECO_ANCHORS
$(ECO_BUILD)/netlist/inputs.sha: $(ECO_BUILD)/start/checked $(TOP_BUILD)/final/$(TOP_DESIGN).v \
  $(ECO_BUILD)/synth/$(TOP_DESIGN).v scripts/eco_netlist.py scripts/netlist.py FORCE
	$(top_stamp)

$(ECO_BUILD)/netlist/$(TOP_DESIGN).v: $(ECO_BUILD)/netlist/inputs.sha
	python3 scripts/eco_netlist.py --start $(TOP_BUILD)/final/$(TOP_DESIGN).v --synth $(ECO_BUILD)/synth/$(TOP_DESIGN).v \
	  --liberty $(SLOW_LIBS) --lef $(TOP_LEFS) --registers '$(TOP_ECO_REGISTERS)' --anchor $(TOP_ECO_ANCHORS) \
	  --out $@ --report $(@D)/cones.txt --endpoints $(@D)/endpoints.txt > $(@D)/eco_netlist.log 2>&1 || { cat $(@D)/eco_netlist.log; rm -f $@; exit 1; }
	@cat $(@D)/eco_netlist.log

eco-netlist: $(ECO_BUILD)/netlist/$(TOP_DESIGN).v

# Placement of the new cells, repair and routing on the released database
$(ECO_BUILD)/layout/%: private STAGE_SETTINGS = $(top_clock_settings) ROUTE_LAYERS ROUTE_CLOCK_LAYERS \
  ECO_ANCHORS ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_OTHER_HOLD_RELIEF \
  $(TOP_EXTRACTED_SETTINGS)
$(ECO_BUILD)/layout/%: private STAGE_INPUT = $(TOP_BUILD)/final/$(TOP_DESIGN).odb
$(ECO_BUILD)/layout/%: private TOP_ECO_HOLD_MARGIN = $(TOP_ECO_ENDPOINT_HOLD_MARGIN)
$(ECO_BUILD)/layout/%: private TOP_ECO_SETUP_MARGIN := $(TOP_FUNCTIONAL_ECO_SETUP_MARGIN)
$(ECO_BUILD)/layout/%: private STAGE_AIM = $(PNR_TABLE_AIM)
$(ECO_BUILD)/layout/inputs.sha: $(ECO_BUILD)/start/checked $(TOP_BUILD)/final/$(TOP_DESIGN).odb \
  $(ECO_BUILD)/netlist/$(TOP_DESIGN).v flow/scripts/top_functional_eco.tcl $(top_corner_inputs) \
  $(PNR_FUNCTIONAL_ECO_HOOK_FILES) $(PNR_ECO_HOOK_FILES) FORCE
	$(top_stamp)

$(ECO_BUILD)/layout/$(TOP_DESIGN).odb: $(ECO_BUILD)/layout/inputs.sha
	rm -f $@
	$(top_layout_env) ECO_NETLIST=$(ECO_BUILD)/netlist/$(TOP_DESIGN).v ECO_ENDPOINTS=$(ECO_BUILD)/netlist/endpoints.txt \
	  $(PNR_FUNCTIONAL_ECO_HOOK) \
	  $(PNR) -log $(@D)/top_functional_eco.log flow/scripts/top_functional_eco.tcl > /dev/null \
	  || { tail -20 $(@D)/top_functional_eco.log; exit 1; }
	@grep '^eco:' $(@D)/top_functional_eco.log

eco-layout: $(ECO_BUILD)/layout/$(TOP_DESIGN).odb

# Fill, final checks, the final database, DEF and netlist, extraction and reports, as for the top
$(ECO_BUILD)/final/%: private STAGE_SETTINGS = $(top_clock_settings) FILL_CELLS $(TOP_EXTRACTED_SETTINGS)
$(ECO_BUILD)/final/%: private STAGE_INPUT = $(ECO_BUILD)/layout/$(TOP_DESIGN).odb
$(ECO_BUILD)/final/%: private STAGE_AIM = $(PNR_TABLE_AIM)
$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/layout/$(TOP_DESIGN).odb flow/scripts/top_finish.tcl $(top_corner_inputs) FORCE
	$(top_stamp)

$(ECO_BUILD)/final/$(TOP_DESIGN).odb: $(ECO_BUILD)/final/inputs.sha
	$(call run_top_layout,top_finish)
	@cat $(@D)/summary.txt

$(ECO_BUILD)/final/$(TOP_DESIGN).def $(ECO_BUILD)/final/$(TOP_DESIGN).v: $(ECO_BUILD)/final/$(TOP_DESIGN).odb

eco-final: $(ECO_BUILD)/final/$(TOP_DESIGN).odb

# GDS with the banks' own layout merged in
$(ECO_BUILD)/final/gds.sha: private STAGE_SETTINGS = GDS_ALLOW_EMPTY
$(ECO_BUILD)/final/gds.sha: $(ECO_BUILD)/final/$(TOP_DESIGN).def $(TOP_BANK_GDS) $(TECH_LEF) $(TOP_LEFS) \
  $(KIT_CELL_GDS) $(KIT_LYT) flow/scripts/gds.py FORCE
	$(top_stamp)

$(ECO_BUILD)/final/$(TOP_DESIGN).gds: $(ECO_BUILD)/final/gds.sha
	rm -f $@
	$(GDS_PYTHON) flow/scripts/gds.py --def $(@D)/$(TOP_DESIGN).def --top $(TOP_DESIGN) --tech $(KIT_LYT) \
	  --lef $(TECH_LEF) $(abspath $(TOP_LEFS)) --gds $(KIT_CELL_GDS) $(TOP_BANK_GDS) --allow-empty '$(TOP_GDS_ALLOW_EMPTY)' \
	  --out $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -2 $(@D)/gds.log

eco: $(ECO_BUILD)/final/$(TOP_DESIGN).gds

# The start cells that the ECO removed and its new clock sinks, for the sign-off configuration's
# frozen exceptions, refused where the cone analysis ahead of the layout does not allow one
ECO_FROZEN_LIST ?= runs/eco/frozen_1050.toml

eco-frozen-list: $(ECO_BUILD)/final/$(TOP_DESIGN).def
	python3 scripts/eco_frozen.py --cones $(ECO_BUILD)/netlist/cones.txt --start $(TOP_BUILD)/final/$(TOP_DESIGN).def \
	  --final $< --fill $(TOP_FILL_CELLS) \
	  --command "make eco-frozen-list$(if $(filter 1200,$(GRADE)), GRADE=1200)" --out $(ECO_FROZEN_LIST)

# Layout picture of the ECO'd top with the cells that the ECO added highlighted
ECO_PICTURE := doc/images/tsu_top$(PICTURE_SUFFIX)_eco.png
# The configuration registers' corner of the spine, in um, drawn without routing
ECO_PICTURE_AREA ?= 85 165 185 275

eco-picture: $(ECO_BUILD)/final/$(TOP_DESIGN).def
	python3 scripts/eco_frozen.py --cones $(ECO_BUILD)/netlist/cones.txt --start $(TOP_BUILD)/final/$(TOP_DESIGN).def \
	  --final $< --fill $(TOP_FILL_CELLS) --command "make eco-picture" --out $(ECO_BUILD)/picture_frozen.toml \
	  --added $(ECO_BUILD)/added_cells.txt > /dev/null
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< \
	  PICTURE_HIGHLIGHT=$(ECO_BUILD)/added_cells.txt PICTURE_AREA='$(ECO_PICTURE_AREA)' PICTURE_RESOLUTION=0.15 \
	  PICTURE_OUT=$(CURDIR)/$(ECO_PICTURE) \
	  openroad -gui -exit -no_init -no_splash scripts/picture.tcl > $(ECO_BUILD)/picture.log 2>&1
