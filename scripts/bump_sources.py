#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Bump grid in block coordinates, from the integration notes: both rails at a 50 um pitch,
# VDD bumps at (15, 12) um and VSS bumps at (40, 37) um plus whole pitches.
PITCH = 50.0
ORIGINS = {"VDD": (15.0, 12.0), "VSS": (40.0, 37.0)}


def m7_straps(text, net, dbu):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit("bumps: no SPECIALNETS in the DEF")
    body = re.search(rf"^\s*- {net} .*?;\s*$", section.group(1), re.MULTILINE | re.DOTALL)
    if not body:
        sys.exit(f"bumps: no special net {net}")
    straps = []
    for x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body.group(0)):
        if x2 in ("*", x1):
            low, high = sorted((int(y1), int(y2 if y2 != "*" else y1)))
            straps.append((int(x1) / dbu, low / dbu, high / dbu))
    if not straps:
        sys.exit(f"bumps: {net} has no M7 straps")
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--shift", nargs=2, type=float, default=[0.0, 0.0], metavar=("DX", "DY"),
                        help="shift of the bump grid against the block, um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.def_file.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    lines = [f"# {args.title}", "[power]", 'mode = "func"', 'workload = "test=workload"']
    for net, (origin_x, origin_y) in ORIGINS.items():
        straps = m7_straps(text, net, dbu)
        points = []
        x0 = (origin_x + args.shift[0]) % PITCH
        y0 = (origin_y + args.shift[1]) % PITCH
        y = y0
        reach = min(abs(a[0] - b[0]) for a in straps for b in straps if a is not b) / 2 if len(straps) > 1 else 0.0
        skipped = 0
        while y <= die[3]:
            x = x0
            while x <= die[2]:
                # A bump feeds the grid only where it stands over one of its own straps.
                strap_x, low, high = min(straps, key=lambda strap: abs(strap[0] - x))
                if abs(strap_x - x) <= reach and low <= y <= high:
                    points.append(f'["M7", {strap_x:.3f}, {y:.3f}]')
                else:
                    skipped += 1
                x += PITCH
            y += PITCH
        lines.append(f"sources.{net} = [{', '.join(points)}]")
        print(f"{net}: {len(points)} feed points, {skipped} bumps off the straps")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
