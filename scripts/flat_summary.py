#!/usr/bin/env python3
import argparse
import pathlib
import sys

SESSIONS = [("func", "SS"), ("shift", "SS"), ("func", "FF"), ("shift", "FF")]

parser = argparse.ArgumentParser()
parser.add_argument("build")
parser.add_argument("--insertion-limit", type=float, required=True)
parser.add_argument("--skew-limit", type=float, required=True)
args = parser.parse_args()
build = pathlib.Path(args.build)

rows = []
targets = []
notes = []
labels = set()


def target(passed, text):
    targets.append(f"{'PASS' if passed else 'FAIL'} {text}")


def number(text):
    return float("inf") if text == "inf" else float(text)


for mode, corner in SESSIONS:
    session = f"{mode} {corner}"
    folder = build / f"{mode}_{corner}"
    facts_file = folder / "facts.tsv"
    exit_file = folder / "exit"
    if not facts_file.exists():
        target(False, f"session {session}: no results ({facts_file} missing)")
        continue
    facts = [line.split("\t") for line in facts_file.read_text().splitlines() if line]
    status = exit_file.read_text().strip() if exit_file.exists() else "unknown"
    errors = [fact[1] for fact in facts if fact[0] == "error"]
    seconds = [fact[1] for fact in facts if fact[0] == "complete"]
    complete = bool(seconds)
    for fact in facts:
        if fact[0] == "session":
            labels.add(fact[3])
    if errors or not complete or status != "0":
        reason = errors[0] if errors else f"incomplete, exit status {status}"
        target(False, f"session {session}: {reason}")
    else:
        target(True, f"session {session}: complete in {seconds[0]} s")

    for fact in facts:
        kind = fact[0]
        if kind == "annotation":
            scope, count = fact[1], int(fact[2])
            target(count == 0, f"parasitics {session} {scope}: {count} pins unannotated")
        elif kind == "group":
            group = fact[1]
            setup_wns, setup_tns, setup_ends, setup_failing = fact[2:6]
            hold_wns, hold_tns, hold_ends, hold_failing = fact[6:10]
            rows.append([group, mode, corner, setup_wns, setup_tns, setup_ends, setup_failing,
                         hold_wns, hold_tns, hold_ends, hold_failing])
            for check, wns, ends in (("setup", setup_wns, setup_ends), ("hold", hold_wns, hold_ends)):
                if int(ends) == 0:
                    target(False, f"{check} {session} {group}: no endpoint timed")
                else:
                    target(number(wns) >= 0, f"{check} {session} {group}: worst slack {wns} ps")
        elif kind == "insertion":
            value = float(fact[1])
            target(value <= args.insertion_limit,
                   f"insertion delay {corner}: {value:.1f} ps (limit {args.insertion_limit:g}) at {fact[2]}")
        elif kind == "skew":
            value = float(fact[1])
            target(value <= args.skew_limit,
                   f"clock skew {corner}: {value:.1f} ps (limit {args.skew_limit:g}) between {fact[2]} and {fact[3]}")
        elif kind == "reference":
            notes.append(f"port budgets {session} on {fact[1]} count from {fact[2]}")
        elif kind == "span":
            notes.append(f"sinks on {fact[1]} {corner}: {fact[2]} pins, span {fact[3]} ps late, {fact[4]} ps early")
        elif kind == "generator":
            notes.append(f"clock generator {corner} {fact[1]}: arrival {fact[2]} ps late, {fact[3]} ps early; "
                         f"its own paths setup {fact[4]} ps, hold {fact[5]} ps")
        elif kind == "sink_delay":
            target(False, f"test input {session}: {fact[1]} made {fact[2]} ps later, never a pass")
        elif kind == "unclocked":
            count = int(fact[1])
            target(count == 0, f"clocks {session}: {count} register and SRAM clock pins without a clock"
                   + (f", first {fact[2]}" if count else ""))
        elif kind == "latency":
            scope, count = fact[1], int(fact[2])
            if count == 0:
                target(False, f"clock {session} {scope}: no register or SRAM clock pin on core_clk")
        elif kind == "slew_limit" and mode == "func":
            if fact[1] == "none":
                targets.append(f"N/A clock-pin slew {corner}: the SDC sets no max transition")
            else:
                target(False, f"clock-pin slew {corner}: the SDC sets a limit that this check does not compare")

for corner in ("SS", "FF"):
    for figure in ("insertion delay", "clock skew"):
        if not any(line.split(" ", 1)[1].startswith(f"{figure} {corner}:") for line in targets):
            target(False, f"{figure} {corner}: not measured")

header = ["group", "mode", "corner", "setup WNS", "setup TNS", "ends", "failing",
          "hold WNS", "hold TNS", "ends", "failing"]
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
lines = []
if labels & {"none", "estimate"}:
    kind = "no parasitics" if "none" in labels else "parasitics estimated from placement"
    lines.append(f"{kind}, development only: never a pass")
    lines.append("")
lines.append("slack in ps; a group named INSTANCE holds the paths that end in it, INSTANCE>top those that")
lines.append("start in it and end in the top, top those that start and end in the top")
lines.append("")
lines.append("  ".join(text.ljust(widths[i]) if i < 3 else text.rjust(widths[i]) for i, text in enumerate(header)))
for row in rows:
    lines.append("  ".join(str(text).ljust(widths[i]) if i < 3 else str(text).rjust(widths[i])
                           for i, text in enumerate(row)))
lines.append("")
lines.extend(notes)
if notes:
    lines.append("")
lines.extend(targets)
failed = sum(line.startswith("FAIL") for line in targets)
if labels & {"none", "estimate"}:
    failed += 1
    lines.append("FAIL development run: these figures never count as a pass")
lines.append("")
lines.append("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")

text = "\n".join(lines) + "\n"
(build / "summary.txt").write_text(text)
print(text, end="")
sys.exit(1 if failed else 0)
