#!/usr/bin/env python3
import argparse
import json
import sys


def fail(message):
    print(f"IDLE POWER FAIL: {message}")
    sys.exit(1)


def read_window(path):
    try:
        with open(path + ".json") as handle:
            groups = json.load(handle)
        with open(path + ".annotation") as handle:
            annotation = handle.read().split("\n")
        with open(path) as handle:
            summary = dict(line.split(" ", 1) for line in handle.read().splitlines() if " " in line)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    # standard cells only
    # The SRAMs are the Macro group and the Pad group is empty, so both are taken off the total.
    try:
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
    except KeyError as error:
        fail(f"{path}.json has no group {error}")
    cells = total - macro - pad

    counts = {}
    for line in annotation:
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if not counts:
        fail(f"{path}.annotation holds no pin counts")
    pins = sum(counts.values())
    annotated = pins - counts.get("unannotated", 0)
    return {
        "cells": cells,
        "macro": macro,
        "groups": groups,
        "annotated_pct": 100.0 * annotated / pins if pins else 0.0,
        "pins": pins,
        "counts": counts,
        "parasitics": summary.get("parasitics", "unknown"),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--label", default="final")
    parser.add_argument("--annotated", type=float, default=95.0)
    args = parser.parse_args()

    full = read_window(args.full)
    idle = read_window(args.idle)
    if full["cells"] <= 0.0:
        fail("full-load standard-cell power is not positive")
    ratio = 100.0 * idle["cells"] / full["cells"]

    print(f"netlists: {args.label}, parasitics: {full['parasitics']}")
    print(f"{'window':<8}{'cells mW':>12}{'seq mW':>10}{'comb mW':>10}{'clock mW':>10}{'SRAM mW':>10}{'annotated':>11}")
    for name, window in (("full", full), ("idle", idle)):
        groups = window["groups"]
        print(f"{name:<8}{1e3 * window['cells']:>12.3f}{1e3 * groups['Sequential']['total']:>10.3f}"
              f"{1e3 * groups['Combinational']['total']:>10.3f}{1e3 * groups['Clock']['total']:>10.3f}"
              f"{1e3 * window['macro']:>10.3f}{window['annotated_pct']:>10.1f}%")
        print(f"  pins {window['pins']}: " + ", ".join(f"{key} {value}" for key, value in sorted(window["counts"].items())))
    print("SRAM power (Macro group) is left out of the standard-cell power")
    for name, window in (("full", full), ("idle", idle)):
        if window["annotated_pct"] < args.annotated:
            fail(f"{name} window annotates {window['annotated_pct']:.1f}% of the pins, under {args.annotated:g}%")
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"IDLE POWER {verdict}: idle {1e3 * idle['cells']:.3f} mW is {ratio:.2f}% of full load "
          f"{1e3 * full['cells']:.3f} mW (limit {args.limit:g}%, {args.label})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
