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
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--label", default="final")
    args = parser.parse_args()

    failed = False
    print(f"netlists: {args.label}")
    print(f"{'level':<12}{'cells':>8}{'RVT':>8}{'LVT':>8}{'SLVT':>8}{'SLVT %':>9}  not counted")
    for entry in args.level:
        module, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"VT SHARE FAIL: level {entry} is not MODULE=NETLIST")
        counts, others, physical = count_level(path, module)
        cells = sum(counts.values())
        if cells == 0:
            print(f"VT SHARE FAIL: {module} has no standard cells in {path}")
            failed = True
            continue
        share = 100.0 * counts["SL"] / cells
        left_out = [f"{physical} tap, fill or decap"] + [f"{count} {master}" for master, count in sorted(others.items())]
        print(f"{module:<12}{cells:>8}{counts['R']:>8}{counts['L']:>8}{counts['SL']:>8}{share:>8.2f}%  {', '.join(left_out)}")
        if share > args.limit:
            failed = True
    print("counted: standard-cell instances of each level's own netlist, by the Vt suffix of the master "
          "(_R, _L, _SL); taps, fillers, decaps, SRAMs and hardened blocks are not counted")
    print(f"VT SHARE {'FAIL' if failed else 'PASS'}: SLVT limit {args.limit:g}% of cells on each level ({args.label})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
