#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
slice_netlist=$1
top_netlist=$2
out=$root/build/simchecks/bad
scan_cases=$root/tests/cases/scan_shift_bad.txt
reset_cases=$root/tests/cases/reset_four_state_bad.txt
reset_routed_cases=$root/tests/cases/reset_routed_bad.txt
wrong=()

fail() {
  echo "FAIL sim-checks-bad: $*"
  exit 1
}

for input in "$slice_netlist" "$top_netlist" "$scan_cases" "$reset_cases" "$reset_routed_cases"; do
  [ -f "$input" ] || fail "missing $input"
done
rm -rf "$out"
mkdir -p "$out"

# chain order of the good netlists
SCAN_SHIFT_TRACE_ONLY=1 bash "$root/scripts/scan_shift.sh" slice "$out/good_slice" "$slice_netlist" \
  > "$out/good_slice.log" 2>&1 || fail "the good slice netlist fails its trace, see $out/good_slice.log"
SCAN_SHIFT_TRACE_ONLY=1 bash "$root/scripts/scan_shift.sh" chip "$out/good_chip" "$slice_netlist" \
  "$top_netlist" > "$out/good_chip.log" 2>&1 || fail "the good chip netlists fail their trace, see $out/good_chip.log"

# broken netlists
python3 - "$scan_cases" "$out" "$slice_netlist" "$top_netlist" <<'EOF' || fail "netlist edits"
import re
import sys

cases, out, slice_netlist, top_netlist = sys.argv[1:]


def read_order(path):
    chains = []
    for line in open(path):
        if line.startswith("chain"):
            chains.append([])
        else:
            chains[-1].append(line.strip())
    return chains


def instance_span(text, name):
    pattern = re.compile(r"^ *\S+ +(?:\\" + re.escape(name) + r" |" + re.escape(name) + r" )\s*\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"instance {name} found {len(found)} times")
    return found[0].start(), text.index(");", found[0].end())


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end]).group(1)


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has {count} {pin} pins")
    return text[:start] + block + text[end:]


