# Own runs of both benches in the simulator, four-state, with every run that sign-off makes

SIM_THREADS ?= 4

# $(1): file list, $(2): bench top, $(3): design JSON, $(4): build folder
define run_bench
	@mkdir -p $(4)
	@python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(3) > $(4)/runs.txt
	@failed=0; total=0; \
	while read -r run; do \
	  total=$$((total + 1)); \
	  name=$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' '_'); \
	  if $(SIM) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --cache $(4)/cache $$run > $(4)/$$name.log 2>&1 \
	     && [ "$$(tail -n 1 $(4)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass  $(2) $$run"; \
	  else \
	    echo "FAIL  $(2) $$run (see $(4)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(4)/runs.txt; \
	echo "$(2): $$((total - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef
