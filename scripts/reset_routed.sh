#!/bin/bash
set -u
out=$1
name=$2
slice_netlist=$3
top_netlist=$4
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${RESET_ROUTED_JOBS:-4}

fail() {
  echo "FAIL reset-routed: $*"
  exit 1
}

for tool in yosys verilator make flock; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -d "${FLOW_HOME:-}/platforms/asap7/lib/NLDM" ] || fail "FLOW_HOME does not hold the ASAP7 Liberty files"
for netlist in "$slice_netlist" "$top_netlist"; do
  [ -f "$netlist" ] || fail "missing $netlist"
done
sources=("$root/rtl/dce_pkg.sv" "$root/model/dce_model.sv" "$root/tb/reset_routed_tb.sv"
  "$root/tb/models/ICGx4_ASAP7_75t_R.v" "$root/tb/models/fakeram_256x64.v"
  "$(realpath "$slice_netlist")" "$(realpath "$top_netlist")")
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done
export TMPDIR=/tmp
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$SECONDS
exec 9> "$out/.lock"
flock -n 9 || fail "another run is using $out"

# cell models, shared with the scan shift check
cells=$out/../cells/asap7_cells.v
mkdir -p "$(dirname "$cells")"
exec 8> "$cells.lock"
flock 8
if [ ! -s "$cells" ]; then
  reads=""
  for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_*.lib*; do
    reads+="read_liberty -ignore_miss_func $lib; "
  done
  partial=$(mktemp "$cells.XXXXXX")
  yosys -q -l "$cells.log" -p "$reads write_verilog -noattr $partial" >/dev/null \
    || fail "cell models from Liberty, see $cells.log"
  mv "$partial" "$cells"
fi
exec 8>&-

# routed top with the routed slice in all eight instances
# The build takes minutes, so it is kept until an input changes. Verilation runs each block once,
# in order, and one make compiles them, as in the scan shift check.
image=$out/obj/Vreset_routed_tb
stamp=$out/obj/inputs.txt
stale=0
[ -x "$image" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$(printf '%s\n' "${sources[@]}")" ] || stale=1
for source in "${sources[@]}" "$cells" "$0"; do
  [ "$source" -nt "$stamp" ] && stale=1
done
if [ $stale -eq 1 ]; then
  build_start=$SECONDS
  rm -rf "$out/obj"
  printf '`verilator_config\nhier_block -module "dce_slice"\n' > "$out/hierarchy.vlt"
  verilator --cc --exe --main --timing --threads 1 --top-module reset_routed_tb -Mdir "$out/obj" -j "$jobs" \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DNETLIST \
    --hierarchical "$out/hierarchy.vlt" "$cells" "${sources[@]}" > "$out/verilator.log" 2>&1 \
    || fail "verilation, see $out/verilator.log"
  if grep -q "^%Warning-SIDEEFFECT: .*reset_routed_tb" "$out/verilator.log"; then
    fail "the bench has an expression that Verilator may mishandle, see $out/verilator.log"
  fi
  make -C "$out/obj" -f Vreset_routed_tb.mk -j "$jobs" > "$out/make.log" 2>&1 \
    || fail "compile, see $out/make.log"
  if grep -q "__hierMkArgs.f" "$out/make.log"; then
    fail "the compile verilated a block again, see $out/make.log"
  fi
  printf '%s\n' "${sources[@]}" > "$stamp"
  echo "build: $((SECONDS - build_start)) s"
fi

# Random register and SRAM contents from eight seeds, then every flop at 1 and at 0. The SDFH
# flops hold their output inverted, so at 0 every register reads 1 in the logic. Arguments after
# the netlists go to every run.
runs=()
for seed in 1 2 3 4 5 6 7 8; do
  runs+=("random_$seed +verilator+rand+reset+2 +verilator+seed+$seed")
done
runs+=("ones +verilator+rand+reset+1 +verilator+seed+9" "zeros +verilator+rand+reset+0 +verilator+seed+10")
logs=$out/$name
mkdir -p "$logs"
failed=()
for run in "${runs[@]}"; do
  read -r state plusargs <<< "$run"
  run_start=$SECONDS
  timeout 900 "$image" $plusargs "$@" > "$logs/$state.log" 2>&1 < /dev/null
  status=$?
  echo "$state ($plusargs $*): $((SECONDS - run_start)) s"
  grep -E '^(time 0|rst_n rises|s_axi_aresetn rises|FAIL|PASS|[0-9]+ beam slots)' "$logs/$state.log" | head -n 10 | sed 's/^/  /'
  if [ $status -ne 0 ] || ! grep -q '^PASS reset-routed' "$logs/$state.log"; then
    failed+=("$state")
  fi
done

# Equal register values at time 0 would mean that the start state did not come from the plusargs.
distinct=$(for run in "${runs[@]}"; do
  grep -h '^time 0' "$logs/${run%% *}.log" | tr -d '\n'
  echo
done | sort -u | wc -l)
if [ "$distinct" -ne ${#runs[@]} ]; then
  failed+=("with equal start states")
fi

if [ ${#failed[@]} -gt 0 ]; then
  fail "runs ${failed[*]}, see $logs"
fi
echo "PASS reset-routed: ${#runs[@]} start states, $((SECONDS - start)) s"
