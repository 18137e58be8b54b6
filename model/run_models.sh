#!/usr/bin/env bash
# Model checks of the lock protocol and the bank pipeline
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
threads=4
limit_seconds=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "run_models: $tool not found (rumur is Debian's package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

passed=0
failed=0

for name in tsu_protocol tsu_bank_pipe; do
  log="$build/$name.log"
  rm -f "$log"
  reason=""

  # Generate and compile the verifier
  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
       --output "$build/$name.c" "$root/model/$name.m" > "$build/$name.rumur.log" 2>&1; then
    reason="rumur rejected the model, see $build/$name.rumur.log"
  elif ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    reason="the verifier did not compile, see $build/$name.cc.log"
  fi

  # Explore every state
  if [ -z "$reason" ]; then
    start=$(date +%s)
    timeout "$limit_seconds" "$build/$name" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    explored=$(grep -a -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
      reason="no verdict within $limit_seconds s"
    elif [ "$status" -ne 0 ]; then
      reason="exit status $status"
    elif ! grep -a -q -x '[[:space:]]*No error found\.' "$log"; then
      reason="no verdict in $log"
    elif [ -z "$explored" ]; then
      reason="no state count in $log"
    fi
  fi

  if [ -z "$reason" ]; then
    passed=$((passed + 1))
    states=$(echo "$explored" | awk '{ print $1 }')
    rules=$(echo "$explored" | awk '{ print $3 }')
    echo "PASS $name: $states states, $rules rules fired, $seconds s with $threads threads"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $reason"
    if [ -f "$log" ]; then
      grep -a -A 2 -E 'error trace for|deadlock' "$log" | grep -a -v -E '^(--)?$' | head -n 4
      grep -a 'not hit' "$log"
    fi
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
