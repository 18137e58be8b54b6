# Release 1.4's register change, patched into copies of rtl/ and tb/, and its bench runs

include tools/sim_eco.mk

ECO_PATCH := eco/release-1.4.patch
ECO_SOURCES ?= build/eco/src
ECO_SIM_BUILD ?= build/eco/sim_$(GRADE)
ECO_DESIGN_1050 := designs/tsu_top_eco.json
ECO_DESIGN_1200 := designs/tsu_top_1200_eco.json
ECO_DESIGN ?= $(ECO_DESIGN_$(GRADE))

.PHONY: eco-sources eco-sim eco-sim-netlist

# Patched sources
# The copies are made again when the content of the patch or of any file under rtl/ or tb/ changes.
eco_inputs := $(ECO_PATCH) eco/eco.mk $(sort $(shell find rtl tb -type f))

$(ECO_SOURCES)/inputs.sha: $(eco_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A hunk that needs an offset or fuzz, or fails, leaves no sources behind.
$(ECO_SOURCES)/tsu_tb.f: $(ECO_SOURCES)/inputs.sha
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $@
	@cp -r rtl tb $(ECO_SOURCES)/
	@patch -p1 -d $(ECO_SOURCES) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	  -i $(CURDIR)/$(ECO_PATCH) > $(ECO_SOURCES)/patch.log 2>&1 \
	  && ! grep -E -q -i 'offset|fuzz|failed|reject|malformed|skipping' $(ECO_SOURCES)/patch.log \
	  || { cat $(ECO_SOURCES)/patch.log; rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb; \
	       echo "eco: $(ECO_PATCH) does not apply cleanly to rtl/ and tb/"; false; }
	@sed -e 's|^rtl/|$(ECO_SOURCES)/rtl/|' -e 's|^tb/|$(ECO_SOURCES)/tb/|' \
	  -e 's|^+incdir+rtl$$|+incdir+$(ECO_SOURCES)/rtl|' $(ECO_SOURCES)/tb/tsu_tb.f > $@
	@echo "eco: $(ECO_PATCH) applied to copies of rtl/ and tb/ in $(ECO_SOURCES)"

eco-sources: $(ECO_SOURCES)/tsu_tb.f

# Every run of the design file on the patched RTL
eco-sim: $(ECO_SOURCES)/tsu_tb.f
	$(call run_bench,$(ECO_SOURCES)/tsu_tb.f,tsu_tb,$(ECO_DESIGN),$(ECO_SIM_BUILD))

# The same runs on a top netlist with the bank's final netlist, from copies of both, for example
# make eco-sim-netlist ECO_NETLIST=build/tsu_top/final/tsu_top.v
ECO_NETLIST ?=
ECO_BANK_NETLIST ?= $(BANK_BUILD)/final/$(BANK_TOP).v
ECO_NETLIST_BUILD ?= build/eco/netlist_$(GRADE)
ECO_KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell

# Netlist $(1) copied to $(2), refused if it ends short
eco_copy = cp $(1) $(2) && tail -n 2 $(2) | grep -q '^endmodule' \
  && echo "$(1), sha256 $$(sha256sum $(2) | cut -c1-16)" >> $(ECO_NETLIST_BUILD)/provenance.txt \
  || { echo "eco: no whole copy of $(1)"; false; }

eco-sim-netlist: $(ECO_SOURCES)/tsu_tb.f
	@[ -n "$(ECO_NETLIST)" ] || { echo "eco: name the top netlist, as in ECO_NETLIST=build/tsu_top/final/tsu_top.v"; false; }
	@mkdir -p $(ECO_NETLIST_BUILD) && rm -f $(ECO_NETLIST_BUILD)/*.log $(ECO_NETLIST_BUILD)/provenance.txt
	@$(call eco_copy,$(ECO_NETLIST),$(ECO_NETLIST_BUILD)/$(TOP_DESIGN).v)
	@$(call eco_copy,$(ECO_BANK_NETLIST),$(ECO_NETLIST_BUILD)/$(BANK_TOP).v)
	@python3 scripts/kit_cells.py --kit $(ECO_KIT_VERILOG) --out $(ECO_NETLIST_BUILD)/cells.v \
	  $(ECO_NETLIST_BUILD)/$(BANK_TOP).v $(ECO_NETLIST_BUILD)/$(TOP_DESIGN).v
	@printf '%s\n' $(ECO_NETLIST_OPTIONS) --timescale 1ns/1ps +define+TSU_FAULT_INJECTION \
	  $(ECO_SOURCES)/tb/tsu_fault_pkg.sv $(ECO_NETLIST_BUILD)/cells.v $(ECO_SOURCES)/rtl/sim/fakeregfile_128x64.v \
	  $(ECO_NETLIST_BUILD)/$(BANK_TOP).v $(ECO_NETLIST_BUILD)/$(TOP_DESIGN).v \
	  $(ECO_SOURCES)/tb/tsu_ref_pkg.sv $(ECO_SOURCES)/tb/tsu_tb.sv > $(ECO_NETLIST_BUILD)/files.f
	$(call run_bench,$(ECO_NETLIST_BUILD)/files.f,tsu_tb,$(ECO_DESIGN),$(ECO_NETLIST_BUILD))
