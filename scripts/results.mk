# Uncontended latency at every bank and one operation a cycle on a hot lock, on the RTL and on
# both levels' final netlists. Included after flow/flow.mk, flow/top.mk and tools/tools.mk.

include tools/sim_results.mk

RESULTS_BUILD ?= build/results
RESULTS_BANK_NETLIST ?= $(BANK_BUILD)/final/$(BANK_TOP).v
RESULTS_TOP_NETLIST ?= $(TOP_BUILD)/final/$(TOP_DESIGN).v
RESULTS_KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
RESULTS_BAD := tests/cases/results_bad/make_bad.py

# Folder holding the rtl/ and tb/ that the runs read, the repository's own when empty, for
# example build/eco/src for patched copies
RESULTS_SOURCES ?=
results_source = $(addprefix $(RESULTS_SOURCES:%=%/),$(1))
RESULTS_MEMORY_MODEL = $(call results_source,rtl/sim/fakeregfile_128x64.v)

# A bench's file list names rtl/ and tb/ from the repository root, so its paths are moved along.
results_relocate = $(if $(RESULTS_SOURCES),| sed -e 's|^rtl/|$(RESULTS_SOURCES)/rtl/|' \
  -e 's|^tb/|$(RESULTS_SOURCES)/tb/|' -e 's|^+incdir+rtl$$|+incdir+$(RESULTS_SOURCES)/rtl|')

.PHONY: results results-rtl results-netlist results-selftest

results: results-rtl results-netlist results-selftest

