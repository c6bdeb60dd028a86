#!/bin/bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures' "$log" | sed 's/^/   /' || true
}

# tools
for tool in signoff yosys openroad verilator iverilog; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL tools: $tool is not on PATH"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "FAIL tools: FLOW_HOME does not hold the ASAP7 platform"
  echo "0 passed, 1 failed"
  exit 1
fi

# function
step lock signoff lock
step top_bench signoff run signoff/dce_top.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/dce_top.function
step slice_bench signoff run signoff/dce_slice.toml -j 8 --only lock,design,bench,coverage --out build/ci/dce_slice.function
step unit_benches make unit-benches

# slice flow through placement, with its own checks
step slice_place make slice-place
step slice_flow_check make slice-flow-check
step slice_floorplan_check make slice-check
step slice_early signoff run signoff/dce_slice.toml -j 8 --early build/slice/results/asap7/dce_slice/base/3_place.odb --out build/ci/dce_slice.early

# top constraints on its synthesized netlist
step top_synth make top-synth
step top_early signoff run signoff/dce_top.toml -j 8 --early build/top/orfs/results/asap7/dce_top/base/1_2_yosys.v --out build/ci/dce_top.early

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
