#!/usr/bin/env python3
"""Main figures of one closing run, side by side with another, for a release's run record."""
import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("NAME", "SIGNOFF", "BUILD", "STEPS"),
                    help="a run's name, sign-off folder, design build folder and project step logs")
args = parser.parse_args()


def fail(message):
    sys.exit(f"release figures: {message}")


def figures_of(signoff, build, steps):
    signoff, build, steps = Path(signoff), Path(build), Path(steps)
    report = json.loads((signoff / "report.json").read_text())
    figures = report["figures"]
    out = {}
    out["cells at synthesis"] = f"{figures['synth_cells']:,.0f}"
    out["placed cells, utilization"] = f"{figures['placed_cells']:,.0f}, {figures['utilisation_pct']:.1f}%"
    out["setup at SS (func)"] = f"{figures['setup_slack_func_SS_ns'] * 1000:+.1f} ps"
    out["setup at FF (func)"] = f"{figures['setup_slack_func_FF_ns'] * 1000:+.1f} ps"
    out["hold at SS (func)"] = f"{figures['hold_slack_func_SS_ns'] * 1000:+.1f} ps"
    out["hold at FF (func)"] = f"{figures['hold_slack_func_FF_ns'] * 1000:+.1f} ps"

    # PORT HOLD
    # Sign-off's hold slack of every port at FF, as the views check lists it.
    # Release 1.6 reads the views back for each grade in a folder of the grade's name.
    ports = build / "views_check" / report["name"] / "ports_hold_FF.tsv"
    if not ports.exists():
        ports = build / "views_check" / "ports_hold_FF.tsv"
    slacks = [float(row["signoff_ps"]) for row in csv.DictReader(
        (line for line in ports.read_text().splitlines() if not line.startswith("#")), delimiter="\t")
        if row["signoff_ps"] not in ("", "none")]
    if not slacks:
        fail(f"no port hold slack in {ports}")
    out["hold at the ports (FF)"] = f"{min(slacks):+.1f} ps"
    out["bin rate (throughput run)"] = f"{figures['bench_bin_rate_pm']:.0f} per mille"
    out["shift setup at SS"] = f"{figures['setup_slack_shift_SS_ns'] * 1000:+.1f} ps"
    out["routed wire"] = f"{figures['wire_length_um']:,.0f} um"
    out["vias"] = f"{figures['vias']:,.0f}"

    # POWER
    split = subprocess.run([sys.executable, str(Path(__file__).with_name("power_split.py")), "--signoff", str(signoff)],
                           capture_output=True, text=True)
    if split.returncode:
        fail(split.stderr.strip() or split.stdout.strip())
    for line in split.stdout.splitlines()[1:]:
        part, value = line.split("\t")
        out["power: " + re.sub(r" \(.*", "", part)] = f"{float(value):.2f} mW"

    # DROP
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)", item["name"])
        if match:
            out[f"drop {match.group(1)}"] = item["text"].split(" (")[0].replace(" %", "%")

    # CLOCK TREE
    for line in (steps / "clock_trees.log").read_text().splitlines():
        fields = line.split()
        if fields[:3] == ["func", "slow", "clk"]:
            out["clk insertion / skew at SS"] = f"{fields[5]} / {fields[7]} ps"
    # OUTLINE AND SHARES
    floorplan = (steps / "floorplan.log").read_text()
    outline = re.search(r"outline: die ([\d.]+) x ([\d.]+) um, ([\d.]+) um2", floorplan)
    start = re.search(r"utilization at the floorplan: ([\d.]+)%", floorplan)
    if not outline or not start:
        fail(f"no outline or utilization in {steps / 'floorplan.log'}")
    out["die"] = f"{outline.group(1)} x {outline.group(2)} um, {float(outline.group(3)):,.1f} um2"
    out["utilization at the floorplan"] = f"{start.group(1)}%"
    vt = re.search(r"SLVT ([\d.]+)%", (steps / "vt_share.log").read_text())
    if not vt:
        fail(f"no SLVT share in {steps / 'vt_share.log'}")
    out["SLVT share"] = f"{vt.group(1)}%"
    shares = dict(re.findall(r"^(M[67]): \d+ straps take \d+ of \d+ tracks, ([\d.]+)%", (steps / "straps.log").read_text(), re.MULTILINE))
    if set(shares) != {"M6", "M7"}:
        fail(f"no M6 and M7 strap shares in {steps / 'straps.log'}")
    out["M6 / M7 strap share"] = f"{shares['M6']}% / {shares['M7']}%"

    # ENGINES
    means = re.findall(r"engine (\d): cell mean x ([\d.]+) um", floorplan)
    if len(means) < 3:
        fail(f"no engine means in {steps / 'floorplan.log'}")
    out["engine means (placement)"] = ", ".join(value for _, value in means[:3]) + " um"
    spares = (steps / "spares.log").read_text()
    if "spares check: passed" not in spares:
        fail(f"{steps / 'spares.log'} has no passing check")
    spares = spares.split("spares check: passed")[0]
    reach = [float(value) for value in re.findall(r"worst distance ([\d.]+) um", spares)]
    if not reach:
        fail(f"no spare distances in {steps / 'spares.log'}")
    out["spares' worst reach"] = f"{max(reach):.1f} um"
    return out


runs = [(name, figures_of(signoff, build, steps)) for name, signoff, build, steps in args.run]
keys = list(runs[0][1])
print("\t".join(["figure"] + [name for name, _ in runs]))
for key in keys:
    print("\t".join([key] + [figures.get(key, "-") for _, figures in runs]))
