#!/usr/bin/env bash
# Every landing: function checks, the flow through global placement, equivalence
# of the placed netlist, early constraint checks and the floorplan targets.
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

step function make function THREADS="$threads"
step place make place THREADS="$threads"
step cells make cells-check NETLIST=build/flow/place.v
step equiv make equiv NETLIST=build/flow/place.v EQUIV_SCAN=1 THREADS="$threads"
step early make early THREADS="$threads"
step floorplan make check-floorplan
step scan make scan-sim NETLIST=build/flow/place.v
step four-state make four-state
step eco-function make eco-function THREADS="$threads"
step eco2-function make eco2-function THREADS="$threads"

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
