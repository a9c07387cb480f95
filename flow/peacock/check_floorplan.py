#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the block's floorplan and scan targets."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.6
CHANNEL_UM = 60.0
LEAST_ROW_UM = 14.0
SRAM_GRID_UM = 6.9
SRAM_GRID_OFFSET_UM = 0.8
HALO_UM = 4.0
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
POWER_LAYERS = {"met1", "met4", "met5"}
CHAINS = 8
PORT_REGISTER_UM = 50.0
SOUTH_BAND_UM = 100.0
NORTH_BAND_UM = 120.0
BAND_TOLERANCE_UM = 7.0
BAND_FILL = 0.35
PORT_REGISTER_SKIP = r"(clk|rst|scan)_.*"
REGISTER = r"sky130_fd_sc_hd__s?e?df\w+"
JITTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
EGRESS = "sky130_sram_1kbyte_1rw1r_32x256_8"
# spare cells for a change by metal only (specification, section Spare cells): each group holds this mix and a tie
# cell, and every placed logic cell lies within the rule of a group
SPARE_MIX = {
    "flop": ("sky130_fd_sc_hd__sdfrtp_1", 2),
    "mux": ("sky130_fd_sc_hd__mux2_1", 2),
    "xor": ("sky130_fd_sc_hd__xor2_1", 1),
    "aoi": ("sky130_fd_sc_hd__a21oi_1", 2),
    "oai": ("sky130_fd_sc_hd__o21ai_1", 1),
    "nand": ("sky130_fd_sc_hd__nand2_1", 1),
    "nor": ("sky130_fd_sc_hd__nor2_1", 1),
    "inv": ("sky130_fd_sc_hd__inv_2", 3),
    "tie": ("sky130_fd_sc_hd__conb_1", 1),
}
SPARE_GROUPS = 50
SPARE_RULE_UM = 360.0
SPARE_NAME = r"spare_(\d+)_([a-z]+)(?:_(\d+))?"
NOT_LOGIC = r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap)_\d+|sky130_sram_\w+"
SIDES = {
    "west": [r"phy_.*", r"clk_core", r"rst_core_n"],
    "east": [r"eth_.*", r"clk_eth", r"rst_eth_n"],
    "north": [r"ptp_.*", r"reg_.*", r"clk_reg", r"rst_reg_n"],
    "south": [r"scan_.*"],
}


class Def:
    def __init__(self, text):
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [self.um(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?:\s+\+ [^;]*?)?) ;", section(text, "COMPONENTS"), re.M):
            name, master, attributes = match.groups()
            name = name.replace("\\", "")
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", attributes)
            self.components[name] = {
                "master": master,
                "x": self.um(place.group(2)) if place else None,
                "y": self.um(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
            name = block.split()[0].replace("\\", "")
            layer = re.search(r"\+ LAYER (\w+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            special = "+ SPECIAL" in block
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": self.um(place.group(1)) if place else None,
                "y": self.um(place.group(2)) if place else None,
                "special": special,
            }
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT( \+ SOFT)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section(text, "BLOCKAGES")):
            self.blockages.append((bool(match.group(1)), [self.um(v) for v in match.groups()[1:]]))
        self.nets = {}
        for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
            name = block.split()[0]
            self.nets[name] = {
                "pins": [(instance.replace("\\", ""), pin.replace("\\", ""))
                         for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])],
                "layers": set(re.findall(r"(?:ROUTED|NEW) (\w+)", block)),
            }
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) \([^)]*\) \(",
                                             section(text, "SPECIALNETS")))

    def um(self, value):
        return int(value) / self.units


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(low1, high1, low2, high2):
    return min(high1, high2) - max(low1, low2)


def inside(outer, inner, tolerance=0.01):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def macro_index(name):
    match = re.search(r"(\d+)\D*$", name)
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)


