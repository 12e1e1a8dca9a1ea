#!/usr/bin/env bash
# Every landing: the lock, the flow of release 1.5 through global placement, equivalence of the
# placed netlist, early constraint checks, the floorplan targets and the function checks.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

step lock make lock
step place make release15-place THREADS="$threads"
step cells make cells-check NETLIST=build/release15/flow/place.v
step equiv make release15-equiv NETLIST=build/release15/flow/place.v EQUIV_SCAN=1 THREADS="$threads"
step early make release15-early THREADS="$threads"
step floorplan make release15-check-floorplan
step scan make scan-sim NETLIST=build/release15/flow/place.v
step four-state make release15-four-state
step function make release15-function THREADS="$threads"

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
