#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

from settings import lef_sizes, netlist_cells, read_settings

UNITS = [
    (r"^g_eng\\?\[(\d+)\\?\]\.", "engine {}"),
    (r"^u_rc\.", "rate controller"),
    (r"^u_intake\.", "intake"),
    (r"^u_rq\.", "requantizer"),
    (r"^u_merge\.", "merge"),
    (r"^u_apb\.", "APB"),
    (r"^u_cfg\.", "settings crossing"),
    (r"^u_west\.", "store bus"),
    (r"^u_(sync|rst)_?\w*\.", "synchronizers"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    settings = read_settings(args.config)
    sizes = lef_sizes(args.lef)
    macro = settings["MACRO_MASTER"]

    count = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    srams = defaultdict(int)
    for master, name in netlist_cells(args.netlist, settings["DESIGN_NAME"]):
        unit = unit_of(name)
        if master == macro:
            srams[unit] += 1
            continue
        width, height = sizes[master]
        count[unit] += 1
        area[unit] += width * height
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1

    units = sorted(set(count) | set(srams))
    print(f"{'unit':<18}{'cells':>8}{'flops':>8}{'area um2':>11}{'SRAMs':>7}")
    for unit in units:
        print(f"{unit:<18}{count[unit]:>8}{flops[unit]:>8}{area[unit]:>11.1f}{srams[unit]:>7}")
    print(f"{'total':<18}{sum(count.values()):>8}{sum(flops.values()):>8}{sum(area.values()):>11.1f}{sum(srams.values()):>7}")


if __name__ == "__main__":
    main()
