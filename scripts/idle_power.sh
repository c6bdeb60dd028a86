#!/usr/bin/env bash
set -euo pipefail

ROOT=${ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
OUT=${OUT:-$ROOT/build/powerchecks/idle}
TOP_NETLIST=${TOP_NETLIST:?netlist of dce_top}
SLICE_NETLIST=${SLICE_NETLIST:?netlist of dce_slice}
TOP_SPEF=${TOP_SPEF:-}
SLICE_SPEF=${SLICE_SPEF:-}
REQUIRE_SPEF=${REQUIRE_SPEF:-1}
SDC=${SDC:-$ROOT/constraints/dce_top.sdc}
LABEL=${LABEL:-final}
LIMIT_PCT=${LIMIT_PCT:-15}
PERIOD_PS=${PERIOD_PS:-889}
WINDOW_CYCLES=${WINDOW_CYCLES:-400}
SEED=${SEED:-1}
FULL_VCD=${FULL_VCD:-}
IDLE_VCD=${IDLE_VCD:-}
LIB_DIR=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
SRAM_LIB=${SRAM_LIB:-$LIB_DIR/fakeram_256x64.lib}
export TMPDIR=/tmp

mkdir -p "$OUT"
cd "$OUT"
rm -f result.txt

fail() {
  echo "IDLE POWER FAIL: $*" | tee result.txt
  exit 1
}

for file in "$TOP_NETLIST" "$SLICE_NETLIST" "$SDC" "$SRAM_LIB"; do
  [ -f "$file" ] || fail "missing $file"
done
for file in $TOP_SPEF $SLICE_SPEF; do
  [ -f "$file" ] || fail "missing $file"
done
if [ "$REQUIRE_SPEF" = 1 ] && { [ -z "$TOP_SPEF" ] || [ -z "$SLICE_SPEF" ]; }; then
  fail "no SPEF of both levels given"
fi

# typical liberty, every threshold flavour
: > libs.txt
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    lib=$(ls "$LIB_DIR"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2>/dev/null | sort | head -1)
    [ -n "$lib" ] || fail "no TT liberty for $group $vt"
    echo "$lib" >> libs.txt
  done
done
echo "$SRAM_LIB" >> libs.txt

# cell models
# The kit's Verilog models cover RVT only and use UDPs, so every flavour is modelled from its
# Liberty functions. Liberty gives the clock gate no function, so the project's own model is used.
rm -rf models
mkdir -p models/lib
read_cmd=""
while read -r lib; do
  [ "$lib" = "$SRAM_LIB" ] && continue
  base=models/lib/$(basename "${lib%.gz}")
  case $lib in
    *.gz) zcat "$lib" > "$base" ;;
    *) cp "$lib" "$base" ;;
  esac
  read_cmd="$read_cmd read_liberty -ignore_miss_func $base;"
done < libs.txt
yosys -q -l models/yosys.log -p "$read_cmd write_verilog -noattr models/liberty_cells.v" \
  || fail "yosys could not model the cells"
# start values
# Four-state simulation starts every register at X. The clock divider has no reset (its output runs
# through every reset), and an X register inverted stays X, so the AXI clock would not toggle before
# the core reset ends and the AXI domain could not be reset before the core domain samples it: on
# r18's netlists the AXI registers' X reached the sequencer's start and the loader's pending
# registers as the core reset ended, the sequencer's state stayed X, and the full-load window never
# opened. Silicon starts each register at some value and the divider toggles from power-up, so the
# power runs start every register of the cell models at 0.
sed -E "s/^(  reg [A-Za-z_0-9]+);$/\1 = 1'b0;/" models/liberty_cells.v > models/liberty_cells_start.v
started=$(grep -c "^  reg [A-Za-z_0-9]* = 1'b0;$" models/liberty_cells_start.v || true)
[ "${started:-0}" -gt 0 ] || fail "no register of the cell models was given a start value"
grep -q "^  reg [A-Za-z_0-9]*;$" models/liberty_cells_start.v && fail "a register of the cell models has no start value"
echo "start_values $started" > models/start_values.txt
cat models/liberty_cells_start.v "$ROOT/tb/models/ICGx4_ASAP7_75t_R.v" > models/cells.v
rm -rf models/lib

