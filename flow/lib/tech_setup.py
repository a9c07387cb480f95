#!/usr/bin/env python3
"""Generate the run-time technology set-up of the block from the installed sky130A kit."""

import argparse
import os
import re
import sys
from pathlib import Path

LIBRARY = "sky130_fd_sc_hd"
PREFIX = LIBRARY + "__"
SRAMS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
SRAM_CORNER = "TT_1p8V_25C"
STANDARD_SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
POWER_LAYERS = ["met1", "met4", "met5"]

SRAM_INPUT_ANTENNA = "ANTENNAGATEAREA 0.06 ;"
RC_RULES = {"max": "rules.openrcx.sky130A.max.calibre", "nom": "rules.openrcx.sky130A.nom.calibre",
            "min": "rules.openrcx.sky130A.min.calibre"}
RC_CORNERS = {"slow": "max", "typical": "nom", "fast": "min"}

# wire estimates
# a routed wire is taken to run between the layers below and above, with each neighbouring track on either side in
# use with this probability. the placement estimate weights the layers of each direction by these shares.
TRACK_USE = 0.5
PLACEMENT_SHARES = {"met1": 0.5, "met3": 0.5, "met2": 0.5, "met4": 0.5}


class SetupError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise SetupError(f"missing kit file: {path}")
    return path


