# Own checks, equivalence and hand-off views of the ECO'd top, by the released targets on
# $(ECO_BUILD), and its scan chains against the released start. Included after flow/eco.mk and
# eco/eco.mk.

# Path of a source's patched copy
eco_patched = $(patsubst tb/%,$(ECO_SOURCES)/tb/%,$(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(1)))

# The ECO's sign-off run in its default folder, whose ir folder the drop check reads
ECO_IR_RUN ?= build/signoff/$(basename $(notdir $(SIGNOFF_ECO_CONFIG)))

# The released targets run in a make of their own with the ECO's build standing for the top's.
# Every final file is marked old with -o, so that neither the stages of flow/top.mk nor those of
# flow/eco.mk can start from here, and the bank's released database is never stamped.
eco_check_final = $(addprefix $(ECO_BUILD)/final/$(TOP_DESIGN).,odb def v spef gds) \
  $(BANK_BUILD)/final/final.odb

eco_check_settings = --no-print-directory $(addprefix -o ,$(eco_check_final)) TOP_BUILD=$(ECO_BUILD) \
  FLAT_BUILD=$(ECO_BUILD)/flat CHECKS_BUILD=$(ECO_BUILD)/checks TEST_BUILD=$(ECO_BUILD)/checks \
  IR_BUILD=$(ECO_BUILD)/ircheck IR_RUN=$(ECO_IR_RUN) RESULTS_BUILD=$(ECO_BUILD)/results \
  VIEWS_BUILD=$(ECO_BUILD)/views PIN_ORDER_RST=$(ECO_BUILD)/views/pin_order.rst \
  INSERTION_RST=$(ECO_BUILD)/views/insertion.rst EQUIV_BUILD=$(ECO_BUILD)/equiv

# Patched sources for the runs on RTL. The include folder of the simulator stays rtl/, as the
# patch leaves tsu_params.vh alone.
eco_check_patched = RESULTS_SOURCES=$(ECO_SOURCES) TEST_PARAMS=$(call eco_patched,$(TEST_PARAMS)) \
  TEST_MEMORY_MODEL=$(call eco_patched,$(TEST_MEMORY_MODEL)) \
  TEST_RTL_FILES="$(call eco_patched,$(TEST_RTL_FILES))"

# Only the self-tests that read the top's final files are run again.
ECO_OWN_CHECKS = flat-timing check-vt scan-shift-top reset-x-top ir-cells pin-order pin-order-selftest \
  pin-compare results

.PHONY: eco-own-checks eco-equiv eco-views eco-chain-compare eco-chain-compare-selftest

# Every check runs even when one fails. The chain comparison reads the released top as well, so it
# runs outside the make in which the ECO's build stands for the top's.
eco-own-checks: eco-sources
	@status=0; \
	$(MAKE) $(eco_check_settings) -k $(eco_check_patched) $(ECO_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k eco-chain-compare eco-chain-compare-selftest || status=1; \
	exit $$status

# Scan chains of the ECO against the released start. The netlists are no prerequisites, so that
# the check never starts a stage of either build.
ECO_CHAIN_BUILD ?= $(ECO_BUILD)/checks/chain_compare

eco_chain_compare = python3 scripts/eco_chain_compare.py --top $(TOP_DESIGN) --start $(TOP_BUILD)/final/$(TOP_DESIGN).v \
  --digests $(ECO_START_DIGESTS) --block $(BANK_BUILD)/final/$(BANK_TOP).v --anchor $(TOP_ECO_ANCHORS) --eco

eco_chain_closing = grep -Eq '^eco chain compare: [0-9]+ passed, $(1) failed$$'

eco-chain-compare:
	@mkdir -p $(ECO_CHAIN_BUILD)
	@$(eco_chain_compare) $(ECO_BUILD)/final/$(TOP_DESIGN).v > $(ECO_CHAIN_BUILD)/report.txt 2>&1; status=$$?; \
	cat $(ECO_CHAIN_BUILD)/report.txt; \
	[ $$status -eq 0 ] && $(call eco_chain_closing,0) $(ECO_CHAIN_BUILD)/report.txt

# Each bad copy of the ECO's netlist must fail with a closing line and print every line that it is
# listed with. The listed PASS lines keep a check that fails everything from passing here.
eco_chain_case = tests/cases/eco_chain_bad
eco_chain_bad = $(ECO_CHAIN_BUILD)/selftest

eco-chain-compare-selftest:
	@rm -rf $(eco_chain_bad) && mkdir -p $(eco_chain_bad)
	@wrong=0; \
	for fault in $$(awk '!seen[$$1]++ {print $$1}' $(eco_chain_case)/expected.txt); do \
	  copy=$(eco_chain_bad)/$$fault.v; report=$(eco_chain_bad)/$$fault.txt; \
	  python3 $(eco_chain_case)/make_bad.py $$fault $(ECO_BUILD)/final/$(TOP_DESIGN).v $$copy || exit 1; \
	  $(eco_chain_compare) $$copy > $$report 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! $(call eco_chain_closing,[1-9][0-9]*) $$report; then \
	    echo "selftest: the $$fault copy did not fail with a closing line"; tail -3 $$report; wrong=1; fi; \
	  while read -r listed pattern; do \
	    [ "$$listed" = "$$fault" ] || continue; \
	    grep -E -- "$$pattern" $$report | sed "s/^/selftest: $$fault: /" | grep . \
	      || { echo "selftest: the $$fault copy printed no line like '$$pattern'"; wrong=1; }; \
	  done < $(eco_chain_case)/expected.txt; \
	done; \
	if [ $$wrong -ne 0 ]; then exit 1; fi
	@echo "selftest: every bad copy of the ECO's chains failed as expected"

eco-equiv: eco-sources
	@$(MAKE) $(eco_check_settings) equiv-top EQUIV_TOP_NETLIST=$(ECO_BUILD)/final/$(TOP_DESIGN).v \
	  EQUIV_TOP_STAGES=$(ECO_BUILD)/synth/stages TOP_SOURCES="$(ECO_TOP_SOURCES)"

# The bank's views are the released ones. Its GDS still goes into the check of the merged top.
eco_views = $(ECO_BUILD)/views/$(TOP_DESIGN)
eco_view_files = $(notdir $(views_top_files) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)) $(TOP_DESIGN).lef \
  $(TOP_DESIGN)_slow.lib $(TOP_DESIGN)_fast.lib

eco-views:
	@$(MAKE) $(eco_check_settings) views-top
	@cd $(ECO_BUILD)/views && sha256sum $(addprefix $(TOP_DESIGN)/,$(eco_view_files)) > manifest.txt
	@echo "views: $$(wc -l < $(ECO_BUILD)/views/manifest.txt) files listed in $(ECO_BUILD)/views/manifest.txt"
	@echo "gds check: $(eco_views)/$(TOP_DESIGN).gds with $(TOP_BANK_GDS)"
	@rm -f $(eco_views)/gds_check.txt
	@$(gds_check) --gds $(eco_views)/$(TOP_DESIGN).gds --top $(TOP_DESIGN) --block $(BANK_TOP)=$(TOP_BANK_GDS) \
	  --expect $(TOP_BANK_CELL)=$(VIEWS_BANKS) \
	  $(TOP_MEMORY_CELL)=$$(( $(VIEWS_BANKS) * $(VIEWS_BANK_MEMORIES) + $(VIEWS_TOP_MEMORIES) )) \
	  --report $(eco_views)/gds_check.txt.new && mv $(eco_views)/gds_check.txt.new $(eco_views)/gds_check.txt
