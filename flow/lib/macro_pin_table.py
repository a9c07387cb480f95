#!/usr/bin/env python3
"""Print the worst slew of each macro address and mask bus at each corner, from the macro pin slew files."""

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

worst = {}
corners = []
for path in args.files:
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"macro pin table: no rows in {path}")
    for row in rows:
        corner = row["corner"]
        if corner not in corners:
            corners.append(corner)
        key = (row["bus"], corner)
        slew = float(row["slew_ns"])
        if key not in worst or slew > worst[key][0]:
            worst[key] = (slew, row["macro"], row["worst_pin"], row["limit_ns"])

print("bus     corner   worst slew  limit   pin")
for bus in ("addr0", "addr1", "wmask0"):
    for corner in corners:
        if (bus, corner) not in worst:
            sys.exit(f"macro pin table: no {bus} rows at the {corner} corner")
        slew, macro, pin, limit = worst[(bus, corner)]
        print(f"{bus:7} {corner:8} {slew:7.3f} ns  {limit:5} ns {macro}/{pin}")
