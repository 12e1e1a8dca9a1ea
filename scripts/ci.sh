#!/usr/bin/env bash
# Every landing: the lock, the function checks of the current release, the flow through global
# placement, equivalence of the placed netlist, early constraint checks and the floorplan targets.
# The function checks of the superseded releases run in make signoff.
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
step place make place THREADS="$threads"
step cells make cells-check NETLIST=build/flow/place.v
step equiv make equiv NETLIST=build/flow/place.v EQUIV_SCAN=1 THREADS="$threads"
step early make early THREADS="$threads"
step floorplan make check-floorplan
step scan make scan-sim NETLIST=build/flow/place.v
step four-state make four-state
step eco3-four-state make eco3-four-state
step eco3-function make eco3-function THREADS="$threads"

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
