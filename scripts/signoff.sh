#!/bin/bash
# make signoff: both levels to GDS, sign-off of both, then the project's own checks.
# Steps that do not read each other's results run side by side in lanes: the slice's
# hand-off views, sign-off and floorplan check beside the top's layout, the simulations
# and floorplan check of the routed chip beside the top's sign-off, and idle power beside
# flat timing and the IR sum. The checks that read the
# top's sign-off (its parasitics and report) run after it. Each step writes its own log.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
jobs=${JOBS:-8}
# SIGNOFF_FLAGS=--release makes this the release run: the release bars at both levels. A release
# compares the figures with runs/signoff.csv and cannot write them, so where they moved they are
# recorded first, in a sign-off run of their own (--record).
read -r -a flags <<< "${SIGNOFF_FLAGS:-}"
results=build/signoff/steps.txt
: > "$results"

step() {
  local name=$1
  shift
  local log=build/signoff/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    echo "PASS $name" >> "$results"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log"
    echo "FAIL $name" >> "$results"
  fi
  grep -E '^SIGNOFF|^(PASS|FAIL) ' "$log" | sed 's/^/   /' | tail -n 40 || true
}

# a step that reads a failed step's result is not run, and counts as failed
skip() {
  local name=$1 cause=$2
  echo "FAIL $name (not run: $cause failed)"
  echo "FAIL $name" >> "$results"
}
failed_step() {
  grep -qx "FAIL $1" "$results"
}

# A lane's output is held until the lane ends, so that the two lanes do not interleave.
lane() {
  local name=$1
  shift
  "$@" > "build/signoff/lane_$name.out" 2>&1
}

slice_lane() {
  # the slice's hand-off views, which the slice's sign-off compares with the committed ones (run r20)
  step slice_handoff make slice-handoff HANDOFF_RUN=r20
  # slice first: the top's check of levels reads the slice's report
  step slice_signoff signoff run signoff/dce_slice.toml -j "$((jobs / 2))" --out build/signoff/dce_slice "${flags[@]}"
  # utilization is judged at placement (3_place.odb); the check prints the routed figure beside it
  step floorplan_slice make slice-check
}

chip_lane() {
  step floorplan_top env TOP_ROUTED=1 make top-check TOP_PLACED_ODB=build/top/orfs/results/asap7/dce_top/base/6_final.odb
  step scan_shift make scan-shift
  step reset_four_state make reset-four-state
  step reset_routed make reset-routed
  step vt_share make vt-share
}

# layouts: the slice's first, since the top reads its views
# Without a layout of this run, the steps that read it would judge an earlier run's files.
step slice_layout make slice-final
if failed_step slice_layout; then
  for name in slice_handoff slice_signoff floorplan_slice top_layout floorplan_top scan_shift \
    reset_four_state reset_routed vt_share top_signoff flat_timing idle_power ir_sum; do
    skip $name slice_layout
  done
else
  lane slice slice_lane &
  slice_pid=$!
  step top_layout make top-final
  wait "$slice_pid"
  cat build/signoff/lane_slice.out

  if failed_step top_layout; then
    for name in floorplan_top scan_shift reset_four_state reset_routed vt_share top_signoff flat_timing \
      idle_power ir_sum; do
      skip $name top_layout
    done
  else
    # the top's sign-off beside the checks that read only the routed netlists
    lane chip chip_lane &
    chip_pid=$!
    step top_signoff signoff run signoff/dce_top.toml -j "$jobs" --out build/signoff/dce_top "${flags[@]}"
    wait "$chip_pid"
    cat build/signoff/lane_chip.out

    # targets that the sign-off does not measure, on the sign-off's parasitics and reports; the
    # idle power simulation, the longest of them (about 21 minutes), beside the other two
    lane power step idle_power make idle-power &
    power_pid=$!
    step flat_timing make flat-timing
    step ir_sum make ir-sum
    wait "$power_pid"
    cat build/signoff/lane_power.out
  fi
fi

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
if [ "$failed" -gt 0 ]; then
  echo "failed: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 14 ]