# Fresh folder, keeping the simulator's cache
results_clean = mkdir -p $(1) && rm -f $(1)/*.log $(1)/*.rc $(1)/*.f $(1)/figures.* $(1)/provenance.txt

# Commit of the sources, and any change to them in the working tree
results_provenance = { echo "commit $$(git rev-parse --short HEAD)"; \
  changed=$$(git status --porcelain -- rtl tb scripts/results.py | cut -c4- | paste -s -d ' '); \
  [ -z "$$changed" ] || echo "changed in the working tree: $$changed"; \
  $(if $(RESULTS_SOURCES),echo "rtl and tb read from $(RESULTS_SOURCES)";) } > $(1)/provenance.txt

# Netlist $(1) copied to $(2), refused if it was rewritten meanwhile or ends short. $(3) provenance.
results_snapshot = { before=$$(stat -c %Y $(1)) && cp $(1) $(2) && [ "$$(stat -c %Y $(1))" = "$$before" ] \
  && tail -n 2 $(2) | grep -q '^endmodule' \
  && echo "netlist $(1) of $$(date -u -d @$$before '+%Y-%m-%d %H:%M UTC'), sha256 $$(sha256sum $(2) | cut -c1-16)" >> $(3) \
  || { echo "results: no whole copy of $(1)"; false; }; }

# Cell models of the kit for the netlists $(2), into folder $(1)
results_cells = python3 scripts/kit_cells.py --kit $(RESULTS_KIT_VERILOG) --out $(1)/cells.v $(2)

# One run: $(1) folder, $(2) run, $(3) file list of the design, $(4) bench files, $(5) bench top,
# $(6) options and plusargs. The exit code is kept for the check, which judges it.
results_run = { cat $(3) > $(1)/$(2).f && printf '%s\n' $(4) >> $(1)/$(2).f \
  && start=$$(date +%s) && { $(call results_sim,$(1)/$(2).f,$(5),$(6),$(1)/$(2).log,$(1)/cache); \
  echo $$? > $(1)/$(2).rc; } \
  && echo "simulation: $(2) in $(1), exit $$(cat $(1)/$(2).rc) after $$(( $$(date +%s) - start )) s"; }

results_bank_latency = $(call results_run,$(1),bank_latency,$(1)/bank.f,\
  $(call results_source,tb/tsu_bank_latency_tb.sv),tsu_bank_latency_tb,$(2) +seed=1)
results_bank_hot_lock = $(call results_run,$(1),bank_hot_lock,$(1)/bank.f,$(call results_source,tb/tsu_bank_tb.sv),\
  tsu_bank_tb,$(2) +test=hot_lock +seed=1)
results_top_latency = $(call results_run,$(1),top_latency,$(1)/top.f,\
  $(call results_source,tb/tsu_tb.sv tb/tsu_tb_probe.sv),tsu_tb_probe,$(2) +test=latency +seed=1)
results_top_hot_lock = $(call results_run,$(1),top_hot_lock,$(1)/top.f,$(call results_source,tb/tsu_tb.sv),\
  tsu_tb,$(2) +test=hot_lock +seed=1)

# All four runs in folder $(1) with options $(2), then the check labelled $(3)
results_all = $(call results_bank_latency,$(1),$(2)) && $(call results_bank_hot_lock,$(1),$(2)) \
  && $(call results_top_latency,$(1),$(2)) && $(call results_top_hot_lock,$(1),$(2)) \
  && python3 scripts/results.py --folder $(1) --label '$(3)'

# The RTL runs take the benches' own file lists without the benches.
results_rtl = $(RESULTS_BUILD)/rtl

results-rtl:
	@$(call results_clean,$(results_rtl))
	@$(call results_provenance,$(results_rtl))
	@grep -v '_tb\.sv$$' $(call results_source,tb/tsu_bank_tb.f) $(results_relocate) > $(results_rtl)/bank.f
	@grep -v '_tb\.sv$$' $(call results_source,tb/tsu_tb.f) $(results_relocate) > $(results_rtl)/top.f
	@$(call results_all,$(results_rtl),,RTL)

# The netlists are copied first, since the flow may write new ones while the runs go on.
results_netlist = $(RESULTS_BUILD)/netlist
results_packages = $(call results_source,tb/tsu_fault_pkg.sv tb/tsu_ref_pkg.sv)
results_netlist_files = --timescale 1ns/1ps $(results_netlist)/cells.v $(RESULTS_MEMORY_MODEL)

results-netlist:
	@$(call results_clean,$(results_netlist))
	@$(call results_provenance,$(results_netlist))
	@$(call results_snapshot,$(RESULTS_BANK_NETLIST),$(results_netlist)/$(BANK_TOP).v,$(results_netlist)/provenance.txt)
	@$(call results_snapshot,$(RESULTS_TOP_NETLIST),$(results_netlist)/$(TOP_DESIGN).v,$(results_netlist)/provenance.txt)
	@$(call results_cells,$(results_netlist),$(results_netlist)/$(BANK_TOP).v $(results_netlist)/$(TOP_DESIGN).v)
	@printf '%s\n' $(results_netlist_files) $(results_netlist)/$(BANK_TOP).v $(results_packages) > $(results_netlist)/bank.f
	@printf '%s\n' $(results_netlist_files) $(results_netlist)/$(BANK_TOP).v $(results_netlist)/$(TOP_DESIGN).v \
	  $(results_packages) > $(results_netlist)/top.f
	@$(call results_all,$(results_netlist),$(RESULTS_NETLIST_OPTIONS),final netlists)

# Each bad copy must fail the check on the row that its case names, and a folder without runs
# must fail on every run.
results_selftest = $(RESULTS_BUILD)/selftest

# $(1) folder, $(2) what the copy is, $(3) runs to check, $(4) pattern of the expected rows
results_expect = if python3 scripts/results.py --folder $(1) --label 'self-test: $(2)' --runs $(3) \
  > $(1)/report.txt 2>&1; then echo "selftest: the check passed $(2)"; missing=1; \
  elif grep -E -q '$(4)' $(1)/report.txt; then echo "selftest: $(2) fails:"; grep -E '^  MISS|^RESULTS' $(1)/report.txt; \
  else echo "selftest: $(2) fails, but not on the expected rows"; cat $(1)/report.txt; missing=1; fi

late_top = $(results_selftest)/late_top
late_all = $(results_selftest)/late_all
late_bank = $(results_selftest)/late_bank
bubble = $(results_selftest)/bubble
no_runs = $(results_selftest)/no_runs
results_arbiter = $(call results_source,rtl/tsu_bank_arb.v)
results_runs := bank_latency,bank_hot_lock,top_latency,top_hot_lock

results-selftest:
	@$(call results_clean,$(late_top)) && $(call results_clean,$(late_all))
	@$(call results_clean,$(late_bank)) && $(call results_clean,$(bubble))
	@rm -rf $(no_runs) && mkdir -p $(no_runs)

# Bank 3 of the top netlist with both grant ends one cycle late
	@$(call results_snapshot,$(RESULTS_BANK_NETLIST),$(late_top)/$(BANK_TOP).v,$(late_top)/provenance.txt)
	@$(call results_snapshot,$(RESULTS_TOP_NETLIST),$(late_top)/source.v,$(late_top)/provenance.txt)
	@python3 $(RESULTS_BAD) instance --instance u_bank_3 --module tsu_bank_late $(late_top)/source.v \
	  $(late_top)/$(TOP_DESIGN).v
	@python3 $(RESULTS_BAD) late --name tsu_bank_late --inner $(BANK_TOP) --ends north,south $(late_top)/late.v
	@$(call results_cells,$(late_top),$(late_top)/$(BANK_TOP).v $(late_top)/$(TOP_DESIGN).v)
	@printf '%s\n' --timescale 1ns/1ps $(late_top)/cells.v $(RESULTS_MEMORY_MODEL) $(late_top)/$(BANK_TOP).v \
	  $(late_top)/late.v $(late_top)/$(TOP_DESIGN).v $(results_packages) > $(late_top)/top.f
	@$(call results_top_latency,$(late_top),$(RESULTS_NETLIST_OPTIONS))

# Every bank of the top netlist with its grants seven cycles late, 16 in all
	@$(call results_snapshot,$(RESULTS_BANK_NETLIST),$(late_all)/$(BANK_TOP).v,$(late_all)/provenance.txt)
	@$(call results_snapshot,$(RESULTS_TOP_NETLIST),$(late_all)/source.v,$(late_all)/provenance.txt)
	@python3 $(RESULTS_BAD) instance $(foreach bank,0 1 2 3 4 5 6 7,--instance u_bank_$(bank)) --module tsu_bank_late \
	  $(late_all)/source.v $(late_all)/$(TOP_DESIGN).v
	@python3 $(RESULTS_BAD) late --name tsu_bank_late --inner $(BANK_TOP) --ends north,south --cycles 7 $(late_all)/late.v
	@$(call results_cells,$(late_all),$(late_all)/$(BANK_TOP).v $(late_all)/$(TOP_DESIGN).v)
	@printf '%s\n' --timescale 1ns/1ps $(late_all)/cells.v $(RESULTS_MEMORY_MODEL) $(late_all)/$(BANK_TOP).v \
	  $(late_all)/late.v $(late_all)/$(TOP_DESIGN).v $(results_packages) > $(late_all)/top.f
	@$(call results_top_latency,$(late_all),$(RESULTS_NETLIST_OPTIONS))

# The bank netlist with its south grants one cycle late
	@$(call results_snapshot,$(RESULTS_BANK_NETLIST),$(late_bank)/source.v,$(late_bank)/provenance.txt)
	@python3 $(RESULTS_BAD) rename --to tsu_bank_core $(late_bank)/source.v $(late_bank)/core.v
	@python3 $(RESULTS_BAD) late --name $(BANK_TOP) --inner tsu_bank_core --ends south $(late_bank)/late.v
	@$(call results_cells,$(late_bank),$(late_bank)/core.v)
	@printf '%s\n' --timescale 1ns/1ps $(late_bank)/cells.v $(RESULTS_MEMORY_MODEL) $(late_bank)/core.v \
	  $(late_bank)/late.v $(results_packages) > $(late_bank)/bank.f
	@$(call results_bank_latency,$(late_bank),$(RESULTS_NETLIST_OPTIONS))

# The RTL with an arbiter that rests for a cycle after each issue
	@$(call results_provenance,$(bubble))
	@python3 $(RESULTS_BAD) bubble $(results_arbiter) $(bubble)/tsu_bank_arb.v
	@grep -v '_tb\.sv$$' $(call results_source,tb/tsu_tb.f) $(results_relocate) \
	  | sed 's|^$(subst .,\.,$(results_arbiter))$$|$(bubble)/tsu_bank_arb.v|' > $(bubble)/top.f
	@grep -q '^$(bubble)/tsu_bank_arb.v$$' $(bubble)/top.f \
	  || { echo "results: no arbiter in $(call results_source,tb/tsu_tb.f)"; false; }
	@$(call results_top_hot_lock,$(bubble),)

	@missing=0; \
	$(call results_expect,$(late_top),the top with bank 3 late,top_latency,MISS  top_latency bank 3 .* 10 to 10 cycles|MISS  top_latency equal at every bank); \
	$(call results_expect,$(late_all),the top with every bank 7 cycles late,top_latency,MISS  top_latency within 15 cycles .* 16 cycles); \
	$(call results_expect,$(late_bank),the bank with late south grants,bank_latency,MISS  bank_latency engine (8|15) \(south\) .* 6 to 6 cycles|MISS  bank_latency equal at every engine); \
	$(call results_expect,$(bubble),the RTL with a resting arbiter,top_hot_lock,MISS  top_hot_lock per 1.000 cycles); \
	$(call results_expect,$(no_runs),a folder without runs,$(results_runs),MISS  (bank|top)_(latency|hot_lock) run .*no log); \
	[ $$missing -eq 0 ] && echo "selftest: every bad input failed as expected"