def check_outline(check, design, floorplan, sizes, core):
    width, height = core[2] - core[0], core[3] - core[1]
    check.expect(abs(width / height - ASPECT) < 0.01, f"outline: core {width:.1f} x {height:.1f} um is not {ASPECT}:1")
    used = 0.0
    for component in floorplan.components.values():
        if component["master"] in sizes:
            used += sizes[component["master"]][0] * sizes[component["master"]][1]
    utilization = used / (width * height)
    print(f"outline: core {width:.1f} x {height:.1f} um, starting utilization {100 * utilization:.1f} %")
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"outline: starting utilization {100 * utilization:.1f} % is not {100 * UTILIZATION:.0f} % "
                 f"within {100 * UTILIZATION_TOLERANCE:.0f} points")


def check_macros(check, design, sizes, core):
    macros = {}
    for name, component in design.components.items():
        if component["master"] in (JITTER, EGRESS):
            kind = "jitter" if component["master"] == JITTER else "egress"
            macros[(kind, macro_index(name))] = (name, component, box(component, sizes))
    expected = {(kind, index) for kind in ("jitter", "egress") for index in range(4)}
    check.expect(set(macros) == expected, f"macros: expected jitter and egress 0 to 3, found {sorted(macros)}")
    if set(macros) != expected:
        return macros
    for (kind, index), (name, component, edges) in macros.items():
        orientation = "N" if index < 2 else "FS"
        check.expect(component["orient"] == orientation, f"macros: {name} is {component['orient']}, not {orientation}")
        read_edge = edges[3] if orientation == "N" else edges[1]
        offset = (read_edge - SRAM_GRID_OFFSET_UM) % SRAM_GRID_UM
        check.expect(min(offset, SRAM_GRID_UM - offset) < 0.05,
                     f"macros: {name} read edge at {read_edge:.2f} um is off the {SRAM_GRID_UM} um grid")
        for side, gap in (("west", edges[0] - core[0]), ("south", edges[1] - core[1]),
                          ("east", core[2] - edges[2]), ("north", core[3] - edges[3])):
            check.expect(gap > -0.01 and (gap < 0.01 or gap >= LEAST_ROW_UM),
                         f"macros: {name} leaves {gap:.1f} um to the {side} core edge")
    for index in (0, 1):
        check.expect(macros[("jitter", index + 2)][2][1] > macros[("jitter", index)][2][3],
                     f"macros: jitter {index + 2} is not above jitter {index}")
        check.expect(macros[("egress", index + 2)][2][1] > macros[("egress", index)][2][3],
                     f"macros: egress {index + 2} is not above egress {index}")
    check.expect(max(macros[("jitter", i)][2][2] for i in range(4)) < min(macros[("egress", i)][2][0] for i in range(4)),
                 "macros: the jitter buffer is not west of the egress buffer")
    items = list(macros.values())
    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            a, b = items[first][2], items[second][2]
            dx = max(b[0] - a[2], a[0] - b[2])
            dy = max(b[1] - a[3], a[1] - b[3])
            check.expect(max(dx, dy) >= CHANNEL_UM - 0.01,
                         f"macros: {items[first][0]} and {items[second][0]} are {max(dx, dy):.1f} um apart")
    return macros