netlists = {"slice": open(slice_netlist).read(), "chip": open(top_netlist).read()}
orders = {"slice": read_order(f"{out}/good_slice/chains.txt"), "chip": read_order(f"{out}/good_chip/chains.txt")}
for line in open(cases):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    level, edit, chain, other, position = fields[:5]
    text = netlists[level]
    order = orders[level]
    if edit == "cut":
        text = set_pin(text, order[int(chain)][int(position)], "SI", "1'b0")
    elif edit == "enable":
        text = set_pin(text, order[int(chain)][int(position)], "SE", "1'b0")
    elif edit == "swap":
        first = order[int(chain)][int(position)]
        second = order[int(other)][int(position)]
        first_net = get_pin(text, first, "SI")
        second_net = get_pin(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
    elif edit == "swap-pin":
        pins = [f"(scan_in[{chain}])", f"(scan_in[{other}])"]
        if text.count(pins[0]) != 1 or text.count(pins[1]) != 1:
            sys.exit(f"scan_in[{chain}] or scan_in[{other}] is not read by exactly one pin")
        text = text.replace(pins[0], "(swapped)").replace(pins[1], pins[0]).replace("(swapped)", pins[1])
    else:
        sys.exit(f"unknown edit {edit}")
    netlists[level] = text
    print(f"{level}: {edit} {chain} {other} {position}")
open(f"{out}/dce_slice_bad.v", "w").write(netlists["slice"])
open(f"{out}/dce_top_bad.v", "w").write(netlists["chip"])
EOF

# The trace and the simulation must each report exactly the listed chains.
expected() {
  awk -v level=$1 -v column=$2 '$1 == level {print $column}' "$scan_cases" | tr ',' '\n' | grep -v '^-$' | sort -n | uniq | xargs
}

scan_bad() {
  local level=$1
  shift
  bash "$root/scripts/scan_shift.sh" $level "$out/$level" "$@" > "$out/$level.log" 2>&1
  local status=$?
  local traced simulated
  traced=$(sed -n 's/^error: chain \([0-9]*\):.*/\1/p' "$out/$level/trace.log" | sort -n | uniq | xargs)
  simulated=$(sed -n 's/^chain \([0-9]*\): length.*/\1/p' "$out/$level/sim.log" 2>/dev/null | sort -n | uniq | xargs)
  echo "$level: trace reports chains [$traced], simulation reports chains [$simulated]"
  grep -E '^FAIL' "$out/$level.log" | sed 's/^/  /'
  if [ $status -eq 0 ]; then
    wrong+=("scan-shift $level passed a broken netlist")
  fi
  if [ "$traced" != "$(expected $level 6)" ]; then
    wrong+=("scan trace $level reported [$traced], expected [$(expected $level 6)]")
  fi
  if [ "$simulated" != "$(expected $level 7)" ]; then
    wrong+=("scan simulation $level reported [$simulated], expected [$(expected $level 7)]")
  fi
}

scan_bad slice "$out/dce_slice_bad.v"
scan_bad chip "$slice_netlist" "$out/dce_top_bad.v"

# resets that are never asserted
# Unknown clocks make these runs slow, so they stop after 20 checked cycles.
index=0
while read -r plusargs reason; do
  case $plusargs in
    ''|'#'*) continue ;;
  esac
  index=$((index + 1))
  bash "$root/scripts/reset_four_state.sh" "$root/build/simchecks/reset" bad_$index $plusargs +check_cycles=20 \
    > "$out/reset_$index.log" 2>&1
  status=$?
  echo "reset ($reason): $(grep -m 1 'is unknown' "$root/build/simchecks/reset/bad_$index.log" 2>/dev/null)"
  grep -E '^FAIL' "$out/reset_$index.log" | head -n 1 | sed 's/^/  /'
  if [ $status -eq 0 ] || ! grep -q 'is unknown' "$root/build/simchecks/reset/bad_$index.log"; then
    wrong+=("reset-four-state passed with $plusargs ($reason)")
  fi
done < "$reset_cases"

# routed chip with a core reset too short to flush, or with a slice reset tied inactive
index=0
while read -r edit slice plusargs state message; do
  case $edit in
    ''|'#'*) continue ;;
  esac
  index=$((index + 1))
  [ "$plusargs" = "-" ] && plusargs=""
  folder=$root/build/simchecks/reset_routed
  netlist=$top_netlist
  if [ "$edit" = "tie-reset" ]; then
    folder=$out/reset_routed_$index
    netlist=$out/dce_top_reset_$index.v
    python3 - "$top_netlist" "$netlist" "$slice" <<'EOF' || fail "netlist edit for case $index"
import sys

source, target, slice = sys.argv[1:]
text = open(source).read()
pin = f".rst_n(\\u_station_{slice}.slice_rst_n )"
if text.count(pin) != 1:
    sys.exit(f"{pin} found {text.count(pin)} times")
open(target, "w").write(text.replace(pin, ".rst_n(1'b1)"))
EOF
  fi
  bash "$root/scripts/reset_routed.sh" "$folder" bad_$index "$slice_netlist" "$netlist" $plusargs \
    > "$out/reset_routed_$index.log" 2>&1 < /dev/null
  status=$?
  seen=$(grep -m 1 -F "$message" "$folder/bad_$index/$state.log" 2>/dev/null)
  echo "reset-routed ($edit $slice $plusargs, $state): $seen"
  grep -E '^FAIL reset-routed' "$out/reset_routed_$index.log" | sed 's/^/  /'
  if [ $status -eq 0 ] || [ -z "$seen" ]; then
    wrong+=("reset-routed ($edit $slice $plusargs) passed or did not report '$message' in run $state")
  fi
done < "$reset_routed_cases"

if [ ${#wrong[@]} -gt 0 ]; then
  printf '%s\n' "${wrong[@]}"
  fail "${#wrong[@]} bad inputs were not caught as listed"
fi
echo "PASS sim-checks-bad: every bad input failed its check, on the listed chains"
