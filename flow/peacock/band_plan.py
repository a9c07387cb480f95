#!/usr/bin/env python3
"""Units of the block by area and by what they connect to, and the cell area that each logic band holds."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

JITTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
EGRESS = "sky130_sram_1kbyte_1rw1r_32x256_8"
WRITE_PINS = r"(din0|wmask0|addr0|csb0|web0)"
READ_PINS = r"(dout1|addr1|csb1)"
SIDES = {
    "west": r"(phy_.*|clk_core|rst_core_n)",
    "east": r"(eth_.*|clk_eth|rst_eth_n)",
    "north": r"(ptp_.*|reg_.*|clk_reg|rst_reg_n)",
    "south": r"(scan_.*)",
}
SKIP = r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)\w*"
TARGETS = ["row A write", "row B write", "read ports", "west", "east", "north"]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"band_plan: no {name} section")
    return match.group(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


# a unit is the top-level instance, with the link index and the parser kept apart
def unit_of(name):
    name = name.replace("\\", "")
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_link["):
        return f"{parts[0]}.{parts[1]}" if len(parts) > 2 else None
    if parts[0] == "u_demapper" and parts[1] == "u_parser":
        return "u_demapper.u_parser"
    return parts[0]


def family(unit):
    return re.sub(r"g_link\[\d\]\.", "g_link.", unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF with the netlist and the macros placed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed", action="store_true", help="also give each unit's cell area by band")
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    sizes = lef_sizes(args.lef)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s+\+ [^;]*?)?) ;", section(text, "COMPONENTS"), re.M):
        name, master, attributes = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", attributes)
        components[name.replace("\\", "")] = (master, int(place.group(2)) / units if place else None,
                                               int(place.group(3)) / units if place else None)
    macros = {}
    for name, (master, x, y) in components.items():
        if master in (JITTER, EGRESS):
            index = int(re.search(r"(\d+)\D*$", name).group(1))
            width, height = sizes[master]
            macros[name] = (index, (x, y, x + width, y + height))
    if len(macros) != 8 or any(box[0] is None for _, (_, box) in macros.items() for box in [box]):
        raise SystemExit("band_plan: expected eight placed macros")
    row_a = max(box[3] for index, box in macros.values() if index < 2)
    row_a_bottom = min(box[1] for index, box in macros.values() if index < 2)
    row_b = min(box[1] for index, box in macros.values() if index >= 2)
    row_b_top = max(box[3] for index, box in macros.values() if index >= 2)
    west = min(box[0] for _, box in macros.values())
    east = max(box[2] for _, box in macros.values())

    area = defaultdict(float)
    band_area = defaultdict(lambda: defaultdict(float))
    unplaced = 0
    for name, (master, x, y) in components.items():
        if master in (JITTER, EGRESS) or re.fullmatch(SKIP, master):
            continue
        if master not in sizes:
            raise SystemExit(f"band_plan: no LEF size for {master}")
        width, height = sizes[master]
        unit = unit_of(name) or "top and flow cells"
        area[family(unit)] += width * height
        if args.placed:
            if x is None:
                unplaced += 1
                continue
            centre_x, centre_y = x + width / 2, y + height / 2
            if centre_y < row_a_bottom:
                band = "south"
            elif centre_y < row_a:
                band = "row A" if west <= centre_x <= east else "columns"
            elif centre_y < row_b:
                band = "middle"
            elif centre_y < row_b_top:
                band = "row B" if west <= centre_x <= east else "columns"
            else:
                band = "north"
            band_area[family(unit)][band] += width * height
            band_area["all"][band] += width * height

    pins = {}
    for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        name = block.split()[0].replace("\\", "")
        for side, pattern in SIDES.items():
            if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)):
                pins[name] = side
    links = defaultdict(lambda: defaultdict(set))
    for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        name = block.split()[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        touched = set()
        targets = set()
        for instance, pin in connections:
            instance = instance.replace("\\", "")
            pin = pin.replace("\\", "")
            if instance == "PIN":
                if pin in pins:
                    targets.add(pins[pin])
            elif instance in macros:
                index = macros[instance][0]
                bare = re.sub(r"\[\d+\]$", "", pin)
                if re.fullmatch(WRITE_PINS, bare):
                    targets.add("row A write" if index < 2 else "row B write")
                elif re.fullmatch(READ_PINS, bare):
                    targets.add("read ports")
            else:
                unit = unit_of(instance)
                if unit:
                    touched.add(family(unit))
        for unit in touched:
            for target in targets:
                links[unit][target].add(name)
            for other in touched - {unit}:
                links[unit][other].add(name)

    print(f"band_plan: {args.def_file}")
    print(f"rows: A {row_a_bottom:.1f} to {row_a:.1f} um, B {row_b:.1f} to {row_b_top:.1f} um, macros from x {west:.1f} to {east:.1f} um")
    header = f"{'unit':34} {'area um2':>9} " + " ".join(f"{target:>11}" for target in TARGETS) + "  most linked units"
    print(header)
    for unit in sorted(area, key=lambda key: -area[key]):
        counts = " ".join(f"{len(links[unit][target]):>11}" for target in TARGETS)
        others = sorted(((len(nets), other) for other, nets in links[unit].items() if other not in TARGETS), reverse=True)
        print(f"{unit:34} {area[unit]:>9.0f} {counts}  " + ", ".join(f"{other} {count}" for count, other in others[:3]))
    print(f"{'total':34} {sum(area.values()):>9.0f}")
    if args.placed:
        if unplaced:
            raise SystemExit(f"band_plan: {unplaced} cells are not placed")
        bands = ["south", "row A", "middle", "row B", "north", "columns"]
        print()
        print(f"{'unit':34} " + " ".join(f"{band:>9}" for band in bands))
        for unit in sorted(band_area, key=lambda key: -sum(band_area[key].values())):
            print(f"{unit:34} " + " ".join(f"{band_area[unit][band]:>9.0f}" for band in bands))
    return 0


if __name__ == "__main__":
    sys.exit(main())
