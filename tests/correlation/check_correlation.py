#!/usr/bin/env python3
"""Compare estimated net delays with extracted ones for the nets over 100 um."""

import argparse
import sys
from pathlib import Path

LEAST_LENGTH_UM = 100.0
SHARE = 0.95
BOUNDS = {"global_route": 0.10, "placement": 0.15}
HEADER = ["net", "length_um", "loads", "delay_ns"]


def read_delays(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise ValueError(f"{path} does not start with the header {' '.join(HEADER)}")
    delays = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            net, length, loads, delay = fields[0], float(fields[1]), int(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            raise ValueError(f"{path} line {number} not understood: {line!r}") from None
        if len(fields) != 4 or net in delays:
            raise ValueError(f"{path} line {number} not understood: {line!r}")
        if length >= LEAST_LENGTH_UM:
            delays[net] = delay
    if not delays:
        raise ValueError(f"{path} holds no net over {LEAST_LENGTH_UM:.0f} um")
    return delays


def compare(name, estimate, reference, bound, judged=True):
    """Share of the common nets whose estimate lies within bound of the reference."""
    common = sorted(set(estimate) & set(reference))
    # a reference of zero can only be matched exactly
    errors = sorted(abs(estimate[net] - reference[net]) / reference[net] if reference[net] > 0
                    else (0.0 if estimate[net] == reference[net] else float("inf")) for net in common)
    if not errors:
        raise ValueError(f"{name}: no net in common")
    within = sum(error <= bound for error in errors) / len(errors)
    median = errors[len(errors) // 2]
    percentile = errors[min(len(errors) - 1, int(SHARE * len(errors)))]
    passed = within >= SHARE
    verdict = ("pass" if passed else "FAIL") if judged else "(not judged)"
    print(f"{name:38} {len(common):6d} {100 * median:8.1f} {100 * percentile:8.1f} {100 * within:8.1f}"
          f" {100 * bound:5.0f} {verdict}")
    unmatched = len(set(estimate) ^ set(reference))
    if unmatched:
        print(f"  {unmatched} nets are in one set only and are left out")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placement", required=True, help="net delays with parasitics estimated from placement")
    parser.add_argument("--global-route", required=True, help="net delays with parasitics estimated from global routes")
    parser.add_argument("--extracted", required=True, help="net delays with parasitics extracted from the routed layout")
    args = parser.parse_args()

    print(f"{'comparison':38} {'nets':>6} {'median':>8} {'95th':>8} {'within':>8} {'bound':>5}")
    print(f"{'':38} {'':>6} {'% err':>8} {'% err':>8} {'% nets':>8} {'%':>5}")
    try:
        placement = read_delays(args.placement)
        global_route = read_delays(args.global_route)
        if not Path(args.extracted).is_file():
            compare("placement against global route", placement, global_route, BOUNDS["placement"], judged=False)
            print(f"check_correlation: FAIL, no extracted delays ({args.extracted} is missing), "
                  "so neither bound can be measured", file=sys.stderr)
            return 1
        extracted = read_delays(args.extracted)
        passed = compare("global route against extracted", global_route, extracted, BOUNDS["global_route"])
        passed &= compare("placement against extracted", placement, extracted, BOUNDS["placement"])
    except (OSError, ValueError) as error:
        print(f"check_correlation: {error}", file=sys.stderr)
        return 1
    print(f"check_correlation: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
