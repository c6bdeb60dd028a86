#!/bin/bash
set -u
level=$1
out=$2
slice_netlist=$3
top_netlist=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${SCAN_SHIFT_JOBS:-2}

fail() {
  echo "FAIL scan-shift $level: $*"
  exit 1
}

case $level in
  slice)
    top=dce_slice
    chains=6
    netlists=("$slice_netlist")
    trace_options=()
    verilator_options=()
    ;;
  chip)
    top=dce_top
    chains=56
    netlists=("$slice_netlist" "$top_netlist")
    trace_options=(--block dce_slice --block-chains 6)
    verilator_options=(-DCHIP --hierarchical "$out/hierarchy.vlt")
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for netlist in "${netlists[@]}"; do
  [ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist $netlist"
done
for tool in yosys verilator python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -d "${FLOW_HOME:-}/platforms/asap7/lib/NLDM" ] || fail "FLOW_HOME does not hold the ASAP7 Liberty files"
export TMPDIR=/tmp
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$SECONDS

# Two runs must never share an output folder, and the cell models are shared by every run, so they
# are written once under a lock and renamed into place whole.
exec 9> "$out/.lock"
flock -n 9 || fail "another run is using $out"

# cell models
# The Liberty functions of every flavour give models that Verilator reads. Clock gates have no
# function there, so the project's ICG model is used, and the SRAM model comes from tb/models.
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
cat > "$out/fakeram_stub.v" <<'EOF'
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in,
                       input clk, input ce_in);
endmodule
EOF

# chain trace
reads="read_verilog -lib $cells $out/fakeram_stub.v; read_verilog -sv -lib $root/tb/models/ICGx4_ASAP7_75t_R.v;"
for netlist in "${netlists[@]}"; do
  reads+=" read_verilog $netlist;"
done
yosys -q -l "$out/netlist.log" -p "$reads hierarchy -top $top; opt_clean; write_json $out/netlist.json" \
  >/dev/null || fail "netlist read, see $out/netlist.log"
python3 "$root/scripts/scan_shift.py" --json "$out/netlist.json" --top $top --chains $chains \
  --limit 1000 "${trace_options[@]}" --lengths "$out/lengths.hex" --order "$out/chains.txt" \
  | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
[ -s "$out/lengths.hex" ] || fail "the trace wrote no lengths, see $out/trace.log"
rm -f "$out/netlist.json"
echo "trace: $((SECONDS - start)) s"
if [ -n "${SCAN_SHIFT_TRACE_ONLY:-}" ]; then
  [ "$trace_status" -eq 0 ] || fail "chain trace, see $out/trace.log"
  exit 0
fi

# shift simulation
# It runs even when the trace failed, so that a broken link is seen in both. The chip verilates
# the slice once as a block of its own, in half the time of the flat chip.
[ $level = chip ] && printf '`verilator_config\nhier_block -module "dce_slice"\n' > "$out/hierarchy.vlt"
build_start=$SECONDS
rm -rf "$out/obj"

# Verilator's --build runs its makefile for --hierarchical in parallel, where one rule names two
# targets of the slice's verilation. Both run at once into one folder, and the slice's compile
# starts when the first ends while the second rewrites its headers in place. Verilation alone
# runs each block once, in order, and one make then compiles them.
verilator --cc --exe --main --timing --threads 1 --top-module scan_shift_tb -Mdir "$out/obj" -j "$jobs" \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  "${verilator_options[@]}" "$root/tb/scan_shift_tb.sv" "$cells" "$root/tb/models/ICGx4_ASAP7_75t_R.v" \
  "$root/tb/models/fakeram_256x64.v" "${netlists[@]}" > "$out/verilator.log" 2>&1 \
  || fail "verilation, see $out/verilator.log"
make -C "$out/obj" -f Vscan_shift_tb.mk -j "$jobs" > "$out/make.log" 2>&1 \
  || fail "compile, see $out/make.log"
if grep -q "__hierMkArgs.f" "$out/make.log"; then
  fail "the compile verilated a block again, see $out/make.log"
fi
echo "build: $((SECONDS - build_start)) s"
run_start=$SECONDS
"$out/obj/Vscan_shift_tb" +lengths="$out/lengths.hex" +verilator+rand+reset+2 +verilator+seed+7 \
  > "$out/sim.log" 2>&1
sim_status=$?
grep -v '^- ' "$out/sim.log" | head -n 60
echo "simulation: $((SECONDS - run_start)) s"

if [ "$trace_status" -ne 0 ]; then
  fail "chain trace, see $out/trace.log"
fi
if [ "$sim_status" -ne 0 ] || ! grep -q '^PASS scan shift' "$out/sim.log"; then
  fail "shift simulation, see $out/sim.log"
fi
echo "PASS scan-shift $level: $chains chains, lengths $(awk '/scan flops/ {print $(NF-2), $(NF-1), $NF}' "$out/trace.log"), $((SECONDS - start)) s"
