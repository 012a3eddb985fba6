#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs, and the metal and via layers on which they differ."""
import argparse
import re
from collections import Counter

SHAPE = re.compile(r"\b(M\d+)\b")
VIA = re.compile(r"\b(VIA\d+|V\d+)\b")


def net_routes(path):
    routes = {}
    with open(path) as handle:
        inside = False
        name = None
        lines = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                lines = []
            elif name is not None:
                lines.append(line.strip())
            if line.rstrip().endswith(";") and name is not None:
                routes[name] = lines
                name = None
    return routes


def layers(lines):
    """Wire layers and via layers of a net's routing, each as a multiset of segments."""
    found = Counter()
    for line in lines:
        for via in VIA.findall(line):
            found[via] += 1
        body = VIA.sub("", line)
        for metal in SHAPE.findall(body)[:1]:
            found[metal] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the routed DEF before the change")
    parser.add_argument("--changed", required=True, help="the routed DEF after the change")
    args = parser.parse_args()
    start = net_routes(args.start)
    changed = net_routes(args.changed)
    if not start or not changed:
        raise SystemExit("eco_layers: a DEF has no NETS section")
    names = sorted(set(start) | set(changed))
    touched = Counter()
    differing = []
    for name in names:
        before = start.get(name, [])
        after = changed.get(name, [])
        if before == after:
            continue
        differing.append(name)
        old = layers(before)
        new = layers(after)
        for layer in set(old) | set(new):
            if old[layer] != new[layer] or sorted(l for l in before if layer in l) != sorted(l for l in after if layer in l):
                touched[layer] += 1
        print(f"NET {name}: {' '.join(sorted(set(old) | set(new)))}")
    print(f"ECO LAYERS {len(differing)} nets differ; layers touched (nets): "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(touched.items())))


if __name__ == "__main__":
    main()
