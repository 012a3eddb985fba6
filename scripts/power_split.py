#!/usr/bin/env python3
"""Power of a sign-off run split into logic, clock, SRAM views and the SRAM budget."""
import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off output folder")
parser.add_argument("--macro", default="fakeram_256x64")
parser.add_argument("--tolerance-mw", type=float, default=0.05)
args = parser.parse_args()

figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
missing = [name for name in needed if figures.get(name) is None]
if missing:
    sys.exit(f"power split: report.json has no {', '.join(missing)}")

# SRAM VIEWS
# The macros' own Liberty power, by instance, from the timer's power report.
macro_view = {}
with open(f"{args.signoff}/power/instances.tsv") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["cell"] == args.macro:
            macro_view[row["instance"]] = {key: float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
if not macro_view:
    sys.exit(f"power split: no {args.macro} in power/instances.tsv")

view_mw = sum(entry["total_w"] for entry in macro_view.values())
budget_mw = figures["macro_power_mw"] - view_mw
logic_mw = figures["sequential_power_mw"] + figures["combinational_power_mw"]
total_mw = logic_mw + figures["clock_power_mw"] + figures["macro_power_mw"]
if abs(total_mw - figures["power_mw"]) > args.tolerance_mw:
    sys.exit(f"power split: parts add to {total_mw:.3f} mW, sign-off reports {figures['power_mw']:.3f} mW")
if budget_mw < 0:
    sys.exit(f"power split: the SRAM views ({view_mw:.3f} mW) exceed sign-off's macro power ({figures['macro_power_mw']:.3f} mW)")

# TABLE
count = len(macro_view)
internal = sum(entry["internal_w"] for entry in macro_view.values())
leakage = sum(entry["leakage_w"] for entry in macro_view.values())
print(f"part\tmW")
print(f"logic (registers, their clock pins included, and gates)\t{logic_mw:.2f}")
print(f"clock tree and gates\t{figures['clock_power_mw']:.2f}")
print(f"SRAM views ({count} x {view_mw / count:.3f}; internal {internal:.2f}, leakage {leakage:.2f})\t{view_mw:.2f}")
print(f"SRAM budget ({count} x {budget_mw / count:.3f})\t{budget_mw:.2f}")
print(f"total\t{figures['power_mw']:.2f}")
