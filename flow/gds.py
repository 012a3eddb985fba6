#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
ABOVE_M7 = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95, "Pad": 96}
DRAWING = 0
PIN = 251
LABEL = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tech", required=True, type=Path, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--gds", nargs="+", required=True, type=Path, help="cell layouts to merge")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout in the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # The technology gives the layer map; LEF paths are made absolute, since the .lyt counts them from the DEF.
    technology = db.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path.resolve()) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELLS FROM THE KIT
    # The LEF abstracts are emptied and the kit's layouts take their place; vias made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(str(path))

    # TOP-LEVEL PINS
    # The kit's cells draw each pin on the metal and on the pin datatype with its label there, so the
    # block's own pins and labels follow the same form.
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            if not shape.is_text():
                top.shapes(drawing).insert(shape)
        label = layout.find_layer(number, LABEL)
        if label is not None:
            for shape in top.shapes(label).each():
                if shape.is_text():
                    top.shapes(pin).insert(shape)
            top.shapes(label).clear()

    # LAYOUT OF THE BLOCK ALONE
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name not in args.black_box:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    for name, number in ABOVE_M7.items():
        for datatype in range(256):
            index = result.find_layer(number, datatype)
            if index is not None and not result.top_cell().bbox_per_layer(index).empty():
                print(f"gds: shapes on {name} ({number}/{datatype}), above M7")
                errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, {args.out} not written")

    result.write(str(args.out))
    cells = sum(1 for _ in result.each_cell())
    print(f"gds: {args.out} with {cells} cells, black boxes {' '.join(args.black_box) or 'none'}")


if __name__ == "__main__":
    main()
