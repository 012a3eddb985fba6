#!/usr/bin/env python3
import argparse
import json
import math
import sys
from pathlib import Path

from settings import lef_sizes, netlist_cells, read_settings
from units import unit_of

SITE_W = 0.054
ROW_H = 0.270
M4_PITCH = 0.048
M4_OFFSET = 0.012

WEST_PORTS = ["lv_", "qp_", "rq_"]
EAST_PORTS = ["bs_"]
NORTH_WEST_PORTS = ["apb_"]
NORTH_MIDDLE_PORTS = ["clk", "rst_n", "pclk", "presetn"]
NORTH_EAST_PORTS = ["scan_"]


def snap(value, grid, origin=0.0):
    return origin + round((value - origin) / grid) * grid


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil((value - origin) / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = lef_sizes(args.lef)
    macro_master = settings["MACRO_MASTER"]
    cells = netlist_cells(args.netlist, settings["DESIGN_NAME"])

    # AREA
    missing = sorted({master for master, _ in cells if master not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing)}")
    macros = [name for master, name in cells if master == macro_master]
    others = [name for master, name in cells if master != macro_master and sizes[master][1] > ROW_H * 1.5]
    if others:
        sys.exit(f"floorplan: unexpected blocks {others[:5]}")
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in cells if master != macro_master)
    macro_w, macro_h = sizes[macro_master]
    macro_area = len(macros) * macro_w * macro_h
    utilization = float(settings["CORE_UTILIZATION"]) / 100
    target = (cell_area + macro_area) / utilization

    margin_x = float(settings["CORE_MARGIN_X"])
    margin_y = float(settings["CORE_MARGIN_Y"])
    die_aspect = float(settings["DIE_ASPECT_RATIO"])
    die_area_max = float(settings.get("DIE_AREA_MAX") or "inf")

    # OUTLINE
    # Rows and sites fix the grid. With a core aspect ratio, of the four neighbouring sizes the one nearest the
    # target area is taken. Without one, the die keeps its own ratio on whole rows with the margins round the core,
    # the core takes the whole sites inside it, and of the row counts whose die meets the area goal the one
    # nearest the target is taken.
    if settings.get("CORE_ASPECT_RATIO"):
        aspect = float(settings["CORE_ASPECT_RATIO"])
        width0 = math.sqrt(target * aspect)
        choices = []
        for width in (math.floor(width0 / SITE_W) * SITE_W, math.ceil(width0 / SITE_W) * SITE_W):
            for height in (math.floor(width / aspect / ROW_H) * ROW_H, math.ceil(width / aspect / ROW_H) * ROW_H):
                choices.append((abs(width * height - target), width, height))
    else:
        choices = []
        for rows in range(1, 2000):
            height = rows * ROW_H
            die_h = height + 2 * margin_y
            die_w = snap(die_aspect * die_h, SITE_W)
            width = math.floor((die_w - 2 * margin_x) / SITE_W + 1e-9) * SITE_W
            if die_w * die_h <= die_area_max + 1e-6:
                choices.append((abs(width * height - target), width, height))
    if not choices:
        sys.exit(f"floorplan: no outline meets the die area goal of {die_area_max} um2")
    _, core_w, core_h = min(choices)
    print(f"floorplan: {target:.1f} um2 of core at {100 * utilization:.0f}% sizes the core {core_w:.3f} x {core_h:.3f} um "
          f"({round(core_w / SITE_W)} sites by {round(core_h / ROW_H)} rows)")
    # The outline is fixed at RTL freeze; later netlists keep it and only the utilization moves.
    if settings.get("CORE_SIZE"):
        core_w, core_h = (float(value) for value in settings["CORE_SIZE"].split())
    core = (margin_x, margin_y, margin_x + core_w, margin_y + core_h)

    # DIE
    # The die, which is the outline that the chip sees, keeps the aspect ratio. Its height is the core's
    # plus both margins, and the width left over goes to the east margin, so the core origin and the
    # bump lattice stay where the integration notes put them.
    die_h = core[3] + margin_y
    die_w = snap(die_aspect * die_h, SITE_W)
    if die_w - core[2] < margin_x - 1e-9:
        sys.exit(f"floorplan: a {die_aspect}:1 die of height {die_h:.3f} um leaves less than the east margin")
    if die_w * die_h > die_area_max + 1e-6:
        sys.exit(f"floorplan: the die of {die_w:.3f} x {die_h:.3f} um takes {die_w * die_h:.1f} um2, over {die_area_max} um2")
    die = (0.0, 0.0, die_w, die_h)

    # SRAM ROW
    # West to east: the controller's SRAM, then each engine's pair. A pair stands back to back
    # (pins outward) or face to face (pins inward, one channel between its halves). Each SRAM or pair is centred as
    # near its given centre as the channels allow. Every pin edge faces a channel of its own width, shared with at
    # most one other pin edge.
    engines = (len(macros) - 1) // 2
    if len(macros) != 2 * engines + 1 or engines < 1:
        sys.exit(f"floorplan: {len(macros)} SRAMs do not make 2N+1")
    channel = float(settings["MACRO_CHANNEL"])
    halo_x, halo_y = (float(value) for value in settings["MACRO_HALO"].split())
    facing = settings["SRAM_PAIR_PINS"]
    if facing not in ("outward", "inward"):
        sys.exit(f"floorplan: SRAM_PAIR_PINS is {facing}, not outward or inward")
    centres = [core[0] + float(value) for value in settings["SRAM_PAIR_CENTRES"].split()]
    if len(centres) != engines:
        sys.exit(f"floorplan: {len(centres)} pair centres for {engines} engines")
    inner = channel if facing == "inward" else 0.0
    pair_w = 2 * macro_w + inner
    # Nearest clearances: a pin edge needs a channel, an edge without pins only both halos.
    outer = channel if facing == "outward" else 2 * halo_x
    # The controller's SRAM faces east or west; a channel separates it from engine 0's pair where either edge has pins.
    controller_pins = settings["SRAM_CONTROLLER_PINS"]
    if controller_pins not in ("east", "west"):
        sys.exit(f"floorplan: SRAM_CONTROLLER_PINS is {controller_pins}, not east or west")
    controller_low = core[0] if controller_pins == "east" else snap_up(core[0] + channel, SITE_W, core[0])
    between = channel if controller_pins == "east" or facing == "outward" else 2 * halo_x
    controller = max(controller_low, snap(core[0] + float(settings["SRAM_CONTROLLER_CENTRE"]) - macro_w / 2, SITE_W, core[0]))
    lefts = []
    low = controller + macro_w + between
    for centre in centres:
        left = max(snap(centre - pair_w / 2, SITE_W, core[0]), snap_up(low, SITE_W, core[0]))
        lefts.append(left)
        low = left + pair_w + outer
    high = core[2] - (channel if facing == "outward" else halo_x)
    for index in reversed(range(engines)):
        right_edge = lefts[index] + pair_w
        if right_edge > high + 1e-9:
            lefts[index] -= snap_up(right_edge - high, SITE_W)
        high = lefts[index] - outer
    controller = min(controller, core[0] + math.floor((lefts[0] - between - macro_w - core[0]) / SITE_W + 1e-9) * SITE_W)
    if controller < controller_low - 1e-9:
        sys.exit(f"floorplan: the SRAM row does not fit the core width {core_w:.1f} um")
    slots = [(controller, core[1], "MY" if controller_pins == "east" else "R0")]
    for left in lefts:
        if facing == "outward":
            slots.append((left, core[1], "R0"))
            slots.append((left + macro_w, core[1], "MY"))
        else:
            slots.append((left, core[1], "MY"))
            slots.append((snap_up(left + macro_w + channel, SITE_W, core[0]), core[1], "R0"))
    row_top = core[1] + macro_h

    # Channels: the width in front of every pin edge, joined where two edges share one.
    fronts = []
    for x, _, orient in slots:
        if orient == "MY":
            fronts.append([x + macro_w, min(snap_up(x + macro_w + channel, SITE_W, core[0]), core[2])])
        else:
            fronts.append([core[0] + math.floor((x - channel - core[0]) / SITE_W + 1e-9) * SITE_W, x])
    fronts.sort()
    channels = []
    for left, right in fronts:
        if channels and left <= channels[-1][1] + 1e-9:
            channels[-1][1] = max(channels[-1][1], right)
        else:
            channels.append([left, right])
    # A channel ends at the SRAMs on either side, and between two facing edges it is the whole gap.
    for box in channels:
        for x, _, orient in slots:
            right_edge = x + macro_w
            if box[0] < right_edge <= box[1] or (orient == "MY" and 0 < box[0] - right_edge < channel + 1e-9):
                box[0] = right_edge
            if box[0] <= x < box[1] or (orient == "R0" and 0 < x - box[1] < channel + 1e-9):
                box[1] = x
    channels = [tuple(box) for box in channels]

    mouth = float(settings["MACRO_MOUTH"])
    blockages = [(left, core[1], right, row_top + mouth) for left, right in channels]

    # PINS
    # West pins stand above the SRAM row, and so do east pins where an SRAM reaches the east edge.
    # North pins are split round the middle: APB, then clock and resets, then scan, as shares of the core width.
    pin_low = snap_up(row_top + 2.0, M4_PITCH, M4_OFFSET)
    pin_high = snap(core[3] - 1.0, M4_PITCH, M4_OFFSET)
    spans = {
        "west": (pin_low, pin_high),
        "east": (pin_low if slots[-1][0] + macro_w + channel + halo_x > core[2] - 1e-9 else core[1] + 2.0, pin_high),
    }
    north = [float(value) for value in settings["NORTH_PIN_SPANS"].split()]
    if len(north) != 6 or north != sorted(north):
        sys.exit(f"floorplan: NORTH_PIN_SPANS needs three ordered spans, not {settings['NORTH_PIN_SPANS']}")
    for index, key in enumerate(("north_west", "north_middle", "north_east")):
        spans[key] = (core[0] + north[2 * index] * core_w, core[0] + north[2 * index + 1] * core_w)

    # PLACEMENT REGIONS
    # An engine's region is the column over its own pair: the pair's width and half the gap to each neighbour,
    # from the SRAM row to the north edge. The merge's region is a square on the east edge at the middle of the
    # bs_ pins, sized from its cell area at the planned utilization and cut out of the last column. The rest of
    # the core, west of the first column, is left to the intake, requantizer, rate controller, APB bank and
    # settings crossing, which the placer arranges between their ports, the controller's SRAM and the columns.
    region_utilization = float(settings["REGION_UTILIZATION"]) / 100
    unit_area = {}
    for master, name in cells:
        if master != macro_master:
            unit = unit_of(name)
            unit_area[unit] = unit_area.get(unit, 0.0) + sizes[master][0] * sizes[master][1]
    region_low = row_top + halo_y
    regions = []

    merge_side = snap_up(math.sqrt(unit_area["merge"] / region_utilization), ROW_H)
    merge_middle = (spans["east"][0] + spans["east"][1]) / 2
    merge_low = snap(merge_middle - merge_side / 2, ROW_H, core[1])
    merge_box = (snap(core[2] - merge_side, SITE_W, core[0]), merge_low, core[2], merge_low + merge_side)
    regions.append(("merge", r"^u_merge\.", [merge_box]))

    gaps = [lefts[index + 1] - (lefts[index] + pair_w) for index in range(engines - 1)]
    for index, left in enumerate(lefts):
        west = snap(left - (gaps[index - 1] / 2 if index else halo_x), SITE_W, core[0])
        east = snap(min(left + pair_w + (gaps[index] / 2 if index < engines - 1 else halo_x), core[2]), SITE_W, core[0])
        boxes = [(west, region_low, east, core[3])]
        if east > merge_box[0]:
            boxes = [(west, region_low, east, merge_box[1]),
                     (west, merge_box[1], merge_box[0], merge_box[3]),
                     (west, merge_box[3], east, core[3])]
        room = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        need = unit_area[f"engine {index}"] / region_utilization
        if need > room:
            sys.exit(f"floorplan: engine {index} needs {need:.0f} um2 at {100 * region_utilization:.0f}%, its column has {room:.0f} um2")
        regions.append((f"engine_{index}", rf"^g_eng\\?\[{index}\\?\]\.", boxes))

    summary = {
        "cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "target_core_area_um2": round(target, 3),
        "die": [round(value, 3) for value in die],
        "core": [round(value, 3) for value in core],
        "core_area_um2": round(core_w * core_h, 3),
        "utilization_pct": round(100 * (cell_area + macro_area) / (core_w * core_h), 2),
        "engines": engines,
        "macros": [[round(x, 3), round(y, 3), orient] for x, y, orient in slots],
        "pairs": [[round(left, 3), round(left + pair_w, 3)] for left in lefts],
        "channels": [[round(left, 3), round(right, 3)] for left, right in channels],
        "blockages": [[round(value, 3) for value in box] for box in blockages],
        "halo": [halo_x, halo_y],
        "pin_spans": {key: [round(low, 3), round(high, 3)] for key, (low, high) in spans.items()},
        "unit_area_um2": {unit: round(area, 1) for unit, area in sorted(unit_area.items())},
        "regions": {name: [[round(value, 3) for value in box] for box in boxes] for name, _, boxes in regions},
    }
    Path(args.json).write_text(json.dumps(summary, indent=2) + "\n")

    tcl = []
    tcl.append(f"initialize_floorplan -site {settings['PLACE_SITE']} "
               f"-die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}} "
               f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")
    tcl.append("")
    tcl.append("# SRAM ROW, WEST TO EAST")
    tcl.append("set sram_slots {")
    for x, y, orient in slots:
        tcl.append(f"  {{{x:.3f} {y:.3f} {orient}}}")
    tcl.append("}")
    tcl.append(f"set sram_halo {{{halo_x} {halo_y}}}")
    tcl.append("")
    tcl.append("# CHANNEL MOUTHS")
    tcl.append("set channel_blockages {")
    for box in blockages:
        tcl.append("  {" + " ".join(f"{value:.3f}" for value in box) + "}")
    tcl.append("}")
    tcl.append("")
    tcl.append("# PIN GROUPS: EDGE, LAYER, PORT PREFIXES, SPAN")
    tcl.append("set pin_groups {")
    for edge, layer, prefixes, span in (
            ("west", settings["IO_PLACER_H"], WEST_PORTS, spans["west"]),
            ("east", settings["IO_PLACER_H"], EAST_PORTS, spans["east"]),
            ("north", settings["IO_PLACER_V"], NORTH_WEST_PORTS, spans["north_west"]),
            ("north", settings["IO_PLACER_V"], NORTH_MIDDLE_PORTS, spans["north_middle"]),
            ("north", settings["IO_PLACER_V"], NORTH_EAST_PORTS, spans["north_east"])):
        tcl.append(f"  {{{edge} {layer} {{{' '.join(prefixes)}}} {span[0]:.3f} {span[1]:.3f}}}")
    tcl.append("}")
    tcl.append("")
    tcl.append("# PLACEMENT REGIONS: NAME, INSTANCE PATTERN, BOXES")
    tcl.append("set unit_regions {")
    for name, pattern, boxes in regions:
        boxes_text = " ".join("{" + " ".join(f"{value:.3f}" for value in box) + "}" for box in boxes)
        tcl.append(f"  {{{name} {{{pattern}}} {{{boxes_text}}}}}")
    tcl.append("}")
    Path(args.tcl).write_text("\n".join(tcl) + "\n")

    print(f"floorplan: cells {cell_area:.1f} um2, {len(macros)} SRAMs {macro_area:.1f} um2, "
          f"core {core_w:.3f} x {core_h:.3f} um ({core_w * core_h:.1f} um2), "
          f"die {die[2]:.3f} x {die[3]:.3f} um, utilization {summary['utilization_pct']}%")


if __name__ == "__main__":
    main()
