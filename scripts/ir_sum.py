#!/usr/bin/env python3
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def rail_figure(name, rail):
    patterns = (f"ir_drop_{rail}_pct", f"ir_drop_pct_{rail}", f"ir_drop_pct/{rail}", f"{rail}_ir_drop_pct")
    return name in patterns


def read_level(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        return None, f"{path} has no ir check"
    if check.get("status") not in ("pass", "fail"):
        return None, f"the ir check in {path} has status {check.get('status')}"

    figures = {}
    for source in (check.get("figures") or {}, report.get("figures") or {}):
        for name, value in source.items():
            value = value.get("value") if isinstance(value, dict) else value
            for rail in RAILS:
                if rail_figure(name, rail) and isinstance(value, (int, float)) and rail not in figures:
                    figures[rail] = (float(value), f"figure {name}")

    # per-net items
    # An item named after the net (VDD, or a path ending in /VDD) gives the drop as the first
    # number of its text, in percent.
    for item in check.get("items") or []:
        name = str(item.get("name", ""))
        for rail in RAILS:
            if rail in figures or name.split("/")[-1] != rail:
                continue
            text = str(item.get("text", ""))
            match = NUMBER.search(text)
            if match and "%" in text[match.end():match.end() + 3]:
                figures[rail] = (float(match.group()), f"item {name}")

    # worst net
    # A level that reports only its worst net gets that drop on both rails, which can only raise
    # the sum.
    worst = (check.get("figures") or {}).get("ir_drop_pct", (report.get("figures") or {}).get("ir_drop_pct"))
    worst = worst.get("value") if isinstance(worst, dict) else worst
    for rail in RAILS:
        if rail not in figures and isinstance(worst, (int, float)):
            figures[rail] = (float(worst), "figure ir_drop_pct (worst net)")

    missing = [rail for rail in RAILS if rail not in figures]
    if missing:
        return None, f"{path} gives no drop for {', '.join(missing)}"
    return figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, dest="slice_report")
    parser.add_argument("--top", required=True, dest="top_report")
    parser.add_argument("--limit", type=float, default=2.5)
    parser.add_argument("--slice-share", type=float, default=1.0)
    parser.add_argument("--top-share", type=float, default=1.5)
    args = parser.parse_args()

    levels = {}
    for level, path in (("dce_slice", args.slice_report), ("dce_top", args.top_report)):
        figures, error = read_level(path)
        if error:
            print(f"IR SUM FAIL: {error}")
            return 1
        levels[level] = figures

    failed = False
    print(f"{'rail':<6}{'slice %':>9}{'top %':>9}{'sum %':>9}{'limit %':>9}  slice share {args.slice_share:g}%, top share {args.top_share:g}%")
    for rail in RAILS:
        slice_drop = levels["dce_slice"][rail][0]
        top_drop = levels["dce_top"][rail][0]
        total = slice_drop + top_drop
        shares = []
        if slice_drop > args.slice_share:
            shares.append("slice over its share")
        if top_drop > args.top_share:
            shares.append("top over its share")
        print(f"{rail:<6}{slice_drop:>9.3f}{top_drop:>9.3f}{total:>9.3f}{args.limit:>9g}  "
              f"{', '.join(shares) or 'both within their shares'}")
        if total > args.limit:
            failed = True
    for level, figures in levels.items():
        print(f"{level}: " + ", ".join(f"{rail} from {figures[rail][1]}" for rail in RAILS))
    print(f"IR SUM {'FAIL' if failed else 'PASS'}: slice and top drops added per rail against {args.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
