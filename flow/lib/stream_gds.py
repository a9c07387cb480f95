#!/usr/bin/env python3
"""Merge the routed DEF with the layouts of the kit's cells and the SRAM macros into one GDS."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and macros")
    args = parser.parse_args()

    for path in [args.def_file, args.lyt, *args.lef, *args.cells]:
        if not Path(path).is_file():
            print(f"stream_gds: missing {path}", file=sys.stderr)
            return 1

    # the technology's own LEF list names files beside the DEF, so every LEF is given here by its full path,
    # and the vias of the technology LEF are found wherever the DEF lies
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None or top.name != args.top:
        print(f"stream_gds: the DEF has no single top cell named {args.top}", file=sys.stderr)
        return 1
    used = {layout.cell(index).name for index in top.called_cells()}

    # each cell's own layout replaces its LEF view. the two macros share a few leaf cells of the same content,
    # which the later file overwrites.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    replaced = set()
    for gds in args.cells:
        source = db.Layout()
        source.read(gds)
        replaced |= {cell.name for cell in source.each_cell()} & used
        layout.read(gds, merge)

    # library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    missing = sorted(name for name in used if name not in replaced and not name.startswith("VIA_"))
    if missing:
        print(f"stream_gds: no layout for {len(missing)} cells, such as {missing[:5]}", file=sys.stderr)
        return 1

    # the port shapes are written on the pin datatype only; the decks read metal from the drawing datatype
    copied = 0
    for layer_number in METAL_LAYERS:
        source = layout.find_layer(layer_number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(layer_number, DRAWING_DATATYPE)
        shapes = top.shapes(source)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1

    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        print("stream_gds: the layout has no vias; the technology LEF was not read", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"stream_gds: {args.out}, {len(list(layout.each_cell()))} cells, {vias} via cells, {copied} pin shapes copied to drawing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
