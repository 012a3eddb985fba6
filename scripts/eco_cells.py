#!/usr/bin/env python3
"""Print every cell of the given Liberty files but those named, for a synthesis that may use only those."""
import re
import sys


def main():
    args = sys.argv[1:]
    if "--except" not in args or "--" not in args:
        sys.exit("usage: eco_cells.py --except CELL... -- LIB...")
    kept = set(args[args.index("--except") + 1:args.index("--")])
    libraries = args[args.index("--") + 1:]
    if not kept or not libraries:
        sys.exit("eco_cells: no cells or no libraries given")
    found = set()
    barred = []
    for path in libraries:
        with open(path) as handle:
            for name in re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M):
                if name in kept:
                    found.add(name)
                elif name not in barred:
                    barred.append(name)
    missing = kept - found
    if missing:
        sys.exit(f"eco_cells: not in the libraries: {' '.join(sorted(missing))}")
    print(" ".join(barred))


if __name__ == "__main__":
    main()
