#!/usr/bin/env python3
"""GDS of the routed block"""

import argparse
import os
import sys

import klayout.db as db

# layer numbers of sky130's metals and their pin datatype
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Give the reader the LEF files relative to the DEF's folder, where it
    # looks for them. Paths counted from elsewhere lose the vias with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    def_folder = os.path.dirname(os.path.abspath(args.def_file))
    options.lefdef_config.lef_files = [os.path.relpath(os.path.abspath(lef), def_folder) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    print(f"gds: reading {args.def_file}", flush=True)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        sys.exit("gds: the DEF read without vias, so the LEF files were not found")
    print(f"gds: {vias} via cells", flush=True)

    # replace the abstracts of the cells by their layouts
    abstracts = [cell for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
    for cell in abstracts:
        cell.clear()
    for gds in args.gds:
        print(f"gds: merging {gds}", flush=True)
        layout.read(gds)
    empty = sorted(cell.name for cell in abstracts if cell.is_empty() and cell.parent_cells() > 0)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, first {empty[:5]}")

    # Copy the block's pin shapes to the drawing datatype, so that they count
    # as metal and wires from above reach them.
    copied = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        shapes = top.shapes(pin_layer)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing_layer).insert(shape)
                copied += 1
    print(f"gds: {copied} pin shapes copied to the drawing layers", flush=True)

    # write the block alone
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()
    layout.write(args.out)
    print(f"gds: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
