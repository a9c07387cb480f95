#!/usr/bin/env python3
"""Hold the floorplan's outline and starting utilization to the specification."""

import argparse
import re
import sys
from pathlib import Path

ASPECT = 1.6
UTILIZATION = 0.46
RELATIVE_TOLERANCE = 0.01
# the outline is sized at RTL freeze from that netlist's cell area (commit 526eee3), and later netlists fill it to
# their own utilization, which is printed beside it
FREEZE_CELL_AREA_UM2 = 544770.0

LINE = {
    "die": re.compile(r"die (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)"),
    "core": re.compile(r"core (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)"),
    "macros": re.compile(r"macros (\d+) ([\d.]+)"),
    "taps": re.compile(r"taps (\d+) ([\d.]+)"),
    "cells": re.compile(r"cells (\d+) ([\d.]+)"),
}


def read_report(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        for name, pattern in LINE.items():
            match = pattern.fullmatch(line.strip())
            if match:
                values[name] = [float(value) for value in match.groups()]
                break
        else:
            raise ValueError(f"{path} line {number} not understood: {line!r}")
    missing = sorted(set(LINE) - set(values))
    if missing:
        raise ValueError(f"{path} gives no {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="outline and areas written from the floorplan database")
    args = parser.parse_args()

    try:
        values = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"check_outline: {error}", file=sys.stderr)
        return 1

    die = values["die"]
    core = values["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    if width <= 0 or height <= 0:
        print(f"check_outline: empty core {core}", file=sys.stderr)
        return 1
    aspect = width / height
    fixed = values["macros"][1] + values["taps"][1]
    utilization = (fixed + FREEZE_CELL_AREA_UM2) / (width * height)
    current = (fixed + values["cells"][1]) / (width * height)

    rows = [
        ("die", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", "", ""),
        ("core", f"{width:.2f} x {height:.2f} um", "", ""),
        ("macros", f"{values['macros'][0]:.0f}, {values['macros'][1]:.0f} um2", "", ""),
        ("taps", f"{values['taps'][0]:.0f}, {values['taps'][1]:.0f} um2", "", ""),
        ("cells", f"{values['cells'][0]:.0f}, {values['cells'][1]:.0f} um2", "", ""),
        ("aspect ratio", f"{aspect:.4f}", f"{ASPECT} within 1 %", abs(aspect / ASPECT - 1) <= RELATIVE_TOLERANCE),
        ("starting utilization", f"{100 * utilization:.2f} % at RTL freeze", f"{100 * UTILIZATION:.0f} % within 1 %",
         abs(utilization / UTILIZATION - 1) <= RELATIVE_TOLERANCE),
        ("this netlist", f"{100 * current:.2f} %", "", ""),
    ]
    failed = 0
    for name, measured, target, passed in rows:
        verdict = "" if target == "" else ("pass" if passed else "FAIL")
        failed += verdict == "FAIL"
        print(f"{name:22} {measured:28} {target:22} {verdict}".rstrip())
    print(f"check_outline: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
