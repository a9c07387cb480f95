#!/usr/bin/env python3
"""Hold every peer view's fall ahead of the toggles that the same reset clears, at every corner."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["corner", "parasitics", "port", "clock", "view", "first_stage", "source", "view_arrival", "view_clock",
          "view_setup", "toggle_arrival", "first_stage_clock", "first_stage_hold", "lead"]
VIEW_FIELDS = ["view_arrival", "view_clock", "view_setup"]
TOGGLE_FIELDS = ["toggle_arrival", "first_stage_clock", "first_stage_hold", "lead"]
NO_PATH = "no path"
# the rows carry four decimals, and the rounding of the five terms adds up to 0.25 ps
LEAD_TOLERANCE_NS = 0.0005


class InputError(Exception):
    pass


def read_rows(path, corner):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the {corner} corner's rows {path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path} does not start with the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise InputError(f"{path} line {number} not understood: {line!r}")
        row = dict(zip(HEADER, fields))
        if row["corner"] != corner or not all(row[name] for name in HEADER[:7]):
            raise InputError(f"{path} line {number} not understood: {line!r}")
        try:
            for name in VIEW_FIELDS:
                row[name] = number_of(row[name])
            if all(row[name] == NO_PATH for name in TOGGLE_FIELDS):
                row["lead"] = None
            else:
                for name in TOGGLE_FIELDS:
                    row[name] = number_of(row[name])
        except ValueError:
            raise InputError(f"{path} line {number} not understood: {line!r}") from None
        if row["lead"] is not None and abs(row["lead"] - lead_of(row)) > LEAD_TOLERANCE_NS:
            raise InputError(f"{path} line {number} gives a lead of {row['lead']} ns, and its arrivals give "
                             f"{lead_of(row):.4f} ns")
        row["line"] = number
        rows.append(row)
    return rows


def lead_of(row):
    return ((row["toggle_arrival"] - row["first_stage_clock"]) - (row["view_arrival"] - row["view_clock"])
            - row["view_setup"] - row["first_stage_hold"])


def number_of(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_crossings(path):
    """Reset ports and the source registers of the synchronized crossings, as sign-off lists them."""
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read the crossings of {path}: {error}") from None
    ports = []
    sources = []
    for crossing in config.get("crossing", []):
        if crossing.get("scheme") == "reset" and "func" in crossing.get("modes", ["func"]):
            ports += crossing["from"]
        elif crossing.get("scheme") == "synchroniser":
            sources += crossing["from"]
    if not ports or not sources:
        raise InputError(f"{path} lists no reset ports or no synchronized crossings")
    return ports, sources


def source_pattern(name):
    """A listed register name as a pattern that takes any index in place of [*] and any bit of a vector."""
    return re.compile(re.escape(name).replace(r"\*", ".*") + r"(\[\d+\])*")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", nargs="+", required=True, metavar="CORNER:FILE",
                        help="each corner's rows from reset_order.tcl")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--crossings", required=True, help="sign-off configuration with the crossings")
    parser.add_argument("--parasitics", help="the parasitics that every row must be timed on")
    arguments = parser.parse_args()

    try:
        ports, listed = read_crossings(arguments.crossings)
        files = {}
        for item in arguments.rows:
            corner, separator, path = item.partition(":")
            if not separator or not path:
                raise InputError(f"--rows takes CORNER:FILE, not {item}")
            files[corner] = path
        results = {}
        for corner in arguments.corners:
            if corner not in files:
                raise InputError(f"no rows given for the {corner} corner")
            results[corner] = read_rows(files[corner], corner)
    except InputError as error:
        print(f"reset order: FAIL, {error}", file=sys.stderr)
        return 1

    failures = []
    patterns = [(name, source_pattern(name)) for name in listed]
    table = []
    for corner in arguments.corners:
        rows = results[corner]
        kinds = sorted({row["parasitics"] for row in rows})
        if arguments.parasitics and kinds and kinds != [arguments.parasitics]:
            failures.append(f"{corner}: timed on {', '.join(kinds)} parasitics, not {arguments.parasitics}")

        # views of each port
        groups = {}
        for row in rows:
            groups.setdefault((row["port"], row["view"]), []).append(row)
        for port in ports:
            views = sorted(view for (name, view) in groups if name == port)
            if len(views) != len(ports) - 1:
                failures.append(f"{corner}: {port} has rows for {len(views)} views, not {len(ports) - 1}")
        for port, view in groups:
            if port not in ports:
                failures.append(f"{corner}: {port} of {view} is not a reset port")

        # coverage of the listed crossings
        for name, pattern in patterns:
            if not any(pattern.fullmatch(row["source"]) for row in rows):
                failures.append(f"{corner}: no first stage of the listed crossing {name}")
        for row in rows:
            if not any(pattern.fullmatch(row["source"]) for _, pattern in patterns):
                failures.append(f"{corner}: {row['first_stage']} takes {row['source']}, which is not a listed "
                                f"synchronized crossing")

        for (port, view), members in sorted(groups.items()):
            timed = [row for row in members if row["lead"] is not None]
            for row in members:
                if row["lead"] is None:
                    failures.append(f"{corner}: no path from {port} to {row['first_stage']}")
                elif row["lead"] < 0:
                    failures.append(f"{corner}: {row['first_stage']} can take {row['source']} "
                                    f"{-row['lead']:.3f} ns before {view} falls")
            worst = min(timed, key=lambda row: row["lead"]) if timed else None
            table.append([port, view, corner, str(len(members)),
                          f"{worst['lead']:.3f}" if worst else NO_PATH, worst["first_stage"] if worst else ""])

    heading = ["port", "view", "corner", "stages", "lead_ns", "worst first stage"]
    widths = [max(len(line[column]) for line in table + [heading]) for column in range(len(heading))]
    for line in [heading] + table:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())

    if failures:
        for failure in failures:
            print(f"reset order: FAIL, {failure}")
        return 1
    leads = [(row["lead"], corner, row) for corner in arguments.corners for row in results[corner]]
    lead, corner, row = min(leads, key=lambda item: item[0])
    print(f"reset order: PASS, {len(leads)} rows at {len(arguments.corners)} corners, worst lead {lead:.3f} ns "
          f"at the {corner} corner ({row['port']}, {row['first_stage']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
