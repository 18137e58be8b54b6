# Pins of the bank's abstract and of the routed top against the references taken from the release 1.2
# layouts, so that every speed grade keeps the pins in place and order

.PHONY: pin-compare pin-compare-selftest pin-references

PIN_BANK_REFERENCE := runs/pins/tsu_bank_pins.csv
PIN_TOP_REFERENCE := runs/pins/tsu_top_pins.csv
PIN_COMPARE_BUILD = $(VIEWS_BUILD)/pin_compare

# Both levels are compared before the target fails, so that one report does not hide the other.
pin-compare:
	@mkdir -p $(PIN_COMPARE_BUILD)
	@echo "pin compare: $(TOP_BANK_LEF) and $(TOP_BUILD)/final/$(TOP_DESIGN).def"
	@status=0; \
	python3 scripts/pin_compare.py --lef $(TOP_BANK_LEF) --reference $(PIN_BANK_REFERENCE) \
	  > $(PIN_COMPARE_BUILD)/$(BANK_TOP).txt || status=1; \
	python3 scripts/pin_compare.py --def $(TOP_BUILD)/final/$(TOP_DESIGN).def --reference $(PIN_TOP_REFERENCE) \
	  > $(PIN_COMPARE_BUILD)/$(TOP_DESIGN).txt || status=1; \
	for report in $(PIN_COMPARE_BUILD)/$(BANK_TOP).txt $(PIN_COMPARE_BUILD)/$(TOP_DESIGN).txt; do \
	  grep -v '^PASS' $$report; \
	  grep -q '^pin_compare: [0-9]* passed, 0 failed$$' $$report || status=1; \
	done; \
	exit $$status

# Every bad copy must fail on each item that it is listed with, and the clean copies written the same
# way must pass, since a check that fails everything would otherwise pass the self-test.
pin_compare_case = tests/cases/pin_compare_bad
pin_compare_bad = $(VIEWS_BUILD)/selftest/pin_compare_bad

pin-compare-selftest:
	@rm -rf $(pin_compare_bad)
	@python3 $(pin_compare_case)/make_bad.py $(PIN_BANK_REFERENCE) $(PIN_TOP_REFERENCE) $(pin_compare_bad)
	@wrong=0; \
	for name in bank_clean top_clean $$(awk '!seen[$$1]++ {print $$1}' $(pin_compare_case)/expected_failures.txt); do \
	  case $$name in \
	    bank_*) input="--lef $(pin_compare_bad)/$$name.lef --reference $(PIN_BANK_REFERENCE)" ;; \
	    *) input="--def $(pin_compare_bad)/$$name.def --reference $(PIN_TOP_REFERENCE)" ;; \
	  esac; \
	  python3 scripts/pin_compare.py $$input > $(pin_compare_bad)/$$name.txt 2>&1; status=$$?; \
	  closing=$$(grep '^pin_compare: [0-9]* passed, [0-9]* failed$$' $(pin_compare_bad)/$$name.txt); \
	  case $$name in \
	    *_clean) \
	      if [ $$status -eq 0 ] && [ "$${closing##*, }" = "0 failed" ]; then echo "selftest: $$name passed"; \
	      else echo "selftest: the clean copy $$name did not pass"; tail -3 $(pin_compare_bad)/$$name.txt; wrong=1; fi ;; \
	    *) \
	      if [ $$status -ne 1 ] || [ -z "$$closing" ] || [ "$${closing##*, }" = "0 failed" ]; then \
	        echo "selftest: $$name did not fail with a closing line"; tail -3 $(pin_compare_bad)/$$name.txt; wrong=1; fi; \
	      while read -r listed item; do \
	        [ "$$listed" = "$$name" ] || continue; \
	        awk -v want="FAIL $$item" 'index($$0 " ", want " ") == 1 {found = 1; print "selftest: '"$$name"' " $$0} \
	          END {exit !found}' $(pin_compare_bad)/$$name.txt || { echo "selftest: $$name did not fail $$item"; wrong=1; }; \
	      done < $(pin_compare_case)/expected_failures.txt ;; \
	  esac; \
	done; \
	if [ $$wrong -ne 0 ]; then exit 1; fi
	@echo "selftest: every bad copy of the pins failed as expected"

# New references from the given layouts, either level or both. The note names the layout in the
# reference's first line, for example "release 1.2 layout, commit c794b54".
PIN_REFERENCE_BANK_LEF ?=
PIN_REFERENCE_TOP_DEF ?=
PIN_REFERENCE_NOTE ?=

pin-references:
	@[ -n "$(PIN_REFERENCE_BANK_LEF)$(PIN_REFERENCE_TOP_DEF)" ] \
	  || { echo "pin references: set PIN_REFERENCE_BANK_LEF, PIN_REFERENCE_TOP_DEF or both"; exit 1; }
	@[ -n "$(PIN_REFERENCE_NOTE)" ] || { echo "pin references: set PIN_REFERENCE_NOTE to the layout's name"; exit 1; }
	$(if $(PIN_REFERENCE_BANK_LEF),python3 scripts/pin_compare.py --lef $(PIN_REFERENCE_BANK_LEF) \
	  --write-reference $(PIN_BANK_REFERENCE) --note "$(PIN_REFERENCE_NOTE)")
	$(if $(PIN_REFERENCE_TOP_DEF),python3 scripts/pin_compare.py --def $(PIN_REFERENCE_TOP_DEF) \
	  --write-reference $(PIN_TOP_REFERENCE) --note "$(PIN_REFERENCE_NOTE)")
