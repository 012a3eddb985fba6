#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# GDS layer numbers of the layers that the reduced stack removes.
ABOVE_M7_GDS = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95, "Pad": 96}
ABOVE_M7_DEF = ("V7", "M8", "V8", "M9", "V9", "Pad")


def lef_layer(tech, name):
    block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}", tech, re.MULTILINE | re.DOTALL)
    if not block:
        sys.exit(f"straps: no layer {name} in the technology LEF")
    # Comments and LEF58 properties out, so that only the layer's own statements are read.
    body = re.sub(r'"[^"]*"', "", re.sub(r"#[^\n]*", "", block.group(1)))
    direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
    width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.MULTILINE).group(1))
    return direction, width, spacing_table(body, name)


def spacing_table(body, name):
    table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
    if not table:
        sys.exit(f"straps: {name} has no SPACINGTABLE PARALLELRUNLENGTH in the technology LEF")
    head, *rows = re.split(r"\bWIDTH\b", table.group(1))
    lengths = [float(value) for value in head.split()]
    widths = []
    for row in rows:
        width, *spacings = [float(value) for value in row.split()]
        if len(spacings) != len(lengths):
            sys.exit(f"straps: {name} spacing table row WIDTH {width} has {len(spacings)} entries for {len(lengths)} lengths")
        widths.append((width, spacings))
    if not lengths or not widths:
        sys.exit(f"straps: {name} spacing table is empty")
    return lengths, widths


def table_spacing(table, width, length, name):
    lengths, widths = table
    rows = [spacings for low, spacings in widths if width > low or low == 0]
    columns = [index for index, low in enumerate(lengths) if length > low or low == 0]
    if not rows or not columns:
        sys.exit(f"straps: {name} spacing table has no entry for width {width} and run length {length}")
    return rows[-1][columns[-1]]


def core_box(text):
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE)
    if not rows:
        sys.exit("straps: no rows in the DEF")
    heights = sorted({int(y) for _, y, *_ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:]))
    x_low = min(int(x) for x, *_ in rows)
    x_high = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows)
    return x_low, heights[0], x_high, heights[-1] + height


def tracks(text, layer, axis, low, high):
    found = []
    for start, count, step in re.findall(rf"^TRACKS {axis} (\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.MULTILINE):
        found += [int(start) + index * int(step) for index in range(int(count))]
    return sorted(track for track in set(found) if low <= track <= high)


def straps(text, layer, horizontal):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit("straps: no SPECIALNETS in the DEF")
    found = []
    pattern = rf"(?:ROUTED|NEW) {layer} (\d+)(?: \+ SHAPE \w+)? \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
    for width, x1, y1, x2, y2 in re.findall(pattern, section.group(1)):
        if horizontal:
            if y2 != "*" and y2 != y1:
                continue
            length = abs(int(x2) - int(x1)) if x2 != "*" else 0
            found.append((int(y1), int(width), length))
        else:
            if x2 != "*" and x2 != x1:
                continue
            length = abs(int(y2) - int(y1)) if y2 != "*" else 0
            found.append((int(x1), int(width), length))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--max-pct", required=True, type=float)
    args = parser.parse_args()

    text = args.def_file.read_text()
    tech = args.tech_lef.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x_low, y_low, x_high, y_high = core_box(text)
    failures = []

    # STRAP TRACK SHARE
    # A track is taken where a strap, widened by its spacing and half a wire, covers its centre line.
    # The spacing is the layer's table entry for the strap's width and length, not the single SPACING.
    for layer in args.layers:
        direction, width, table = lef_layer(tech, layer)
        horizontal = direction == "HORIZONTAL"
        centres = tracks(text, layer, "Y" if horizontal else "X", y_low if horizontal else x_low,
                         y_high if horizontal else x_high)
        if not centres:
            sys.exit(f"straps: no {layer} tracks in the core")
        spans = []
        for centre, strap_width, length in straps(text, layer, horizontal):
            spacing = table_spacing(table, max(strap_width / dbu, width), length / dbu, layer)
            reach = strap_width / 2 + (spacing + width / 2) * dbu
            spans.append((centre - reach, centre + reach))
        if not spans:
            sys.exit(f"straps: no {layer} straps found")
        taken = sum(1 for track in centres if any(low < track < high for low, high in spans))
        share = 100.0 * taken / len(centres)
        print(f"{layer}: {len(spans)} straps take {taken} of {len(centres)} tracks, {share:.1f}% (limit {args.max_pct:.0f}%)")
        if share > args.max_pct:
            failures.append(f"{layer} straps take {share:.1f}% of the tracks")

    # NOTHING ABOVE M7
    above = []
    for layer in ABOVE_M7_DEF:
        hits = len(re.findall(rf"(?:ROUTED|NEW|LAYER) {layer}\b", text))
        if hits:
            above.append(f"DEF has {hits} shapes or pins on {layer}")
    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        for name, number in ABOVE_M7_GDS.items():
            if info.layer == number and not top.bbox_per_layer(info_index).empty():
                above.append(f"GDS has shapes on {name} ({info.layer}/{info.datatype})")
    print(f"layers above M7: {len(above)} faults in the DEF and GDS")
    failures += above

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS strap shares and top layer")


if __name__ == "__main__":
    main()
