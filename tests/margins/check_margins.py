#!/usr/bin/env python3
"""Compare each endpoint's slack at synthesis, placement and clock tree with its sign-off slack."""

import argparse
import math
import re
import sys
from pathlib import Path

STAGES = ["synthesis", "placement", "clock_tree"]
CLASSES = ["data", "crossing", "view", "port", "sram_read", "sram_write", "sram_input", "clock_gate", "reset"]
# classes that the flow gives from the sides of an endpoint and its startpoints
PLACED_CLASSES = ("data", "crossing", "view", "port")
CHECKS = {("slow", "max"): "setup", ("slow", "min"): "hold_slow", ("fast", "min"): "hold_fast"}
STAGE_HEADER = ["corner", "side", "class", "endpoint", "slack_ns"]
MARGIN_HEADER = ["stage", "class", "check", "margin_ns"]
SIDES_HEADER = ["unit", "side", "role"]
# the median change of a row's worst loss between two layouts of the same RTL, rounded up
HEADROOM_NS = 0.4


class InputError(Exception):
    pass


def read_stage(path):
    """Slacks of one stage, keyed by check and endpoint, with the endpoint's class."""
    lines = read_lines(path)
    if lines[0].split("\t") != STAGE_HEADER:
        raise InputError(f"{path} does not start with the header {' '.join(STAGE_HEADER)}")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            corner, side, kind, endpoint, slack = fields
            check = CHECKS[(corner, side)]
            slack = float(slack)
        except (KeyError, ValueError):
            raise InputError(f"{path} line {number} not understood: {line!r}") from None
        if kind not in CLASSES or not endpoint or not math.isfinite(slack):
            raise InputError(f"{path} line {number} not understood: {line!r}")
        if endpoint in slacks.setdefault(check, {}):
            raise InputError(f"{path} line {number} repeats {endpoint} for {check}")
        slacks[check][endpoint] = (kind, slack)
    if "setup" not in slacks:
        raise InputError(f"{path} holds no setup slack")
    return slacks


def read_signoff(path, corner):
    """Worst slack of each endpoint from the sign-off timing facts, over its path groups, with that path's
    startpoint."""
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        try:
            _, side, _, _, slack, endpoint, startpoint = fields
            slack = float(slack)
        except ValueError:
            raise InputError(f"{path} line {number} not understood: {line!r}") from None
        if side not in ("max", "min") or not endpoint or not math.isfinite(slack):
            raise InputError(f"{path} line {number} not understood: {line!r}")
        # setup at the fast corner is not compared
        if (corner, side) not in CHECKS:
            continue
        check = CHECKS[(corner, side)]
        worst = slacks.setdefault(check, {})
        if endpoint not in worst or slack < worst[endpoint][0]:
            worst[endpoint] = (slack, startpoint)
    if not slacks:
        raise InputError(f"{path} holds no endpoint slack")
    return slacks


def read_sides(path):
    lines = read_lines(path)
    if lines[0].split("\t") != SIDES_HEADER:
        raise InputError(f"{path} does not start with the header {' '.join(SIDES_HEADER)}")
    places = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("west", "east", "any") \
                or fields[2] not in ("logic", "view", "port", "clock") or fields[0] in places:
            raise InputError(f"{path} line {number} not understood: {line!r}")
        places[fields[0]] = (fields[1], fields[2])
    return places


def unit_place(places, name):
    """Side and role of a pin or port, from the longest unit that holds it, indices dropped. Cells outside every
    unit are on neither side."""
    parts = re.sub(r"\[[0-9]+\]", "", name.split("/")[0]).split(".")
    if "/" in name and len(parts) == 1:
        return "any", "logic"
    for last in range(len(parts), 0, -1):
        unit = ".".join(parts[:last])
        if unit in places:
            return places[unit]
    raise InputError(f"{name} is in no unit of the sides table")


def least_class(places, startpoint, endpoint):
    """The class that one path from startpoint to endpoint already demands of a data endpoint."""
    start_side, start_role = unit_place(places, startpoint)
    end_side, end_role = unit_place(places, endpoint)
    if "port" in (start_role, end_role):
        return "port"
    if start_role != "clock" and "any" not in (start_side, end_side) and start_side != end_side:
        return "crossing"
    return None


def read_margins(path):
    lines = read_lines(path)
    if lines[0].split("\t") != MARGIN_HEADER:
        raise InputError(f"{path} does not start with the header {' '.join(MARGIN_HEADER)}")
    margins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            stage, kind, check, margin = fields
            margin = float(margin)
        except ValueError:
            raise InputError(f"{path} line {number} not understood: {line!r}") from None
        if stage not in STAGES + ["signoff"] or kind not in CLASSES or check not in CHECKS.values() \
                or (stage, kind, check) in margins or not margin >= 0:
            raise InputError(f"{path} line {number} not understood: {line!r}")
        margins[(stage, kind, check)] = margin
    return margins