def check_bands(check, design, sizes, macros, core):
    row_a = [macros[(kind, index)][2] for kind in ("jitter", "egress") for index in (0, 1)]
    row_b = [macros[(kind, index)][2] for kind in ("jitter", "egress") for index in (2, 3)]
    south_top, middle_bottom = min(box[1] for box in row_a), max(box[3] for box in row_a)
    middle_top, north_bottom = min(box[1] for box in row_b), max(box[3] for box in row_b)
    bands = {"south": (core[1], south_top), "middle": (middle_bottom, middle_top), "north": (north_bottom, core[3])}
    for name, planned in (("south", SOUTH_BAND_UM), ("north", NORTH_BAND_UM)):
        height = bands[name][1] - bands[name][0]
        check.expect(abs(height - planned) <= BAND_TOLERANCE_UM,
                     f"bands: the {name} band is {height:.1f} um tall, not {planned:.0f} um")
    area = dict.fromkeys(bands, 0.0)
    for component in design.components.values():
        if component["x"] is None or component["master"] not in sizes or component["master"] in (JITTER, EGRESS):
            continue
        width, height = sizes[component["master"]]
        centre = component["y"] + height / 2
        for name, (low, high) in bands.items():
            if low <= centre < high:
                area[name] += width * height
    for name, (low, high) in bands.items():
        fill = area[name] / ((core[2] - core[0]) * (high - low))
        print(f"bands: {name} {high - low:.1f} um tall, {area[name]:.0f} um2 of cells, {100 * fill:.1f} % full")
        check.expect(fill <= BAND_FILL, f"bands: the {name} band is {100 * fill:.1f} % full, over {100 * BAND_FILL:.0f} %")


def check_keepouts(check, design, sizes, macros):
    hard = [rect for soft, rect in design.blockages if not soft]
    soft = [rect for soft, rect in design.blockages if soft]
    halos = []
    for name, component, edges in macros.values():
        halo = [edges[0] - HALO_UM, edges[1] - HALO_UM, edges[2] + HALO_UM, edges[3] + HALO_UM]
        halos.append(halo)
        check.expect(any(inside(rect, halo) for rect in hard), f"keep-outs: {name} has no {HALO_UM} um hard halo")
    for row in ((0, 1), (2, 3)):
        edges = sorted((macros[(kind, index)][2] for kind in ("jitter", "egress") for index in row), key=lambda e: e[0])
        for west, east in zip(edges, edges[1:]):
            channel = [west[2], max(west[1], east[1]), east[0], min(west[3], east[3])]
            check.expect(any(inside(rect, channel) for rect in soft),
                         f"keep-outs: the channel at x {channel[0]:.1f} to {channel[2]:.1f} um has no soft blockage")
    intruders = []
    for name, component in design.components.items():
        if component["master"] in (JITTER, EGRESS) or component["x"] is None or component["master"] not in sizes:
            continue
        cell = box(component, sizes)
        if any(overlap(h[0], h[2], cell[0], cell[2]) > 0.01 and overlap(h[1], h[3], cell[1], cell[3]) > 0.01 for h in halos):
            intruders.append(name)
    check.expect(not intruders, f"keep-outs: {len(intruders)} cells inside macro halos, such as {intruders[:3]}")


def check_pins(check, design):
    die = design.die
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        side = None
        for candidate, patterns in SIDES.items():
            if any(re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)) for pattern in patterns):
                side = candidate
        if side is None:
            check.expect(False, f"pins: {name} has no side in the plan")
            continue
        distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                    "north": die[3] - pin["y"]}[side]
        check.expect(pin["x"] is not None and distance < 2.0, f"pins: {name} is not on the {side} edge")
        check.expect(pin["layer"] in SIGNAL_LAYERS, f"pins: {name} is on {pin['layer']}, outside the signal layers")
    links = []
    for link in range(4):
        heights = [pin["y"] for name, pin in design.pins.items()
                   if re.fullmatch(rf"phy_(rx|tx)_valid\[{link}\]", name)
                   or any(re.fullmatch(rf"{bus}\[(\d+)\]", name) and int(re.fullmatch(rf"{bus}\[(\d+)\]", name).group(1)) // width == link
                          for bus, width in (("phy_rx_data", 20), ("phy_tx_data", 20), ("phy_tx_trim", 16)))]
        links.append((min(heights), max(heights)))
    check.expect(all(links[n][0] > links[n + 1][1] for n in range(3)),
                 "pins: the PHY links are not in order from link 0 in the north")


