#!/bin/bash
set -u
out=$1
name=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL reset-four-state: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
[ -f "$cells" ] || fail "no ASAP7 buffer model under FLOW_HOME"
mkdir -p "$out"
start=$SECONDS

# RTL of the whole chip with the project's SRAM and clock gate models
mapfile -t sources < <(cd "$root" && python3 -c '
import json
print("\n".join(json.load(open("designs/dce_top.json"))["files"]))')
[ "${#sources[@]}" -gt 0 ] || fail "no RTL list in designs/dce_top.json"
inputs=()
for source in "${sources[@]}"; do
  inputs+=("$root/$source")
done
inputs+=("$root/tb/models/ICGx4_ASAP7_75t_R.v" "$root/tb/models/fakeram_256x64.v" "$cells"
  "$root/tb/reset_four_state_tb.sv")
for input in "${inputs[@]}"; do
  [ -f "$input" ] || fail "missing $input"
done

# The compile takes minutes, so it is kept until a source changes.
image=$out/reset_four_state.vvp
stale=0
[ -s "$image" ] || stale=1
for input in "${inputs[@]}"; do
  [ "$input" -nt "$image" ] && stale=1
done
if [ $stale -eq 1 ]; then
  rm -f "$image"
  iverilog -g2012 -o "$image.new" -s reset_four_state_tb "${inputs[@]}" > "$out/compile.log" 2>&1 \
    || fail "compile, see $out/compile.log"
  mv "$image.new" "$image"
  echo "compile: $((SECONDS - start)) s"
fi

run_start=$SECONDS
log=$out/$name.log
vvp -n "$image" "$@" > "$log" 2>&1
status=$?
cat "$log"
echo "simulation: $((SECONDS - run_start)) s"
if [ $status -ne 0 ] || ! grep -q '^PASS reset-four-state' "$log"; then
  fail "see $log"
fi
