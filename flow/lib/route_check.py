#!/usr/bin/env python3
"""Judge the first global route of a layout: overflow per layer and the fullest gcells, from its log and report."""

import argparse
import re
import sys
from pathlib import Path


def first_table(log):
    match = re.search(r"Final congestion report:\n(.*?)\n-+\nTotal\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)",
                      log, re.S)
    if not match:
        return None
    layers = {}
    for line in match.group(1).splitlines():
        row = re.match(r"(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)", line)
        if row:
            layers[row.group(1)] = {"resource": int(row.group(2)), "demand": int(row.group(3)),
                                    "usage": float(row.group(4)), "overflow": int(row.group(7))}
    total = {"resource": int(match.group(2)), "demand": int(match.group(3)), "usage": float(match.group(4)),
             "overflow": int(match.group(7))}
    return layers, total


def crowded_gcells(report):
    gcells = []
    for block in report.split("violation type:")[1:]:
        load = re.search(r"capacity:(\d+) usage:(\d+)", block)
        where = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not load or not where:
            raise ValueError(f"unparsed congestion entry: {block.strip().splitlines()[0]}")
        capacity, usage = int(load.group(1)), int(load.group(2))
        gcells.append((usage / capacity if capacity else float("inf"), usage, capacity,
                       tuple(float(value) for value in where.groups())))
    return sorted(gcells, reverse=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the global route stage's log")
    parser.add_argument("--report", required=True, help="the first route's congestion report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ceiling", type=int, help="tracks over that a listed first route may reach at most; exit "
                        "status 2 where it ends over the tracks within this figure, 1 where it ends above it")
    args = parser.parse_args()

    lines = []
    failures = []
    above = None
    unread = False
    log_path = Path(args.log)
    table = first_table(log_path.read_text()) if log_path.is_file() else None
    if table is None:
        failures.append(f"no congestion table of the first route in {args.log}")
        unread = True
    else:
        layers, total = table
        lines.append(f"{'layer':8} {'resource':>10} {'demand':>10} {'usage':>8} {'overflow':>9}")
        for name, row in layers.items():
            if row["resource"] == 0:
                continue
            lines.append(f"{name:8} {row['resource']:>10} {row['demand']:>10} {row['usage']:>7.2f}% {row['overflow']:>9}")
        lines.append(f"{'total':8} {total['resource']:>10} {total['demand']:>10} {total['usage']:>7.2f}% {total['overflow']:>9}")
        if total["overflow"]:
            failures.append(f"the first route overflows by {total['overflow']} tracks")
        if args.ceiling is not None and total["overflow"] > args.ceiling:
            above = f"the first route ends {total['overflow']} tracks over, above the listed {args.ceiling}"

    report_path = Path(args.report)
    if not report_path.is_file():
        failures.append(f"no congestion report {args.report}")
        unread = True
    else:
        try:
            gcells = crowded_gcells(report_path.read_text())
        except ValueError as error:
            gcells = []
            failures.append(str(error))
            unread = True
        lines.append(f"gcell edges over their capacity: {len(gcells)}")
        for share, usage, capacity, box in gcells[:5]:
            lines.append(f"  {100 * share:.0f} % ({usage} of {capacity} tracks) at ({box[0]:.1f}, {box[1]:.1f}) "
                         f"({box[2]:.1f}, {box[3]:.1f}) um")
        if gcells:
            failures.append(f"{len(gcells)} gcell edges are above 100 % of their tracks, the fullest at "
                            f"{100 * gcells[0][0]:.0f} %")

    lines.extend(f"FAIL {failure}" for failure in failures)
    if args.ceiling is not None:
        if above or unread:
            lines.append(f"ABOVE CEILING {above or 'the first route could not be read'}")
        else:
            lines.append(f"within the listed ceiling of {args.ceiling} tracks")
    lines.append(f"first global route: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if not failures:
        return 0
    if args.ceiling is not None and not any(line.startswith("ABOVE CEILING") for line in lines):
        return 2
    return 1


if __name__ == "__main__":
    sys.exit(main())