# SRAM model
# The project's model drives random data while the macro is not enabled, which is switching that
# a macro holding its output would not cause. Power runs take a copy that holds rd_out instead.
sed -e 's/rd_out <= {\$urandom, \$urandom};/rd_out <= rd_out;/' "$ROOT/tb/models/fakeram_256x64.v" \
  > models/fakeram_256x64.v
grep -q 'rd_out <= rd_out;' models/fakeram_256x64.v || fail "SRAM model copy not made"

# gate-level simulation
if [ -z "$FULL_VCD" ] || [ -z "$IDLE_VCD" ]; then
  rm -f full.vcd idle.vcd sim_full.log sim_idle.log
  start=$(date +%s)
  iverilog -g2012 -o power.vvp -s power_tb "$ROOT/tb/power_tb.sv" "$TOP_NETLIST" "$SLICE_NETLIST" \
    models/cells.v models/fakeram_256x64.v > iverilog.log 2>&1 || fail "iverilog, see $OUT/iverilog.log"
  echo "compile_s $(( $(date +%s) - start ))" > sim.time

  # The two runs share one start and differ only in the window that they dump, so they run side by
  # side.
  start=$(date +%s)
  for window in full idle; do
    vvp -n power.vvp +window=$window +dump=$OUT/$window.vcd +cycles=$WINDOW_CYCLES \
      +period_ps=$PERIOD_PS +seed=$SEED > sim_$window.log 2>&1 &
    eval "pid_$window=$!"
  done
  status=0
  wait "$pid_full" || status=1
  wait "$pid_idle" || status=1
  echo "simulation_s $(( $(date +%s) - start ))" >> sim.time
  [ $status -eq 0 ] || fail "a simulation run stopped with an error"
  for window in full idle; do
    grep -q "^BENCH FAIL" sim_$window.log && fail "bench run $window failed, see $OUT/sim_$window.log"
    grep -qx "BENCH PASS" sim_$window.log || fail "bench run $window did not pass, see $OUT/sim_$window.log"
    grep -q "^WINDOW $window end_ns" sim_$window.log || fail "window $window not closed"
  done
  FULL_VCD=$OUT/full.vcd
  IDLE_VCD=$OUT/idle.vcd
fi

# power of each window
rm -f power_full.txt* power_idle.txt*
start=$(date +%s)
for window in full idle; do
  vcd=$FULL_VCD
  [ $window = idle ] && vcd=$IDLE_VCD
  [ -s "$vcd" ] || fail "missing activity file $vcd"
  WINDOW=$window VCD=$vcd LIBS=$OUT/libs.txt TOP_NETLIST=$TOP_NETLIST SLICE_NETLIST=$SLICE_NETLIST \
    TOP_SPEF=$TOP_SPEF SLICE_SPEF=$SLICE_SPEF SDC=$SDC REPORT=$OUT/power_$window.txt \
    sta -no_init -no_splash -threads 1 -exit "$ROOT/scripts/idle_power.tcl" > sta_$window.log 2>&1 &
  eval "pid_$window=$!"
done
status=0
wait "$pid_full" || status=1
wait "$pid_idle" || status=1
echo "power_s $(( $(date +%s) - start ))" > power.time
[ $status -eq 0 ] || fail "sta stopped, see $OUT/sta_full.log and $OUT/sta_idle.log"

python3 "$ROOT/scripts/idle_power.py" --full power_full.txt --idle power_idle.txt \
  --limit "$LIMIT_PCT" --label "$LABEL" | tee result.txt
grep -q "^IDLE POWER PASS" result.txt
