#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Taps, fillers and decaps carry no logic and stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--max-pct", required=True, type=float)
    args = parser.parse_args()

    text = args.def_file.read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit(f"vt share: no COMPONENTS in {args.def_file}")
    components = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.MULTILINE)
    if len(components) != int(section.group(1)):
        sys.exit(f"vt share: read {len(components)} of {section.group(1)} components")

    counts = Counter()
    unknown = 0
    for master in components:
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] += 1
        elif not master.startswith("fakeram"):
            unknown += 1
    if unknown:
        sys.exit(f"vt share: {unknown} cells of no known flavour")
    total = sum(counts.values())
    if not total:
        sys.exit("vt share: no standard cells")
    share = 100.0 * counts["SL"] / total
    print(f"LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} of {total} cells: SLVT {share:.1f}% "
          f"(limit {args.max_pct:.0f}%)")
    if share > args.max_pct:
        print("FAIL SLVT share over the limit")
        sys.exit(1)
    print("PASS SLVT share")


if __name__ == "__main__":
    main()