def check_layers(check, design, tech_text):
    layers = re.search(r"set tech\(signal_layers\) \{([^}]*)\}", tech_text)
    check.expect(layers and layers.group(1).split() == SIGNAL_LAYERS,
                 f"layers: the flow routes signals on {layers.group(1) if layers else 'nothing'}, not met1 to met4")
    used = set().union(*(net["layers"] for net in design.nets.values())) if design.nets else set()
    check.expect(used <= set(SIGNAL_LAYERS), f"layers: signal wires on {sorted(used - set(SIGNAL_LAYERS))}")
    check.expect(design.special_layers <= POWER_LAYERS and "met5" in design.special_layers,
                 f"layers: the grid is on {sorted(design.special_layers)}")


# repair and port buffers and inverter pairs sit on chain links and in the scan_en tree, so each net is traced back to
# its source
def sources(design):
    pin_of = {}
    stages = {}
    for net, data in design.nets.items():
        for instance, pin in data["pins"]:
            pin_of[(instance, pin)] = net
            master = design.components.get(instance, {}).get("master", "")
            if re.search(r"__(buf|bufbuf|bufinv|clkbuf|dlygate\w*|inv|clkinv|clkinvlp)_\d+$", master) and pin in ("X", "Y"):
                stages[net] = (instance, pin == "Y")

    def source(net):
        inverted = False
        for _ in range(64):
            if net not in stages:
                break
            instance, inverting = stages[net]
            inverted ^= inverting
            net = pin_of.get((instance, "A"))
        return (net, inverted)

    return {key: source(net) for key, net in pin_of.items()}


def check_chains(check, design, chains_text, sdc_text):
    clocks = re.search(r"set ::scan_chain_clocks \{([^}]*)\}", sdc_text)
    clocks = clocks.group(1).split() if clocks else []
    check.expect(len(clocks) == CHAINS, f"chains: the constraints give {len(clocks)} chain clocks, not {CHAINS}")
    members = defaultdict(list)
    for line in chains_text.splitlines():
        chain, clock, name = line.split(maxsplit=2)
        members[int(chain)].append((clock, name.replace("\\", "")))
    check.expect(sorted(members) == list(range(CHAINS)), f"chains: found chains {sorted(members)}")
    scan_cells = {name for name, component in design.components.items()
                  if re.match(r"sky130_fd_sc_hd__s(e)?df", component["master"]) and not re.fullmatch(SPARE_NAME, name)}
    listed = Counter(name for chain in members.values() for _, name in chain)
    check.expect(set(listed) == scan_cells and max(listed.values(), default=1) == 1,
                 f"chains: {len(scan_cells - set(listed))} scan flip-flops are in no chain, "
                 f"{sum(1 for count in listed.values() if count > 1)} in several")
    sizes = defaultdict(list)
    for chain, items in members.items():
        domains = {clock for clock, _ in items}
        check.expect(len(domains) == 1, f"chains: chain {chain} spans the domains {sorted(domains)}")
        if chain < len(clocks):
            check.expect(domains == {clocks[chain]}, f"chains: chain {chain} is on {sorted(domains)}, the constraints say {clocks[chain]}")
        sizes[items[0][0]].append(len(items))
    for clock, lengths in sizes.items():
        check.expect(max(lengths) - min(lengths) <= 1, f"chains: the {clock} chains are unbalanced, {lengths}")
    pin_of = sources(design)
    for chain, items in members.items():
        names = [name for _, name in items]
        previous = pin_of.get(("PIN", f"scan_in[{chain}]"))
        broken = []
        for name in names:
            if pin_of.get((name, "SCD")) != previous:
                broken.append(name)
            previous = pin_of.get((name, "Q")) or pin_of.get((name, "Q_N"))
        if pin_of.get(("PIN", f"scan_out[{chain}]")) != previous:
            broken.append(f"scan_out[{chain}]")
        check.expect(not broken, f"chains: chain {chain} has {len(broken)} links that the netlist does not show, "
                                 f"first into {broken[:1]}")
        last = names[-1] if names else ""
        check.expect(not re.search(r"(^|[./])stage1\b", last.replace("\\", "")),
                     f"chains: chain {chain} ends on the synchronizer stage {last}")


