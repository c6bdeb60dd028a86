#!/bin/bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
jobs=${JOBS:-8}

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log"
  fi
  grep -E '^SIGNOFF|^(PASS|FAIL) ' "$log" | sed 's/^/   /' | tail -n 40 || true
}

# layouts
step slice_layout make slice-final
step top_layout make top-final

# the slice's hand-off views, which the slice's sign-off compares with the committed ones (run r18)
step slice_handoff make slice-handoff HANDOFF_RUN=r18

# sign-off, slice first: the top's check of levels reads the slice's report
step slice_signoff signoff run signoff/dce_slice.toml -j "$jobs" --out build/signoff/dce_slice
step top_signoff signoff run signoff/dce_top.toml -j "$jobs" --out build/signoff/dce_top

# targets that the sign-off does not measure
step floorplan_slice make slice-check SLICE_PLACED_ODB=build/slice/results/asap7/dce_slice/base/6_final.odb
step floorplan_top env TOP_ROUTED=1 make top-check TOP_PLACED_ODB=build/top/orfs/results/asap7/dce_top/base/6_final.odb
step flat_timing make flat-timing
step scan_shift make scan-shift
step reset_four_state make reset-four-state
step reset_routed make reset-routed
step vt_share make vt-share
step idle_power make idle-power
step ir_sum make ir-sum

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