def liberty_cells(text):
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
    if not starts:
        raise SetupError("no cells found in the Liberty file")
    cells = {}
    for index, (position, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = text[position:end]
    return cells


def lef_macros(text):
    macros = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        kind = re.search(r"CLASS ([^;]+);", match.group(2))
        macros[match.group(1)] = kind.group(1).split() if kind else []
    if not macros:
        raise SetupError("no macros found in the cell LEF")
    return macros


def pin_functions(body):
    return dict(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', body))


def classify(cells, macros):
    dont_use = {}
    for name, body in cells.items():
        short = name[len(PREFIX):]
        supplies = set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', body))
        if supplies - STANDARD_SUPPLIES:
            dont_use[name] = "needs a second supply"
        elif name not in macros:
            dont_use[name] = "no layout view"
        elif short.startswith("probe"):
            dont_use[name] = "probe point for test structures"
        elif short == "and2_0":
            dont_use[name] = "its implant leaves an npc.2 notch against an abutting o21ai_1"
        elif "three_state" in body:
            dont_use[name] = "three-state output"
        elif re.search(r"^\s*latch\s*\(", body, re.M) and "clock_gating_integrated_cell" not in body:
            dont_use[name] = "latch, escapes scan"
        elif re.search(r"^\s*ff\s*\(", body, re.M) and not short.startswith(("sdf", "sedf")):
            if PREFIX + "s" + short not in cells:
                dont_use[name] = "flip-flop without a scan twin"
    return dont_use


def strength(name):
    return int(name.rsplit("_", 1)[1])


def usable(cells, dont_use, pattern):
    found = [name for name in cells if name not in dont_use and re.fullmatch(PREFIX + pattern, name)]
    return sorted(found, key=lambda name: (name.rsplit("_", 1)[0], strength(name)))


def add_sram_antenna(text, name):
    count = 0

    def add(match):
        nonlocal count
        count += 1
        return match.group(0) + "\n      " + SRAM_INPUT_ANTENNA

    if "ANTENNAGATEAREA" in text:
        raise SetupError(f"{name}: LEF already has antenna values")
    text = re.sub(r"^(\s*)DIRECTION INPUT ;", add, text, flags=re.M)
    if count == 0:
        raise SetupError(f"{name}: no input pins in the LEF")
    return text


# the kit's diode cells state a gate area on their pin, so a layout tool counts each diode as a gate and divides
# a net's metal over it. sign-off's antenna check reads no such area, and the run-time copy drops it.
def strip_diode_gate_area(text):
    count = 0

    def strip(match):
        nonlocal count
        body, removed = re.subn(r"^\s*ANTENNAGATEAREA [\d.]+ ;\n", "", match.group(0), flags=re.M)
        count += removed
        return body

    text = re.sub(r"^MACRO (\S+)\n\s*CLASS CORE ANTENNACELL ;.*?^END \1\n", strip, text, flags=re.M | re.S)
    if count == 0:
        raise SetupError("no gate area found on the diode cells")
    return text, count


def lef_layers(text):
    """Routing layers in order with pitch and width, and cut layers with their resistance per cut."""
    routing, cuts, order = [], {}, []
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"TYPE (\S+) ;", body)
        if not kind:
            continue
        if kind.group(1) == "ROUTING":
            pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if not pitch or not width:
                raise SetupError(f"routing layer {name} has no pitch or width in the technology LEF")
            routing.append((name, float(pitch.group(1)), float(width.group(1))))
            order.append(("routing", name))
        elif kind.group(1) == "CUT":
            resistance = re.search(r"^\s*RESISTANCE ([\d.]+) ;", body, re.M)
            order.append(("cut", name))
            if resistance:
                cuts[name] = float(resistance.group(1))

    # every cut between two routing layers needs its resistance
    between = [order[i][1] for i in range(1, len(order) - 1)
               if order[i][0] == "cut" and order[i - 1][0] == "routing" and order[i + 1][0] == "routing"]
    if not routing or not between:
        raise SetupError("no routing or cut layers in the technology LEF")
    for cut in between:
        if cut not in cuts:
            raise SetupError(f"cut layer {cut} has no resistance in the technology LEF")
    return routing, {cut: cuts[cut] for cut in between}


def rule_tables(text, name):
    """Tables of the extraction rules, keyed by metal number and pattern, rows of (spacing, coupling, ground, resistance)."""
    tables, key = {}, None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "Metal" and len(fields) >= 4 and fields[3].isdigit():
            key = (int(fields[1]), " ".join(fields[2:]))
            tables[key] = []
        elif fields[0] == "END":
            key = None
        elif key and len(fields) == 4 and re.fullmatch(r"[\d.eE+-]+", fields[0]):
            tables[key].append(tuple(float(field) for field in fields))
    if not tables:
        raise SetupError(f"{name}: no tables found")
    return tables


def interpolate(rows, spacing):
    if spacing <= rows[0][0]:
        return rows[0]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return tuple(a + share * (b - a) for a, b in zip(low, high))
    return rows[-1]


def layer_rc(tables, number, pitch, width, count, name):
    """Resistance in kohm/um and capacitance in pF/um of a minimum-width wire in the stated context."""
    resistance = tables.get((number, "RESOVER 0"))
    if not resistance:
        raise SetupError(f"{name}: no resistance table for metal {number}")
    patterns = []
    if 1 < number < count:
        patterns.append(f"OVER {number - 1} UNDER {number + 1}")
    if number > 1:
        patterns.append(f"OVER {number - 1}")
    if number < count:
        patterns.append(f"UNDER {number + 1}")
    patterns.append("OVER 0")
    rows = next((tables[(number, p)] for p in patterns if tables.get((number, p))), None)
    if not rows:
        raise SetupError(f"{name}: no capacitance table for metal {number}")

    # neighbours k tracks away on each side, the first used track being the nearest
    coupling, ground, remaining = 0.0, 0.0, 1.0
    for tracks in range(1, 40):
        share = remaining * TRACK_USE
        row = interpolate(rows, tracks * pitch - width)
        coupling += share * row[1]
        ground += share * row[2]
        remaining -= share
    ground += remaining * rows[-1][2]
    return resistance[0][3], 2 * coupling + ground


def wire_estimates(tech_lef_text, rc_rules):
    routing, cuts = lef_layers(tech_lef_text)
    estimates = {}
    for corner, rules in RC_CORNERS.items():
        path = rc_rules[rules]
        tables = rule_tables(path.read_text(), path.name)
        layers = {}
        for number, (layer, pitch, width) in enumerate(routing, 1):
            layers[layer] = layer_rc(tables, number, pitch, width, len(routing), path.name)
        estimates[corner] = layers
    return estimates, cuts


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    args = parser.parse_args()
    if not args.pdk_root:
        raise SetupError("PDK_ROOT is not set")

    kit = Path(args.pdk_root) / "sky130A" / "libs.ref"
    cell_dir = kit / LIBRARY
    sram_dir = kit / "sky130_sram_macros"
    out = Path(args.out)
    (out / "sram").mkdir(parents=True, exist_ok=True)

    tech_lef = need(cell_dir / "techlef" / f"{LIBRARY}__nom.tlef")
    kit_cell_lef = need(cell_dir / "lef" / f"{LIBRARY}.lef")
    rc_dir = Path(args.pdk_root) / "sky130A" / "libs.tech" / "openlane"
    rc_rules = {corner: need(rc_dir / name) for corner, name in RC_RULES.items()}
    libs = {role: need(cell_dir / "lib" / f"{LIBRARY}__{corner}.lib") for role, corner in CORNERS.items()}

    cells = liberty_cells(libs["slow"].read_text())
    macros = lef_macros(kit_cell_lef.read_text())
    dont_use = classify(cells, macros)

    taps = [m for m, kind in macros.items() if kind[1:] == ["WELLTAP"] and m.endswith("tapvpwrvgnd_1")]
    fills = sorted((m for m, kind in macros.items() if kind[1:] == ["SPACER"] and "__fill_" in m),
                   key=strength)
    decaps = sorted((m for m, kind in macros.items() if kind[1:] == ["SPACER"] and "__decap_" in m),
                    key=strength)
    diodes = [m for m, kind in macros.items() if kind[1:] == ["ANTENNACELL"]]
    ties = [c for c in usable(cells, dont_use, r"conb_\d+")
            if set(pin_functions(cells[c]).values()) == {"0", "1"}]
    clock_buffers = usable(cells, dont_use, r"clkbuf_(4|8|16)")
    hold_cells = usable(cells, dont_use, r"dlygate4sd\d_1")
    scan_pairs = []
    for name in sorted(cells):
        short = name[len(PREFIX):]
        if name in dont_use or not re.search(r"^\s*ff\s*\(", cells[name], re.M):
            continue
        if short.startswith(("sdf", "sedf")):
            continue
        twin = PREFIX + "s" + short
        if twin in cells and twin not in dont_use:
            scan_pairs.append((name, twin))
    scan_cells = sorted(twin for _, twin in scan_pairs)

    for kind, found in [("tap", taps), ("fill", fills), ("tie", ties), ("clock buffer", clock_buffers),
                        ("hold", hold_cells), ("scan flip-flop", scan_pairs), ("antenna diode", diodes)]:
        if not found:
            raise SetupError(f"no {kind} cell found in the kit")

    sram_libs, sram_lefs = [], []
    for sram in SRAMS:
        lib_in = need(sram_dir / "lib" / f"{sram}_{SRAM_CORNER}.lib")
        lef_in = need(sram_dir / "lef" / f"{sram}.lef")
        lef_out = out / "sram" / lef_in.name
        lef_out.write_text(add_sram_antenna(lef_in.read_text(), lef_in.name))
        sram_libs.append(str(lib_in.resolve()))
        sram_lefs.append(str(lef_out.resolve()))

    cell_lef = out / kit_cell_lef.name
    cell_text, diode_pins = strip_diode_gate_area(kit_cell_lef.read_text())
    cell_lef.write_text(cell_text)
    cell_lef = cell_lef.resolve()

    estimates, cuts = wire_estimates(tech_lef.read_text(), rc_rules)
    wire_lines = [f"# generated by flow/lib/tech_setup.py from {', '.join(p.name for p in rc_rules.values())} and "
                  f"{tech_lef.name}", "# values per um in kohm and pF, vias per cut in kohm"]
    for corner, layers in estimates.items():
        for layer, (resistance, capacitance) in layers.items():
            wire_lines.append(f"set wire_rc({corner},{layer}) {{{resistance:.6e} {capacitance:.6e}}}")
        horizontal = [(l, s) for l, s in PLACEMENT_SHARES.items() if l in ("met1", "met3")]
        vertical = [(l, s) for l, s in PLACEMENT_SHARES.items() if l in ("met2", "met4")]
        for direction, shares in (("horizontal", horizontal), ("vertical", vertical)):
            total = sum(s for _, s in shares)
            resistance = sum(layers[l][0] * s for l, s in shares) / total
            capacitance = sum(layers[l][1] * s for l, s in shares) / total
            wire_lines.append(f"set wire_rc({corner},{direction}) {{{resistance:.6e} {capacitance:.6e}}}")
    for cut, resistance in cuts.items():
        wire_lines.append(f"set via_rc({cut}) {resistance / 1000:.6e}")
    (out / "wire_rc.tcl").write_text("\n".join(wire_lines) + "\n")

    with open(out / "dont_use.txt", "w") as handle:
        for name in sorted(dont_use):
            handle.write(f"{name}  # {dont_use[name]}\n")

    lines = [
        f"set tech(site) unithd",
        f"set tech(tech_lef) {tech_lef}",
        f"set tech(cell_lef) {cell_lef}",
        f"set tech(sram_lef) {tcl_list(sram_lefs)}",
        f"set tech(sram_lib) {tcl_list(sram_libs)}",
    ]
    lines += [f"set tech(lib_{role}) {path}" for role, path in libs.items()]
    lines += [f"set tech(rc_{corner}) {path}" for corner, path in rc_rules.items()]
    lines += [f"set tech(wire_rc) {(out / 'wire_rc.tcl').resolve()}"]
    lines += [
        f"set tech(dont_use) {tcl_list(sorted(dont_use))}",
        f"set tech(scan_cells) {tcl_list(scan_cells)}",
        f"set tech(scan_pairs) {tcl_list(f'{{{a} {b}}}' for a, b in scan_pairs)}",
        f"set tech(clock_buffers) {tcl_list(clock_buffers)}",
        f"set tech(clock_root) {clock_buffers[-1]}",
        f"set tech(hold_cells) {tcl_list(hold_cells)}",
        f"set tech(tie_cell) {ties[0]}",
        f"set tech(tie_high) HI",
        f"set tech(tie_low) LO",
        f"set tech(tap_cell) {taps[0]}",
        f"set tech(fill_cells) {tcl_list(fills)}",
        f"set tech(decap_cells) {tcl_list(decaps)}",
        f"set tech(diode_cell) {diodes[0]}",
        f"set tech(signal_layers) {tcl_list(SIGNAL_LAYERS)}",
        f"set tech(power_layers) {tcl_list(POWER_LAYERS)}",
    ]
    (out / "tech.tcl").write_text("\n".join(lines) + "\n")
    print(f"tech set-up in {out}: {len(dont_use)} cells barred, {len(scan_pairs)} scan pairs, "
          f"{len(sram_libs)} SRAM views, gate area taken off {diode_pins} diode pins")


if __name__ == "__main__":
    try:
        main()
    except (SetupError, OSError) as error:
        print(f"tech_setup: error: {error}", file=sys.stderr)
        sys.exit(1)
