"""Power in the workload by group, from sign-off's per-instance power and its clock and register groups."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+)_\d+$")
HOLD = re.compile(r"^sky130_fd_sc_hd__dlygate")
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)_\d+$")
GROUPS = ["registers", "clock network", "data buffers", "hold delays", "logic", "physical", "macros"]


def read_groups(path):
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[2]] = fields[1]
    if not any(group == "clock" for group in groups.values()):
        raise ValueError(f"{path} has no clock group")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", type=Path, help="sign-off's power folder (instances.tsv, clocks.log)")
    parser.add_argument("--limits", type=Path, required=True, help="sign-off limits with power.macro_mw")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    groups = read_groups(args.power_dir / "clocks.log")
    macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})

    power = {group: [0, 0.0] for group in GROUPS}
    macro_allowance = 0.0
    total = 0.0
    with open(args.power_dir / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{args.power_dir / 'instances.tsv'}: unexpected header {header}")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            instance, cell, watts = fields[0], fields[1], float(fields[column])
            if cell in macro_mw:
                group = "macros"
                macro_allowance += macro_mw[cell]
            elif groups.get(instance) == "clock":
                group = "clock network"
            elif groups.get(instance) == "sequential":
                group = "registers"
            elif PHYSICAL.match(cell):
                group = "physical"
            elif HOLD.match(cell):
                group = "hold delays"
            elif BUFFER.match(cell):
                group = "data buffers"
            else:
                group = "logic"
            power[group][0] += 1
            power[group][1] += watts * 1000.0
            total += watts * 1000.0
    if total <= 0.0 or power["registers"][0] == 0 or power["clock network"][0] == 0:
        raise ValueError("no power, registers or clock network found")

    lines = [f"{'group':<36} {'instances':>9} {'power (mW)':>11} {'share':>6}"]
    with_allowance = total + macro_allowance
    for group in GROUPS:
        count, milliwatts = power[group]
        milliwatts = round(milliwatts, 3) or 0.0
        lines.append(f"{group:<36} {count:>9} {milliwatts:>11.3f} {100.0 * milliwatts / with_allowance:>5.1f}%")
    lines.append(f"{'all instances, Liberty power':<36} {sum(c for c, _ in power.values()):>9} {total:>11.3f}")
    lines.append(f"{'macro allowance (power.macro_mw)':<36} {power['macros'][0]:>9} {macro_allowance:>11.3f} "
                 f"{100.0 * macro_allowance / with_allowance:>5.1f}%")
    lines.append(f"{'total with the macro allowance':<36} {'':>9} {with_allowance:>11.3f}")
    args.out.write_text("\n".join(lines) + "\n")
    print(args.out.read_text(), end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"power groups: {error}", file=sys.stderr)
        sys.exit(1)
