#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# physical cells that carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count_level(path, module):
    counts = Counter()
    others = Counter()
    physical = 0
    current = None
    found = False
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit(f"VT SHARE FAIL: cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = re.split(r"[\s(;]", line.strip()[7:].strip(), maxsplit=1)[0]
                found = found or current == module
                continue
            if words[0] == "endmodule":
                current = None
                continue
            if current != module or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(line)
            if not match:
                continue
            master = match.group("master")
            cell = CELL.match(master)
            if cell and PHYSICAL.match(cell.group("base")):
                physical += 1
            elif cell:
                counts[cell.group("flavour")] += 1
            else:
                others[master] += 1
    if not found:
        raise SystemExit(f"VT SHARE FAIL: no module {module} in {path}")
    return counts, others, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=NETLIST")
    parser.add_argument("--top", metavar="MODULE", help="level that places the others, for the share as placed")
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--label", default="final")
    args = parser.parse_args()

    levels = {}
    for entry in args.level:
        module, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"VT SHARE FAIL: level {entry} is not MODULE=NETLIST")
        levels[module] = count_level(path, module)

    rows = []
    problems = []
    for module, (counts, others, physical) in levels.items():
        left_out = [f"{physical} tap, fill or decap"] + [f"{count} {master}" for master, count in sorted(others.items())]
        rows.append((module, counts, ", ".join(left_out)))

    # as placed: the top's own cells and every placed instance of the other levels
    if args.top:
        if args.top not in levels:
            raise SystemExit(f"VT SHARE FAIL: --top {args.top} is not one of the levels")
        counts, others, _ = levels[args.top]
        placed = Counter(counts)
        parts = [args.top]
        for module, (level_counts, _, _) in levels.items():
            if module == args.top:
                continue
            copies = others[module]
            if copies == 0:
                problems.append(f"{args.top} places no {module}")
            for flavour, count in level_counts.items():
                placed[flavour] += copies * count
            parts.append(f"{copies} {module}")
        rows.append(("as placed", placed, " and ".join(parts)))

    failed = []
    print(f"netlists: {args.label}")
    print(f"{'level':<12}{'cells':>8}{'RVT':>8}{'LVT':>8}{'SLVT':>8}{'SLVT %':>9}  note")
    for name, counts, note in rows:
        cells = sum(counts.values())
        if cells == 0:
            problems.append(f"{name} has no standard cells")
            continue
        share = 100.0 * counts["SL"] / cells
        print(f"{name:<12}{cells:>8}{counts['R']:>8}{counts['L']:>8}{counts['SL']:>8}{share:>8.2f}%  {note}")
        if share > args.limit:
            failed.append(f"{name} {share:.2f}%")
    print("counted: standard-cell instances by the Vt suffix of the master (_R, _L, _SL); taps, fillers, "
          "decaps and SRAMs are not counted, and a hardened block counts as its own level's cells")
    scope = "on each level and as placed" if args.top else "on each level"
    if problems or failed:
        print(f"VT SHARE FAIL: {', '.join(problems + failed)} (SLVT limit {args.limit:g}% of cells {scope}, {args.label})")
        return 1
    print(f"VT SHARE PASS: SLVT limit {args.limit:g}% of cells {scope} ({args.label})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