def read_lines(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    if not lines:
        raise InputError(f"{path} is empty")
    return lines


def inserted_after_synthesis(endpoint):
    """Scan data pins and scan outputs, which the layout adds after the floorplan."""
    return endpoint.endswith("/SCD") or endpoint.startswith("scan_out[")


def inserted_after_clock_tree(endpoint):
    """Antenna diode pins, which global routing adds. A path bound ends at one that sits on a reset port's net."""
    return endpoint.endswith("/DIODE")


def match(stage, check, stage_slacks, signoff_slacks):
    """Endpoints of both sets. Every sign-off endpoint must be timed at the stage, but for scan at synthesis and
    for antenna diodes at every stage."""
    missing = sorted(set(stage_slacks) - set(signoff_slacks))
    left_out = sorted(set(signoff_slacks) - set(stage_slacks))
    unexpected = [endpoint for endpoint in left_out if not inserted_after_clock_tree(endpoint)]
    if stage == "synthesis":
        unexpected = [endpoint for endpoint in unexpected if not inserted_after_synthesis(endpoint)]
    if missing or unexpected:
        examples = ", ".join((missing + unexpected)[:4])
        raise InputError(f"{stage} {check}: {len(missing)} endpoints not at sign-off and {len(unexpected)} sign-off "
                         f"endpoints not at the stage, such as {examples}")
    return sorted(set(stage_slacks) & set(signoff_slacks)), len(left_out)


def classes_disagree(stages, places, signoff):
    """Endpoints classed differently at two stages or checks, and data endpoints whose worst sign-off path alone
    demands a larger class than the stage gave them."""
    found = []
    classes = {}
    for stage in STAGES:
        for check, slacks in stages[stage].items():
            for endpoint, (kind, _) in slacks.items():
                first = classes.setdefault(endpoint, (kind, stage, check))
                if first[0] != kind:
                    found.append(f"{endpoint} is {first[0]} at {first[1]} {first[2]} but {kind} at {stage} {check}")
                    continue
                if kind not in PLACED_CLASSES or endpoint not in signoff.get(check, {}):
                    continue
                startpoint = signoff[check][endpoint][1]
                least = least_class(places, startpoint, endpoint)
                if least == "port" and kind != "port" or least == "crossing" and kind in ("data", "view"):
                    found.append(f"{endpoint} is {kind} at {stage} {check} but its sign-off path from {startpoint} "
                                 f"makes it {least}")
    return found


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margins", required=True, help="stage margins, as the flow reads them")
    parser.add_argument("--sides", required=True, help="side of the macro field and role of each unit, as the flow "
                        "reads them")
    parser.add_argument("--stage-dir", required=True, help="folder of synthesis.tsv, placement.tsv, clock_tree.tsv")
    parser.add_argument("--signoff-slow", required=True, help="sign-off timing facts at the slow corner")
    parser.add_argument("--signoff-fast", required=True, help="sign-off timing facts at the fast corner")
    parser.add_argument("--propose", help="write the margins raised to cover these losses into this file")
    args = parser.parse_args()

    try:
        margins = read_margins(args.margins)
        places = read_sides(args.sides)
        signoff = read_signoff(args.signoff_slow, "slow")
        fast = read_signoff(args.signoff_fast, "fast")
        signoff["hold_fast"] = fast.get("hold_fast", {})
        stages = {stage: read_stage(Path(args.stage_dir) / f"{stage}.tsv") for stage in STAGES}
        if set(stages["clock_tree"]) != set(CHECKS.values()):
            raise InputError("the clock tree stage must give setup and hold at both corners")

        print(f"{'stage':11} {'check':10} {'class':11} {'endpoints':>9} {'median':>7} {'90 %':>7} {'99 %':>7} "
              f"{'worst':>7} {'margin':>7}  result")
        failures = 0
        proposed = []
        misclassed = classes_disagree(stages, places, signoff)
        failures += len(misclassed)
        for line in misclassed[:10]:
            print(f"class FAIL, {line}")
        for stage in STAGES:
            for check in CHECKS.values():
                if check not in stages[stage]:
                    continue
                stage_slacks = stages[stage][check]
                endpoints, left_out = match(stage, check, stage_slacks, signoff[check])
                losses = {}
                for endpoint in endpoints:
                    kind, slack = stage_slacks[endpoint]
                    losses.setdefault(kind, []).append((slack - signoff[check][endpoint][0], endpoint))
                for kind in CLASSES:
                    if kind not in losses:
                        continue
                    key = (stage, kind, check)
                    if key not in margins:
                        raise InputError(f"{args.margins} gives no {check} margin for {kind} at {stage}")
                    reserve = margins.get(("signoff", kind, check), 0.0)
                    allowed = margins[key] - reserve
                    values = sorted(losses[kind])
                    worst_loss, worst_endpoint = values[-1]
                    over = [endpoint for loss, endpoint in values if loss > allowed + 1e-6]
                    failures += len(over)
                    result = "pass" if not over else f"FAIL, {len(over)} endpoints lose more, worst {worst_endpoint}"
                    figures = [loss for loss, _ in values]
                    print(f"{stage:11} {check:10} {kind:11} {len(values):9d} {percentile(figures, 0.5):7.3f} "
                          f"{percentile(figures, 0.9):7.3f} {percentile(figures, 0.99):7.3f} {worst_loss:7.3f} "
                          f"{margins[key]:7.2f}  {result}")
                    measured = max(0.0, math.ceil(round(worst_loss * 10, 6)) / 10) + HEADROOM_NS + reserve
                    proposed.append((stage, kind, check, max(margins[key], measured)))
                if left_out:
                    print(f"  {left_out} sign-off endpoints are added by scan after synthesis and are left out")
    except InputError as error:
        print(f"check_margins: {error}", file=sys.stderr)
        return 1

    if args.propose:
        reserves = [(*key, margin) for key, margin in margins.items() if key[0] == "signoff"]
        rows = ["\t".join(MARGIN_HEADER)] + [f"{stage}\t{kind}\t{check}\t{margin:.1f}"
                                             for stage, kind, check, margin in proposed + reserves]
        Path(args.propose).write_text("\n".join(rows) + "\n")
    if failures:
        print(f"check_margins: FAIL, {failures} endpoints lose more than their stage margin or are classed apart "
              f"from the rule")
        return 1
    print("check_margins: PASS, no endpoint loses more than its stage margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
