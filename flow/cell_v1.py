#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db

V1 = (21, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", nargs="+", required=True, type=Path)
    parser.add_argument("--edge", type=float, default=0.045, help="reach from the rails, um")
    parser.add_argument("--height", type=float, default=0.27, help="row height, um")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # The LEF abstracts leave out some V1 cuts near the rails, so they are read from the cells' layouts.
    lines = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(str(path))
        layer = layout.find_layer(*V1)
        if layer is None:
            continue
        for cell in layout.each_cell():
            boxes = []
            for shape in cell.shapes(layer).each():
                box = shape.bbox().to_dtype(layout.dbu)
                if box.bottom < args.edge or box.top > args.height - args.edge:
                    boxes.append(f"{{{round(box.left * 1000)} {round(box.bottom * 1000)} "
                                 f"{round(box.right * 1000)} {round(box.top * 1000)}}}")
            if boxes:
                lines.append(f"dict set ::cell_v1 {cell.name} {{{' '.join(boxes)}}}")
    args.out.write_text("set ::cell_v1 [dict create]\n" + "\n".join(lines) + "\n")
    print(f"cell V1: {len(lines)} cells with cuts near their rails, in {args.out}")


if __name__ == "__main__":
    main()