def check_clock_gates(check, design):
    pin_of = sources(design)
    scan_enable = pin_of.get(("PIN", "scan_en"))
    gates = [name for name, component in design.components.items() if "__sdlclkp_" in component["master"]]
    check.expect(gates, "clock gates: the layout has none")
    off = [name for name in gates if pin_of.get((name, "SCE")) != scan_enable]
    check.expect(not off, f"clock gates: {len(off)} of {len(gates)} take their test enable from elsewhere than scan_en, "
                          f"first {off[:1]}")


def check_spares(check, design, sizes, chains_text, groups_planned=SPARE_GROUPS, rule=SPARE_RULE_UM):
    groups = defaultdict(lambda: defaultdict(list))
    for name, component in design.components.items():
        match = re.fullmatch(SPARE_NAME, name)
        if match:
            groups[int(match.group(1))][match.group(2)].append((name, component))
    kinds = Counter()
    wrong = []
    for group, members in sorted(groups.items()):
        for kind, cells in members.items():
            kinds[kind] += len(cells)
        for kind, (master, count) in SPARE_MIX.items():
            cells = members.get(kind, [])
            if len(cells) != count or any(component["master"] != master for _, component in cells):
                wrong.append(f"spare_{group}_{kind}")
        wrong += [f"spare_{group}_{kind}" for kind in members if kind not in SPARE_MIX]
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for m in groups.values() for cells in m.values()
               for _, c in cells if c["master"] in sizes)
    print(f"spares: {len(groups)} groups, " + ", ".join(f"{kinds[kind]} {kind}" for kind in SPARE_MIX)
          + f", {area:.0f} um2")
    check.expect(len(groups) == groups_planned, f"spares: {len(groups)} groups, the plan has {groups_planned}")
    check.expect(not wrong, f"spares: {len(wrong)} kinds of a group off the mix, first {wrong[:3]}")

    # every input on the group's tie net, every output open, and no spare in a chain
    names = {name for members in groups.values() for cells in members.values() for name, _ in cells}
    driven_by = {}
    for net, data in design.nets.items():
        for instance, pin in data["pins"]:
            driven_by.setdefault(instance, []).append((pin, net))
    loose = []
    for group, members in groups.items():
        tie = f"spare_{group}_tie"
        tie_nets = {net for pin, net in driven_by.get(tie, []) if pin == "LO"}
        for kind, cells in members.items():
            if kind == "tie":
                continue
            for name, _ in cells:
                for pin, net in driven_by.get(name, []):
                    output = pin in ("Q", "Q_N", "X", "Y")
                    if output or net not in tie_nets:
                        loose.append(f"{name}/{pin}")
    check.expect(not loose, f"spares: {len(loose)} pins neither tied nor open, first {loose[:3]}")
    chained = [line.split()[-1] for line in chains_text.splitlines() if line.split() and line.split()[-1] in names]
    check.expect(not chained, f"spares: {len(chained)} spare flip-flops in scan chains, first {chained[:1]}")

    # distance from each placed logic cell to the nearest group, centre to centre along the axes
    def centre(component):
        edges = box(component, sizes)
        return ((edges[0] + edges[2]) / 2, (edges[1] + edges[3]) / 2)
    centres = []
    for members in groups.values():
        points = [centre(c) for cells in members.values() for _, c in cells if c["x"] is not None and c["master"] in sizes]
        if points:
            centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    if not centres:
        check.expect(False, "spares: the layout has no spare group, so no logic cell lies within the rule of one")
        return
    far = []
    largest = (0.0, "")
    count = 0
    for name, component in design.components.items():
        if (component["x"] is None or component["master"] not in sizes or name in names
                or re.fullmatch(NOT_LOGIC, component["master"])):
            continue
        count += 1
        x, y = centre(component)
        distance = min(abs(x - gx) + abs(y - gy) for gx, gy in centres)
        if distance > largest[0]:
            largest = (distance, name)
        if distance > rule:
            far.append((distance, name))
    print(f"spares: {count} placed logic cells, the farthest {largest[0]:.0f} um from a group ({largest[1]}), "
          f"rule {rule:.0f} um")
    far.sort(reverse=True)
    check.expect(not far, f"spares: {len(far)} placed logic cells lie more than {rule:.0f} um from a spare group, "
                          f"the farthest {far[0][1] if far else ''} at {far[0][0] if far else 0:.0f} um")


