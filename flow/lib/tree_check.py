#!/usr/bin/env python3
"""Hold the clock trees' cell levels to the listed ceilings: the deepest register of each named clock may sit at
most this many cells from its port."""

import argparse
import sys
from pathlib import Path

HEADER = ["clock", "level_min", "level_max", "registers"]


class InputError(Exception):
    pass


def read_levels(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path} does not start with the header {' '.join(HEADER)}")
    levels = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            clock, low, high, registers = fields
            low, high, registers = int(low), int(high), int(registers)
        except ValueError:
            raise InputError(f"{path} line {number} not understood: {line!r}") from None
        if not clock or clock in levels or not 0 < low <= high or registers <= 0:
            raise InputError(f"{path} line {number} not understood: {line!r}")
        levels[clock] = (low, high, registers)
    return levels


def parse_ceiling(text):
    clock, _, value = text.partition("=")
    try:
        ceiling = int(value)
    except ValueError:
        raise InputError(f"ceiling {text!r} is not CLOCK=LEVELS") from None
    if not clock or ceiling <= 0:
        raise InputError(f"ceiling {text!r} is not CLOCK=LEVELS")
    return clock, ceiling


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", required=True, help="the clock stage's table of cell levels")
    parser.add_argument("--ceiling", action="append", default=[], help="CLOCK=LEVELS, once for each held clock")
    args = parser.parse_args()
    try:
        levels = read_levels(args.levels)
        ceilings = dict(parse_ceiling(text) for text in args.ceiling)
        if not ceilings:
            raise InputError("no ceiling given")
        missing = sorted(set(ceilings) - set(levels))
        if missing:
            raise InputError(f"{args.levels} holds no levels for {', '.join(missing)}")
    except InputError as error:
        print(f"tree_check: {error}", file=sys.stderr)
        return 1
    failures = 0
    for clock, (low, high, registers) in levels.items():
        ceiling = ceilings.get(clock)
        if ceiling is None:
            result = "not held"
        elif high > ceiling:
            result = f"FAIL, above the listed {ceiling}"
            failures += 1
        else:
            result = f"within the listed {ceiling}"
        print(f"{clock:10} {registers:6d} registers at {low} to {high} cell levels: {result}")
    if failures:
        print(f"tree_check: FAIL, {failures} clock trees deeper than their listed ceiling")
        return 1
    print("tree_check: PASS, every held clock tree within its listed ceiling")
    return 0


if __name__ == "__main__":
    sys.exit(main())
