#!/usr/bin/env python3
"""Hold the clock trees to the listed ceilings: the deepest register of each named clock may sit at most this many
cells from its port, and the latest register may be clocked at most this many nanoseconds after the port's edge at
the slow corner with the derates off.

The figures come either from the clock tree stage's table (--levels: clock, level_min, level_max, registers,
insertion_max on placement estimates) or from the clock report's figures of the routed layout at the slow corner
(--figures: clock, figure, value on extracted parasitics)."""

import argparse
import sys
from pathlib import Path

LEVELS_HEADER = ["clock", "level_min", "level_max", "registers", "insertion_max"]
FIGURES_HEADER = ["clock", "figure", "value"]
# the clock report's figures that stand for the stage table's columns
FIGURE_NAMES = {
    "register_levels_min": "low",
    "register_levels_max": "high",
    "register_pins": "registers",
    "register_insertion_max": "insertion",
}


class InputError(Exception):
    pass


def read_lines(path, header):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path} does not start with the header {' '.join(header)}")
    return lines[1:]


def checked(path, clock, figures):
    low, high, registers, insertion = (figures[name] for name in ("low", "high", "registers", "insertion"))
    if not 0 < low <= high or registers <= 0 or not 0.0 < insertion < 100.0:
        raise InputError(f"{path}: figures of {clock} not understood: {figures}")
    return low, high, registers, insertion


def read_levels(path):
    trees = {}
    for number, line in enumerate(read_lines(path, LEVELS_HEADER), 2):
        fields = line.split("\t")
        try:
            clock, low, high, registers, insertion = fields
            figures = {"low": int(low), "high": int(high), "registers": int(registers), "insertion": float(insertion)}
        except ValueError:
            raise InputError(f"{path} line {number} not understood: {line!r}") from None
        if not clock or clock in trees:
            raise InputError(f"{path} line {number} not understood: {line!r}")
        trees[clock] = checked(path, clock, figures)
    return trees


def read_figures(path):
    found = {}
    for number, line in enumerate(read_lines(path, FIGURES_HEADER), 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0]:
            raise InputError(f"{path} line {number} not understood: {line!r}")
        clock, figure, value = fields
        name = FIGURE_NAMES.get(figure)
        if name is None:
            continue
        try:
            value = float(value) if name == "insertion" else int(value)
        except ValueError:
            raise InputError(f"{path} line {number} not understood: {line!r}") from None
        if name in found.setdefault(clock, {}):
            raise InputError(f"{path} line {number} repeats {figure} of {clock}")
        found[clock][name] = value
    trees = {}
    for clock, figures in found.items():
        missing = sorted(figure for figure, name in FIGURE_NAMES.items() if name not in figures)
        if missing:
            raise InputError(f"{path} gives {clock} no {', '.join(missing)}")
        trees[clock] = checked(path, clock, figures)
    return trees


def parse_ceiling(text, kind):
    clock, _, value = text.partition("=")
    try:
        ceiling = int(value) if kind == "levels" else float(value)
    except ValueError:
        raise InputError(f"ceiling {text!r} is not CLOCK={kind.upper()}") from None
    if not clock or ceiling <= 0:
        raise InputError(f"ceiling {text!r} is not CLOCK={kind.upper()}")
    return clock, ceiling


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--levels", help="the clock tree stage's table")
    source.add_argument("--figures", help="the clock report's figures at the slow corner")
    parser.add_argument("--ceiling", action="append", default=[], help="CLOCK=LEVELS, once for each held clock")
    parser.add_argument("--insertion", action="append", default=[], help="CLOCK=NS, once for each held clock")
    args = parser.parse_args()
    path = args.levels or args.figures
    try:
        trees = read_levels(path) if args.levels else read_figures(path)
        if not trees:
            raise InputError(f"{path} holds no clock")
        levels = dict(parse_ceiling(text, "levels") for text in args.ceiling)
        insertions = dict(parse_ceiling(text, "ns") for text in args.insertion)
        if not levels or not insertions:
            raise InputError("no ceiling given: both cell levels and insertion are held")
        missing = sorted((set(levels) | set(insertions)) - set(trees))
        if missing:
            raise InputError(f"{path} holds no figures for {', '.join(missing)}")
    except InputError as error:
        print(f"tree_check: {error}", file=sys.stderr)
        return 1
    failures = 0
    for clock, (low, high, registers, insertion) in trees.items():
        results = []
        level_ceiling = levels.get(clock)
        if level_ceiling is None:
            results.append("levels not held")
        elif high > level_ceiling:
            results.append(f"levels FAIL, above the listed {level_ceiling}")
            failures += 1
        else:
            results.append(f"levels within the listed {level_ceiling}")
        insertion_ceiling = insertions.get(clock)
        if insertion_ceiling is None:
            results.append("insertion not held")
        elif insertion > insertion_ceiling:
            results.append(f"insertion FAIL, above the listed {insertion_ceiling:.3f} ns")
            failures += 1
        else:
            results.append(f"insertion within the listed {insertion_ceiling:.3f} ns")
        print(f"{clock:10} {registers:6d} registers at {low} to {high} cell levels, latest {insertion:.4f} ns: "
              f"{', '.join(results)}")
    if failures:
        print(f"tree_check: FAIL, {failures} figures of the clock trees above their listed ceilings")
        return 1
    print("tree_check: PASS, every held clock tree within its listed ceilings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