# a port register takes an input port through nothing but port buffers, or drives an output port the same way
def check_port_registers(check, design):
    pin_of = sources(design)
    raw = {}
    for net, data in design.nets.items():
        for instance, pin in data["pins"]:
            raw[(instance, pin)] = net
    drivers = {}
    for name, component in design.components.items():
        if re.fullmatch(REGISTER, component["master"]):
            for pin in ("Q", "Q_N"):
                if (name, pin) in raw:
                    drivers[raw[(name, pin)]] = name
    loads = defaultdict(list)
    for name, component in design.components.items():
        if re.fullmatch(REGISTER, component["master"]) and (name, "D") in pin_of:
            loads[pin_of[(name, "D")][0]].append(name)
    distances = []
    for port, pin in design.pins.items():
        if pin["special"] or re.fullmatch(PORT_REGISTER_SKIP, port) or ("PIN", port) not in raw:
            continue
        net = raw[("PIN", port)]
        registers = loads.get(net, []) if net not in drivers and pin_of[("PIN", port)][0] == net else []
        source = pin_of[("PIN", port)][0]
        if source in drivers:
            registers = [drivers[source]]
        for name in registers:
            component = design.components[name]
            distances.append((abs(component["x"] - pin["x"]) + abs(component["y"] - pin["y"]), port, name))
    check.expect(distances, "port registers: none found")
    far = sorted(item for item in distances if item[0] > PORT_REGISTER_UM)
    if distances:
        ordered = sorted(item[0] for item in distances)
        print(f"port registers: {len(distances)}, distance to the pin median {ordered[len(ordered) // 2]:.0f} um, "
              f"largest {ordered[-1]:.0f} um")
    check.expect(not far, f"port registers: {len(far)} stand more than {PORT_REGISTER_UM:.0f} um from their pins, "
                          f"the farthest {far[-1][2] if far else ''} at {far[-1][0] if far else 0:.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--floorplan", required=True, help="the floorplan DEF, for the starting utilization")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tech", required=True, help="the generated tech.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.floorplan, args.chains, args.sdc, args.tech] + args.lef:
        if not Path(path).is_file():
            print(f"check_floorplan: missing input {path}", file=sys.stderr)
            return 1
    design = Def(Path(args.def_file).read_text())
    floorplan = Def(Path(args.floorplan).read_text())
    sizes = lef_sizes(args.lef)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", Path(args.floorplan).read_text(), re.M)
    core = [min(int(x) for x, _ in rows) / design.units, min(int(y) for _, y in rows) / design.units]
    core += [design.die[2] - core[0], design.die[3] - core[1]]

    check = Checker()
    check_outline(check, design, floorplan, sizes, core)
    macros = check_macros(check, design, sizes, core)
    if len(macros) == 8:
        check_keepouts(check, design, sizes, macros)
        check_bands(check, design, sizes, macros, core)
    check_pins(check, design)
    check_layers(check, design, Path(args.tech).read_text())
    check_chains(check, design, Path(args.chains).read_text(), Path(args.sdc).read_text())
    check_clock_gates(check, design)
    check_port_registers(check, design)
    check_spares(check, design, sizes, Path(args.chains).read_text())

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {check.passed} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
