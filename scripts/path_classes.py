#!/usr/bin/env python3
"""Groups the failing setup paths of a timing report by the registers they start and end at."""
import argparse
import re
import sys
from collections import defaultdict

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
LINE = re.compile(r"^\s*(\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
NETWORK = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)")

# CLASSES
# Register names lose their bit and engine indices, and a port becomes its bus.
def register(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"/\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def unit(name):
    parts = name.split(".")
    if parts[0].startswith("g_eng"):
        return "engine " + (parts[2] if len(parts) > 3 else "engine")
    if len(parts) == 1:
        return "port " + re.sub(r"_.*", "_", parts[0])
    return parts[0]


def parse(text):
    paths = []
    current = None
    for line in text.splitlines():
        match = PATH_START.match(line)
        if match:
            current = {"start": match.group(1), "cells": 0, "wire": 0.0, "cell": 0.0,
                       "latency": [], "launch": None, "arrival": None, "slack": None}
            paths.append(current)
            continue
        if current is None:
            continue
        match = PATH_END.match(line)
        if match:
            current["end"] = match.group(1)
            continue
        match = NETWORK.match(line)
        if match:
            current["latency"].append(float(match.group(1)))
            continue
        match = LINE.match(line)
        if match and current["slack"] is None and "arrival_done" not in current:
            delay = float(match.group(2))
            time = float(match.group(3))
            pin = match.group(4)
            if current["launch"] is None:
                current["launch"] = time
            elif match.group(1):
                current["cell"] += delay
                current["cells"] += 1
            else:
                current["wire"] += delay
            current["arrival"] = time
            continue
        if "data arrival time" in line:
            current["arrival_done"] = True
            continue
        match = SLACK.match(line)
        if match:
            current["slack"] = float(match.group(1))
    for path in paths:
        if path["slack"] is None or "end" not in path:
            sys.exit(f"path classes: unparsed path from {path['start']}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--paths", help="write each path as a TSV row here")
    args = parser.parse_args()
    paths = parse(open(args.report).read())
    if not paths:
        sys.exit("path classes: no path in the report")
    classes = defaultdict(list)
    for path in paths:
        key = (unit(path["start"]), register(path["start"]), register(path["end"]))
        classes[key].append(path)
    if args.paths:
        with open(args.paths, "w") as out:
            out.write("slack_ps\tstart\tend\tstages\tcell_ps\twire_ps\tskew_ps\n")
            for path in paths:
                skew = path["latency"][0] - path["latency"][1] if len(path["latency"]) == 2 else 0.0
                out.write(f"{path['slack']:.1f}\t{path['start']}\t{path['end']}\t{path['cells']}\t"
                          f"{path['cell']:.1f}\t{path['wire']:.1f}\t{skew:.1f}\n")
    print("unit\tstart\tend\tendpoints\tworst_ps\ttns_ps\tstages\twire_pct\tlaunch_late_ps")
    for key, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        tns = sum(min(p["slack"], 0.0) for p in members)
        logic = worst["cell"] + worst["wire"]
        skew = worst["latency"][0] - worst["latency"][1] if len(worst["latency"]) == 2 else 0.0
        print(f"{key[0]}\t{key[1]}\t{key[2]}\t{len(members)}\t{worst['slack']:.1f}\t{tns:.1f}\t"
              f"{worst['cells']}\t{100.0 * worst['wire'] / logic if logic else 0.0:.1f}\t{skew:.1f}")


if __name__ == "__main__":
    main()
