#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
jobs=${JOBS:-3}
cases=${2:-$root/tests/cases/unit_mutants.txt}

fail() {
  echo "FAIL unit-benches: $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[ -f "$cases" ] || fail "missing $cases"

# sources and runs of each bench; the slice bench is the sign-off's extra bench of dce_slice
declare -A sources runs
sources[dce_loader_tb]="rtl/dce_pkg.sv rtl/top/dce_loader.sv tb/dce_loader_tb.sv"
runs[dce_loader_tb]="+test=single +seed=1|+test=overlap +seed=2|+test=resets +seed=3"
sources[dce_input_stage_tb]="rtl/dce_pkg.sv rtl/slice/dce_input_stage.sv tb/dce_input_stage_tb.sv"
runs[dce_input_stage_tb]="+test=random +seed=1|+test=random +seed=2"
# the sequencer's slot counts through their whole 24-bit range, far past the chip bench's stripes
sources[dce_sequencer_tb]="rtl/top/dce_sequencer.sv tb/dce_sequencer_tb.sv"
runs[dce_sequencer_tb]="+test=full +seed=1|+test=borders +seed=2"
slice=$(python3 - "$root" <<'EOF'
import json
import sys
import tomllib

root = sys.argv[1]
files = json.load(open(f"{root}/designs/dce_slice.json"))["files"]
config = tomllib.load(open(f"{root}/signoff/dce_slice.toml", "rb"))
found = [entry for entry in config.get("extra_bench", []) if entry.get("top") == "dce_slice_tb"]
if len(found) != 1:
    sys.exit("signoff/dce_slice.toml holds no single [[extra_bench]] with top dce_slice_tb")
print(" ".join(files + ["tb/models/fakeram_256x64.v"] + found[0]["files"]))
print("|".join(found[0]["plusargs"]))
EOF
) || fail "no slice bench settings"
sources[dce_slice_tb]=$(sed -n 1p <<< "$slice")
runs[dce_slice_tb]=$(sed -n 2p <<< "$slice")
benches=(dce_loader_tb dce_input_stage_tb dce_sequencer_tb dce_slice_tb)

# bench, folder, and optionally a source and the copy that replaces it
build() {
  local bench=$1 folder=$2 replaced=${3:-} copy=${4:-}
  local files=() source
  for source in ${sources[$bench]}; do
    [ -f "$root/$source" ] || { echo "missing $source" > "$folder/build.log"; return 1; }
    if [ "$source" = "$replaced" ]; then
      files+=("$copy")
    else
      files+=("$root/$source")
    fi
  done
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
    --top-module "$bench" -Mdir "$folder/obj" "${files[@]}" > "$folder/build.log" 2>&1 \
    && [ -x "$folder/obj/V$bench" ]
}

# prints the runs that do not pass
run_all() {
  local bench=$1 folder=$2
  local failed=() list args name log status last
  IFS='|' read -ra list <<< "${runs[$bench]}"
  for args in "${list[@]}"; do
    name=$(tr -d '+' <<< "$args" | tr ' ' ',')
    log=$folder/$name.log
    (cd "$root" && timeout 300 "$folder/obj/V$bench" $args +period_ns=0.889) > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      failed+=("$name")
    fi
  done
  echo "${failed[*]}"
}

rm -rf "$out"
mkdir -p "$out"
wrong=()

# every run passes on the RTL
for bench in "${benches[@]}"; do
  folder=$out/$bench/rtl
  mkdir -p "$folder"
  if ! build "$bench" "$folder"; then
    wrong+=("$bench does not build, see $folder/build.log")
    continue
  fi
  failed=$(run_all "$bench" "$folder")
  if [ -n "$failed" ]; then
    wrong+=("$bench fails on the RTL in $failed, see $folder")
  else
    echo "$bench: every run passes on the RTL (${runs[$bench]})"
  fi
done

# every listed mutant makes some run fail
parsed=$(python3 - "$cases" <<'EOF'
import sys

for line in open(sys.argv[1]):
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    fields = [field.strip() for field in line.rstrip("\n").split(" | ")]
    if len(fields) != 5:
        sys.exit(f"a line of {len(fields)} fields: {line.strip()}")
    print("\t".join(fields))
EOF
) || fail "cannot read $cases"
index=0
while IFS=$'\t' read -r -u 3 bench file text mutated what; do
  [ -n "$bench" ] || continue
  index=$((index + 1))
  folder=$out/$bench/mutant$index
  mkdir -p "$folder"
  if [ -z "${sources[$bench]:-}" ]; then
    wrong+=("mutant $index names an unknown bench $bench")
    continue
  fi
  copy=$folder/$(basename "$file")
  if ! python3 - "$root/$file" "$copy" "$text" "$mutated" <<'EOF'
import sys

source, copy, text, mutated = sys.argv[1:]
code = open(source).read()
if code.count(text) != 1:
    sys.exit(f"'{text}' occurs {code.count(text)} times in {source}")
open(copy, "w").write(code.replace(text, mutated))
EOF
  then
    wrong+=("mutant $index ($what) cannot be applied to $file")
    continue
  fi
  if ! build "$bench" "$folder" "$file" "$copy"; then
    wrong+=("mutant $index ($what) does not build, see $folder/build.log")
    continue
  fi
  failed=$(run_all "$bench" "$folder")
  if [ -z "$failed" ]; then
    wrong+=("mutant $index ($what) survives $bench, see $folder")
  else
    echo "mutant $index ($what): $bench fails in $failed"
  fi
done 3<<< "$parsed"

[ $index -gt 0 ] || wrong+=("no mutant read from $cases")
if [ ${#wrong[@]} -gt 0 ]; then
  printf '%s\n' "${wrong[@]}"
  fail "${#wrong[@]} of the checks above failed"
fi
echo "PASS unit-benches: ${#benches[@]} benches pass on the RTL and fail on each of the $index listed mutants"
