#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([\w$]+)\s*;")


def block_ports(netlist, module):
    header = re.compile(rf"^module\s+{re.escape(module)}\s*\(")
    ports = None
    names = []
    declared = {}
    with open(netlist) as text:
        for line in text:
            if ports is None:
                if header.match(line):
                    ports = line[line.index("(") + 1:]
                    if ";" in ports:
                        names = re.findall(r"[\w$]+", ports[:ports.index(";")])
                        ports = ""
                continue
            if not names:
                ports += line
                if ";" in line:
                    names = re.findall(r"[\w$]+", ports[:ports.index(";")])
                continue
            match = DECLARATION.match(line)
            if match:
                direction, width, name = match.groups()
                declared[name] = (direction, (width or "").replace(" ", ""))
                continue
            if line.strip() and not line.lstrip().startswith("//"):
                break
    if ports is None:
        sys.exit(f"wrapper: no module {module} in {netlist}")
    if not names:
        sys.exit(f"wrapper: unread port list of {module}")
    missing = [name for name in names if name not in declared]
    if missing:
        sys.exit(f"wrapper: ports without a direction: {' '.join(missing)}")
    extra = [name for name in declared if name not in names]
    if extra:
        sys.exit(f"wrapper: declared but not in the port list: {' '.join(extra)}")
    return [(name, *declared[name]) for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.module)
    lines = [f"module {args.top} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, _, _ in ports)
    lines.append(f"  {args.module} {args.instance} (\n{connections}\n  );")
    lines.append("endmodule")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports of {args.module} in {args.out}")


if __name__ == "__main__":
    main()
