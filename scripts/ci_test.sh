#!/usr/bin/env bash
# The project's test: sign-off of sources and benches, the flow of both levels through
# routing, early sign-off on the placed designs, equivalence, and the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- FAIL $name ($((SECONDS - start)) s)"
  fi
}

# A sign-off run passes unless its verdict is FAIL or ERROR, or it gives none.
signoff_step() {
  local log=$1
  shift
  mkdir -p build/ci
  signoff run "$@" -j "$jobs" > "build/ci/$log.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A) |^ +(fail|note|open)|^SIGNOFF' "build/ci/$log.log"
  grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "build/ci/$log.log" && [ $status -eq 0 ]
}

# Sources and benches
step "signoff function tsu_bank" signoff_step function_bank signoff/tsu_bank.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_tsu_bank_function
step "signoff function tsu_top" signoff_step function_top signoff/tsu_top.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_tsu_top_function

# The 1.2 GHz grade's sign-off configurations against the lock and its design files. Its flow
# is not run here.
step "signoff design tsu_bank_1200" signoff_step design_bank_1200 signoff/tsu_bank_1200.toml \
  --only lock,design --out build/signoff/ci_tsu_bank_1200_design
step "signoff design tsu_top_1200" signoff_step design_top_1200 signoff/tsu_top_1200.toml \
  --only lock,design --out build/signoff/ci_tsu_top_1200_design

# The flow at full size through routing and GDS
step "flow tsu_bank" make bank-gds bank-abstract
step "flow tsu_top" make top-gds
step "slack tsu_bank" python3 scripts/check_slack.py tsu_bank build/tsu_bank/final/summary.txt signoff/pending
step "slack tsu_top" python3 scripts/check_slack.py tsu_top build/tsu_top/final/summary.txt signoff/pending
step "slack check fails on a bad summary" bash -c \
  '! python3 scripts/check_slack.py tsu_bank tests/cases/slack_bad/summary.txt signoff/pending > /dev/null'

# Constraints and taps on the placed designs
step "signoff early tsu_bank" signoff_step early_bank signoff/tsu_bank.toml \
  --early build/tsu_bank/place/tsu_bank.def --out build/signoff/ci_tsu_bank_early
step "signoff early tsu_top" signoff_step early_top signoff/tsu_top.toml \
  --early build/tsu_top/place/tsu_top.def --out build/signoff/ci_tsu_top_early

# Equivalence of the last netlists with the RTL
step "equivalence tsu_bank" make equiv-bank EQUIV_BANK_NETLIST=build/tsu_bank/final/tsu_bank.v
step "equivalence tsu_top" make equiv-top EQUIV_TOP_NETLIST=build/tsu_top/final/tsu_top.v

# Floorplan and scan targets
step "floorplan check" make check-floorplan
step "floorplan check fails on a bad layout" make check-floorplan-selftest

# Own checks of the final netlists and layouts
step "flat timing" make flat-timing
step "flat timing fails on bad inputs" make flat-timing-selftest
step "SLVT share" make check-vt
step "SLVT share fails on a bad netlist" make check-vt-selftest
step "scan shift tsu_bank" make scan-shift-bank
step "scan shift tsu_top" make scan-shift-top
step "scan shift fails on broken chains" make scan-shift-selftest
step "reset from unknown state tsu_bank" make reset-x-bank
step "reset from unknown state tsu_top" make reset-x-top
step "reset check fails on bad inputs" make reset-x-selftest
step "static drop check fails on bad inputs" make ir-cells-selftest
step "pin order of the engine edges" make pin-order
step "pin order check fails on a bad order" make pin-order-selftest
step "GDS merge check fails on a bad merge" make gds-check-selftest
step "scan enable paths check fails on bad timing facts" make scan-en-paths-selftest
step "pins against the release 1.2 references" make pin-compare
step "pin comparison fails on bad pins" make pin-compare-selftest
step "constraint coverage of the top" make constraints-check
step "constraint coverage fails on a bad SDC" make constraints-check-selftest
step "latency and hot lock on the RTL and final netlists" make results

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
