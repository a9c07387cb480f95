#!/usr/bin/env python3
"""Hold the hand-off views to the layout they were written from and to the block's own port timing."""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
ARRIVAL_WORDS = ("at_mean_arrival", "mean_clock_arrival", "source ")
SHOWN = 10


def read_lef(path):
    """Pins of the abstract: direction, use and shapes in database units of 1 nm."""
    pins = {}
    size = None
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if in_obstruction:
                in_obstruction = keyword != "END"
                continue
            if keyword == "SIZE":
                size = (nanometres(words[1]), nanometres(words[3]))
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
            elif pin is None:
                continue
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER" and len(words) == 3:
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(nanometres(word) for word in words[1:5])
                pin["shapes"].add((layer, *box))
            elif keyword == "POLYGON":
                raise ValueError(f"{path}: polygon pins are not compared ({line.strip()})")
            elif keyword == "END" and len(words) == 2 and words[1] in pins:
                pin = None
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins


def nanometres(text):
    return round(float(text) * 1000)


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Die area and pins of the routed DEF, with each shape placed, in database units."""
    text = []
    units = None
    die = None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                text.append(line)
            elif text:
                text.append(line)
                if line.startswith("END PINS"):
                    break
    if units != 1000 or die is None or not text:
        raise ValueError(f"{path}: expected 1000 units a micron, a die area and a PINS section")
    pins = {}
    for statement in "".join(text[1:-1]).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unparsed pin statement {statement.strip()[:80]}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        pins[words[1]] = pin
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                pending = []
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
                pending.append((words[index + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                turn = ORIENTATIONS[words[index + 5]]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [turn(x1, y1), turn(x2, y2)]
                    xs = sorted(corner[0] + x for corner in corners)
                    ys = sorted(corner[1] + y for corner in corners)
                    pin["shapes"].add((layer, xs[0], ys[0], xs[1], ys[1]))
                pending = []
            index += 1
    return die, pins


def sides(shapes, die):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= die[0]:
            found.add("west")
        if x2 >= die[2]:
            found.add("east")
        if y1 <= die[1]:
            found.add("south")
        if y2 >= die[3]:
            found.add("north")
    return found or {"inside"}


def read_verilog_ports(path):
    """Top module ports, one entry a bit, with their direction."""
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction.upper()
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction.upper()
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\w+\s*\(", line) and ports:
                break
    if not ports:
        raise ValueError(f"{path}: no ports found")
    return ports


def compare_layout(lef_path, def_path):
    differences = []
    size, lef_pins = read_lef(lef_path)
    die, def_pins = read_def(def_path)
    if size != (die[2] - die[0], die[3] - die[1]):
        differences.append(f"size {size} against the die {die}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        differences.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        differences.append(f"{name}: in the LEF, not in the DEF")
    summary = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        placed = {(layer, x1 + die[0], y1 + die[1], x2 + die[0], y2 + die[1]) for layer, x1, y1, x2, y2 in ours["shapes"]}
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                differences.append(f"{name}: {key} {ours[key]} in the LEF, {theirs[key]} in the DEF")
        lef_sides, def_sides = sides(placed, die), sides(theirs["shapes"], die)
        if lef_sides != def_sides:
            differences.append(f"{name}: side {'/'.join(sorted(lef_sides))} in the LEF, "
                               f"{'/'.join(sorted(def_sides))} in the DEF")
        lef_layers = {shape[0] for shape in placed}
        def_layers = {shape[0] for shape in theirs["shapes"]}
        if lef_layers != def_layers:
            differences.append(f"{name}: layer {'/'.join(sorted(lef_layers))} in the LEF, "
                               f"{'/'.join(sorted(def_layers))} in the DEF")
        elif placed != theirs["shapes"]:
            moved = sorted(placed ^ theirs["shapes"])[0]
            differences.append(f"{name}: shapes differ, such as {moved[0]} at {[value / 1000 for value in moved[1:]]} um")
        key = ("supply" if ours["use"] in SUPPLY_USES else "signal", "/".join(sorted(def_sides)),
               "/".join(sorted(def_layers)))
        summary[key] = summary.get(key, 0) + 1
    return differences, lef_pins, summary


def compare_netlist(path, lef_pins, with_supplies):
    differences = []
    ports = read_verilog_ports(path)
    expected = {name: pin["direction"] for name, pin in lef_pins.items()
                if with_supplies or pin["use"] not in SUPPLY_USES}
    for name in sorted(set(ports) - set(expected)):
        differences.append(f"{Path(path).name}: port {name} is not a pin of the LEF")
    for name in sorted(set(expected) - set(ports)):
        differences.append(f"{Path(path).name}: LEF pin {name} is not a port")
    for name in sorted(set(ports) & set(expected)):
        if ports[name] != expected[name]:
            differences.append(f"{Path(path).name}: {name} is {ports[name]}, the LEF has {expected[name]}")
    return differences, len(ports)


def read_timing(path):
    found = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()}")
            found[tuple(fields[:4])] = float(fields[4])
    if not found:
        raise ValueError(f"{path}: no port timing")
    return found


def compare_timing(block_path, model_path, tolerance):
    differences = []
    block, model = read_timing(block_path), read_timing(model_path)
    for key in sorted(set(block) - set(model)):
        differences.append(f"{' '.join(key)}: timed in the block, no arc in the model")
    for key in sorted(set(model) - set(block)):
        differences.append(f"{' '.join(key)}: arc in the model, not timed in the block")
    worst = 0.0
    for key in sorted(set(block) & set(model)):
        gap = model[key] - block[key]
        worst = max(worst, abs(gap))
        if abs(gap) > tolerance:
            differences.append(f"{' '.join(key)}: model {model[key]:.4f} ns, block {block[key]:.4f} ns")
    return differences, len(set(block) & set(model)), worst


def check_constraints(path):
    text = Path(path).read_text()
    differences = [f"{Path(path).name}: names {word.strip()}" for word in ARRIVAL_WORDS if word in text]
    if "-reference_pin" not in text:
        differences.append(f"{Path(path).name}: no port budget refers to a clock arrival")
    return differences


def report(title, differences):
    print(f"{title}: {'pass' if not differences else f'{len(differences)} differences'}")
    for line in differences[:SHOWN]:
        print(f"  {line}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")
    return not differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--pg-netlist", required=True, help="netlist with supply pins")
    parser.add_argument("--constraints", nargs="*", default=[],
                        help="SDC files that must read without sign-off's clock arrival procedures")
    parser.add_argument("--timing", nargs="*", default=[], metavar="CORNER:BLOCK.tsv:MODEL.tsv")
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    args = parser.parse_args()

    passed = True
    try:
        differences, lef_pins, summary = compare_layout(args.lef, args.def_file)
        passed &= report(f"lef against def ({len(lef_pins)} pins)", differences)
        for (kind, side, layers), count in sorted(summary.items()):
            print(f"  {count:4d} {kind} pins, {side}, {layers}")
        for path, with_supplies in ((args.netlist, False), (args.pg_netlist, True)):
            differences, count = compare_netlist(path, lef_pins, with_supplies)
            passed &= report(f"netlist {Path(path).name} against lef ({count} ports)", differences)
        for path in args.constraints:
            passed &= report(f"constraints {Path(path).name} on their own", check_constraints(path))
        if not args.timing:
            raise ValueError("no port timing given")
        for entry in args.timing:
            corner, block_path, model_path = entry.split(":")
            differences, count, worst = compare_timing(block_path, model_path, args.tolerance)
            passed &= report(f"liberty {corner} against the block ({count} arcs, largest difference "
                             f"{worst * 1000:.1f} ps, tolerance {args.tolerance * 1000:.0f} ps)", differences)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check-views: {error}")
        return 1
    print(f"check-views: {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
