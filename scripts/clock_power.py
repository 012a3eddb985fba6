#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w", "clock_only_internal_w", "clock_only_total_w"]
PARTS = [
    ("tree", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("flop", "flop clock pins"),
    ("macro", "SRAM clock pins"),
]


def fail(message):
    sys.exit(f"clock power: {message}")


def read_table(path, columns, numeric):
    if not path.is_file():
        fail(f"no table {path}")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        rows = []
        for line, row in enumerate(reader, start=2):
            if None in row or any(row[column] is None for column in columns):
                fail(f"{path}:{line}: unparsed line")
            for column in numeric:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    fail(f"{path}:{line}: {column} is not a number: {row[column]!r}")
            rows.append(row)
    if not rows:
        fail(f"{path} is empty")
    return rows


def register_name(instance, spare_prefix):
    if instance.startswith(spare_prefix):
        return "(spare flops)"
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


def print_table(title, header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if side == "r" else str(cell).ljust(width) for cell, width, side in zip(row, widths, align)]
        print("  ".join(cells).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, type=Path, help="folder of the timer's tables")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--tolerance-mw", type=float, default=0.005)
    parser.add_argument("--max-load-share", type=float, default=0.10, help="most cycles in which a seldom-loaded register's output toggles")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    report_path = args.signoff / "report.json"
    if not report_path.is_file():
        fail(f"no {report_path}")
    figures = json.load(open(report_path)).get("figures", {})
    needed = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw"]
    missing = [name for name in needed if figures.get(name) is None]
    if missing:
        fail(f"{report_path} has no {', '.join(missing)}")

    instances = read_table(args.tables / "instances.tsv", ["instance", "cell", "kind", "clock", "gate"] + POWER_COLUMNS, POWER_COLUMNS)
    pins = read_table(args.tables / "pins.tsv", ["instance", "pin", "direction", "role", "density", "duty", "origin"], ["density", "duty"])

    by_kind = defaultdict(list)
    for row in instances:
        by_kind[row["kind"]].append(row)
    for kind in ("tree", "flop", "macro"):
        if not by_kind[kind]:
            fail(f"instances.tsv lists no {kind} cells")

    # ACTIVITY
    ports = {}
    clock_pin = {}
    pins_of = defaultdict(list)
    for row in pins:
        if row["role"] == "port":
            ports[row["pin"]] = row
        elif row["role"] == "clock":
            clock_pin[row["instance"]] = row
        else:
            pins_of[row["instance"]].append(row)
    for name, row in ports.items():
        if row["origin"] != "user" or row["density"] <= 0:
            fail(f"clock port {name} has no activity from the workload ({row['density']:g}, {row['origin']})")
    for row in by_kind["flop"] + by_kind["macro"]:
        if row["clock"] not in ports:
            fail(f"{row['instance']} is clocked from {row['clock']}, which pins.tsv does not list")
        if row["instance"] not in clock_pin:
            fail(f"pins.tsv has no clock pin for {row['instance']}")
    for row in by_kind["macro"]:
        pin = clock_pin[row["instance"]]
        if pin["origin"] != "user" or pin["density"] <= 0:
            fail(f"SRAM {row['instance']} has no clock-pin activity ({pin['density']:g}, {pin['origin']})")

    # CHECKS
    # The second run left every cell but the flops and SRAMs as it was, and took from those no more
    # internal power than they had.
    tolerance_w = args.tolerance_mw * 1e-3
    moved = sum(abs(row["clock_only_total_w"] - row["total_w"]) for row in instances if row["kind"] not in ("flop", "macro"))
    if moved > tolerance_w:
        fail(f"cells other than flops and SRAMs moved by {moved * 1e3:.4f} mW between the runs")
    for row in by_kind["flop"] + by_kind["macro"]:
        if row["clock_only_internal_w"] > row["internal_w"] * (1 + 1e-6) + 1e-15:
            fail(f"{row['instance']}: clock pin alone {row['clock_only_internal_w']:.4g} W exceeds its internal power {row['internal_w']:.4g} W")
    flop_internal = sum(row["internal_w"] for row in by_kind["flop"])
    flop_clock = sum(row["clock_only_internal_w"] for row in by_kind["flop"])
    data_toggles = any(pin["density"] > 0 for row in by_kind["flop"] for pin in pins_of[row["instance"]])
    if data_toggles and flop_clock >= flop_internal:
        fail("the flops' internal power did not drop with their data pins still, so the second run did not take")

    # The workload's power, as sign-off's report gives it without the SRAM budget.
    for column, figure in (("internal_w", "internal_power_mw"), ("switching_w", "switching_power_mw"), ("leakage_w", "leakage_power_mw")):
        total_mw = sum(row[column] for row in instances) * 1e3
        if abs(total_mw - figures[figure]) > args.tolerance_mw:
            fail(f"the cells' {column[:-2]} power adds to {total_mw:.4f} mW, sign-off reports {figures[figure]:.4f} mW")
    workload_mw = sum(row["total_w"] for row in instances) * 1e3
    signoff_workload_mw = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]

    # PARTS
    part_mw = defaultdict(float)
    part_count = defaultdict(int)
    roots = sorted(ports, key=lambda name: -ports[name]["density"])
    for kind, _ in PARTS:
        for row in by_kind[kind]:
            if kind in ("flop", "macro"):
                power = row["clock_only_internal_w"]
            else:
                power = row["total_w"]
            root = row["clock"]
            if root not in ports:
                fail(f"{row['instance']} is in the clock network of {root}, which pins.tsv does not list")
            part_mw[kind, root] += power * 1e3
            part_count[kind] += 1
    network_mw = sum(part_mw[kind, root] for kind in ("tree", "gate") for root in roots)
    if abs(network_mw - figures["clock_power_mw"]) > args.tolerance_mw:
        fail(f"clock tree and gates add to {network_mw:.4f} mW, sign-off's clock figure is {figures['clock_power_mw']:.4f} mW")
    flops_mw = sum(row["total_w"] for row in by_kind["flop"]) * 1e3
    if figures.get("sequential_power_mw") is not None and abs(flops_mw - figures["sequential_power_mw"]) > args.tolerance_mw:
        fail(f"the flops add to {flops_mw:.4f} mW, sign-off's sequential figure is {figures['sequential_power_mw']:.4f} mW")

    # SRAMS
    rows = []
    for row in sorted(by_kind["macro"], key=lambda row: row["instance"]):
        pin = clock_pin[row["instance"]]
        share = pin["density"] / ports[row["clock"]]["density"]
        rows.append([row["instance"], row["gate"] if row["gate"] != "-" else "none (free clock)", f"{100 * share:.1f}",
                     f"{row['total_w'] * 1e3:.3f}", f"{row['clock_only_internal_w'] * 1e3:.3f}"])
    views_mw = sum(row["total_w"] for row in by_kind["macro"]) * 1e3
    macro_clock_mw = sum(row["clock_only_internal_w"] for row in by_kind["macro"]) * 1e3
    rows.append(["total", "", "", f"{views_mw:.3f}", f"{macro_clock_mw:.3f}"])
    print_table(f"SRAM CLOCKS ({len(by_kind['macro'])} SRAMs; cycles of {roots[0]} in which the clock pin toggles)",
                ["SRAM", "clock gate", "cycles %", "view mW", "clock pin mW"], rows, "llrrr")

    # CLOCK POWER BY PART
    rows = []
    for kind, label in PARTS:
        rows.append([label, part_count[kind]] + [f"{part_mw[kind, root]:.3f}" for root in roots]
                    + [f"{sum(part_mw[kind, root] for root in roots):.3f}"])
    total_mw = sum(part_mw.values())
    rows.append(["total", sum(part_count.values())] + [f"{sum(part_mw[kind, root] for kind, _ in PARTS):.3f}" for root in roots]
                + [f"{total_mw:.3f}"])
    print_table("CLOCK POWER BY PART (mW, TT, workload)", ["part", "cells"] + roots + ["all"], rows, "lr" + "r" * (len(roots) + 1))

    rows = [
        ["workload, all cells and SRAM views", f"{workload_mw:.3f}", f"{signoff_workload_mw:.3f}"],
        ["clock tree and gates", f"{network_mw:.3f}", f"{figures['clock_power_mw']:.3f}"],
        ["flops' internal power, all pins", f"{flop_internal * 1e3:.3f}", ""],
        ["flops' internal power, clock pin alone", f"{flop_clock * 1e3:.3f}", ""],
    ]
    if figures.get("sequential_power_mw") is not None:
        rows.append(["flops, all power (sign-off's sequential figure)", f"{flops_mw:.3f}", f"{figures['sequential_power_mw']:.3f}"])
    print_table("AGAINST SIGN-OFF (mW; sign-off's SRAM budget left out)", ["figure", "here", "sign-off"], rows, "lrr")

    # SELDOM-LOADED REGISTERS ON THE FREE CLOCK
    groups = defaultdict(lambda: {"bits": 0, "clock_w": 0.0, "load": 0.0, "data": 0.0, "clock": set()})
    for row in by_kind["flop"]:
        if row["gate"] != "-":
            continue
        cycles_per_second = ports[row["clock"]]["density"] / 2
        outputs = [pin["density"] for pin in pins_of[row["instance"]] if pin["direction"] == "output"]
        data = [pin["density"] for pin in pins_of[row["instance"]] if pin["pin"] == "D"]
        if not outputs:
            fail(f"pins.tsv has no output pin for {row['instance']}")
        group = groups[register_name(row["instance"], args.spare_prefix)]
        group["bits"] += 1
        group["clock_w"] += row["clock_only_internal_w"]
        group["load"] = max(group["load"], max(outputs) / cycles_per_second)
        group["data"] = max(group["data"], max(data, default=0.0) / cycles_per_second)
        group["clock"].add(row["clock"])
    free_flops = sum(group["bits"] for group in groups.values())
    free_mw = sum(group["clock_w"] for group in groups.values()) * 1e3
    seldom = {name: group for name, group in groups.items() if group["load"] <= args.max_load_share and name != "(spare flops)"}
    seldom_mw = sum(group["clock_w"] for group in seldom.values()) * 1e3
    rows = []
    for name, group in sorted(seldom.items(), key=lambda item: -item[1]["clock_w"])[:args.top]:
        rows.append([name, ",".join(sorted(group["clock"])), group["bits"], f"{100 * group['load']:.2f}", f"{100 * group['data']:.2f}",
                     f"{group['clock_w'] * 1e6:.1f}"])
    title = (f"SELDOM-LOADED REGISTERS ON THE FREE CLOCK (output toggles in at most {100 * args.max_load_share:g}% of cycles in every bit; "
             f"top {args.top} of {len(seldom)}, {sum(group['bits'] for group in seldom.values())} flops, {seldom_mw:.3f} mW)")
    print_table(title, ["register", "clock", "flops", "Q toggles %", "D toggles %", "clock pin uW"], rows, "llrrrr")
    spares = groups.get("(spare flops)")
    print(f"Flops on the free clock: {free_flops}, clock pins {free_mw:.3f} mW. Gated flops: "
          f"{len(by_kind['flop']) - free_flops}, clock pins {flop_clock * 1e3 - free_mw:.3f} mW.")
    if spares:
        print(f"Spare flops on the free clock, left out above: {spares['bits']}, clock pins {spares['clock_w'] * 1e3:.3f} mW.")


if __name__ == "__main__":
    main()
