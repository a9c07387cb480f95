#!/usr/bin/env python3
"""Compare estimated net delays with extracted ones, on the routed database, for the nets over 100 um."""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

LEAST_LENGTH_UM = 100.0
SHARE = 0.95
BOUNDS = {"global_route": 0.10, "placement": 0.15}
HEADER = ["net", "length_um", "loads", "delay_ns", "load"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
LENGTH_BANDS = [(100, 200), (200, 400), (400, 800), (800, 1600), (1600, float("inf"))]
VIA_BANDS = [(0, 4), (4, 8), (8, 16), (16, float("inf"))]
WORST_SHOWN = 10


class CheckError(Exception):
    pass


def read_delays(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path} does not start with the header {' '.join(HEADER)}")
    delays = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER) or fields[0] in delays:
                raise ValueError
            net, length, loads, delay = fields[0], float(fields[1]), int(fields[2]), float(fields[3])
        except ValueError:
            raise CheckError(f"{path} line {number} not understood: {line!r}") from None
        # six decimals of a nanosecond resolve a femtosecond, far below the 2 ps of the shortest judged delay
        if not re.fullmatch(r"-?\d+\.\d{6}", fields[3]):
            raise CheckError(f"{path} line {number}: delay {fields[3]} not given to six decimals")
        if length >= LEAST_LENGTH_UM:
            delays[net] = (length, loads, delay, fields[4])
    if not delays:
        raise CheckError(f"{path} holds no net over {LEAST_LENGTH_UM:.0f} um")
    return delays


def read_def_nets(path, with_routes):
    """Pins of every net, and with_routes also its routed length per layer and its via count."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"{path} has no units or no NETS section")
    dbu = int(units.group(1))
    pins, routes = {}, {}
    for statement in section.group(1).split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        name = head.group(1)
        connections = statement.split("+", 1)[0]
        pins[name] = sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", connections))
        if not with_routes:
            continue
        lengths, vias = defaultdict(float), 0
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            fields = segment.split()
            if not fields:
                continue
            layer = fields[0]
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                previous = point
            rest = re.sub(r"\([^)]*\)", " ", segment).split()[1:]
            vias += sum(1 for word in rest if re.search(r"M\dM\d|L1M1|via", word))
        routes[name] = (dict(lengths), vias)
    if not pins:
        raise CheckError(f"{path} holds no nets")
    return pins, routes


def error(estimate, reference):
    if reference > 0:
        return abs(estimate - reference) / reference
    return 0.0 if estimate == reference else float("inf")


def summary(name, nets, estimate, extracted, bound):
    """Share within the bound, median and 95th percentile of the error, and the median signed error."""
    errors = sorted(error(estimate[net][2], extracted[net][2]) for net in nets)
    signed = [(estimate[net][2] - extracted[net][2]) / extracted[net][2] for net in nets if extracted[net][2] > 0]
    within = sum(value <= bound for value in errors) / len(errors)
    print(f"  {name:34} {len(errors):6d} {100 * within:7.1f} {100 * errors[len(errors) // 2]:7.1f}"
          f" {100 * errors[min(len(errors) - 1, int(SHARE * len(errors)))]:7.1f}"
          f" {100 * statistics.median(signed) if signed else 0.0:+7.1f}")
    return within


def dominant_layer(route):
    lengths = route[0] if route else {}
    judged = {layer: lengths.get(layer, 0.0) for layer in SIGNAL_LAYERS}
    return max(judged, key=judged.get) if any(judged.values()) else "none"


def routed_length(route):
    return sum(route[0].values()) if route else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placement", required=True, help="net delays with parasitics estimated from placement")
    parser.add_argument("--global-route", required=True, help="net delays with parasitics estimated from global routes")
    parser.add_argument("--extracted", required=True, help="net delays with extracted parasitics")
    parser.add_argument("--before", required=True, help="DEF of the global-route stage, for nets changed later")
    parser.add_argument("--after", required=True, help="DEF of the routed database that all delays were taken on")
    args = parser.parse_args()

    try:
        stages = {"placement": read_delays(args.placement), "global_route": read_delays(args.global_route)}
        extracted = read_delays(args.extracted)
        before, _ = read_def_nets(args.before, with_routes=False)
        after, routes = read_def_nets(args.after, with_routes=True)
    except (OSError, CheckError) as problem:
        print(f"check_correlation: FAIL, {problem}", file=sys.stderr)
        return 1

    # nets whose driver or loads changed after global routing belong to the stage margins, not to the estimates
    common = sorted(set(extracted) & set(stages["placement"]) & set(stages["global_route"]))
    missing = len(set(extracted) ^ set(stages["placement"])) + len(set(extracted) ^ set(stages["global_route"]))
    changed = [net for net in common if before.get(net) != after.get(net)]
    judged = [net for net in common if before.get(net) == after.get(net)]
    if not judged:
        print("check_correlation: FAIL, no net to judge", file=sys.stderr)
        return 1

    print(f"nets over {LEAST_LENGTH_UM:.0f} um timed at every stage: {len(common)}; judged: {len(judged)}; "
          f"driver or loads changed after global routing, shown apart: {len(changed)}; "
          f"timed at one stage only, left out: {missing}")
    columns = f"  {'':34} {'nets':>6} {'within':>7} {'median':>7} {'95th':>7} {'signed':>7}"
    print(columns + "\n" + f"  {'':34} {'':>6} {'% nets':>7} {'% err':>7} {'% err':>7} {'% med':>7}")

    passed = True
    for stage, bound in BOUNDS.items():
        print(f"{stage} against extracted, bound {100 * bound:.0f} % for {100 * SHARE:.0f} % of nets")
        within = summary("judged nets", judged, stages[stage], extracted, bound)
        passed &= within >= SHARE
        if changed:
            summary("changed nets (not judged)", changed, stages[stage], extracted, bound)
        for low, high in LENGTH_BANDS:
            nets = [net for net in judged if low <= routed_length(routes.get(net)) < high]
            if nets:
                summary(f"routed {low}-{high} um", nets, stages[stage], extracted, bound)
        for layer in SIGNAL_LAYERS:
            nets = [net for net in judged if dominant_layer(routes.get(net)) == layer]
            if nets:
                summary(f"mostly on {layer}", nets, stages[stage], extracted, bound)
        for low, high in VIA_BANDS:
            nets = [net for net in judged if low <= (routes[net][1] if net in routes else 0) < high]
            if nets:
                summary(f"{low}-{high} vias", nets, stages[stage], extracted, bound)
        print(f"  worst nets: estimate, extracted (ps), routed length (um) and layers")
        for net in sorted(judged, key=lambda n: -error(stages[stage][n][2], extracted[n][2]))[:WORST_SHOWN]:
            lengths = routes.get(net, ({}, 0))[0]
            layers = " ".join(f"{layer} {lengths[layer]:.0f}" for layer in SIGNAL_LAYERS if lengths.get(layer))
            print(f"    {net:40} {1000 * stages[stage][net][2]:9.3f} {1000 * extracted[net][2]:9.3f}"
                  f" {routed_length(routes.get(net)):8.1f}  {layers}")

    print(f"check_correlation: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
