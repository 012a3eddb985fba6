#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from scan_chains import read_netlist

OUTPUT_PINS = ("Y", "QN", "GCLK", "Q", "H", "L", "CON", "SN", "rd_out")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


def read_vcd(path, scope, wanted_time):
    """Values of the scope's own nets at the given time, the nets known before it, and when each first lost its value."""
    codes = defaultdict(list)
    path_now = []
    values = {}
    known_before = set()
    lost = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$scope"):
                path_now.append(line.split()[2])
            elif line.startswith("$upscope"):
                path_now.pop()
            elif line.startswith("$var") and ".".join(path_now) == scope:
                fields = line.split()
                width, code, name = int(fields[2]), fields[3], fields[4].lstrip("\\")
                bits = RANGE.match(fields[5]) if len(fields) > 6 else None
                if bits:
                    high, low = int(bits.group(1)), int(bits.group(2))
                    step = -1 if high >= low else 1
                    names = [f"{name}[{index}]" for index in range(high, low + step, step)]
                else:
                    names = [name] if width == 1 else [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
                codes[code].append(names)
            elif line.startswith("$enddefinitions"):
                break
        for line in vcd:
            if line.startswith("#"):
                time = int(line[1:])
                if time > wanted_time:
                    break
                continue
            if line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
                word = value
            elif line[0] == "b":
                word, code = line[1:].split()
            else:
                continue
            for names in codes.get(code, ()):
                word_full = word.rjust(len(names), "0" if word[0] == "1" else word[0])
                for name, bit in zip(names, word_full[-len(names):]):
                    values[name] = bit.lower()
                    if bit in "01":
                        known_before.add(name)
                    elif name in known_before and name not in lost:
                        lost[name] = time
    return values, known_before, lost


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--vcd", required=True, type=Path)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--time-ps", required=True, type=int)
    parser.add_argument("--net", required=True, nargs="+")
    args = parser.parse_args()

    _, cells, _ = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = name
    # FAN-IN CONE OF UNKNOWNS
    # Walk back from each unknown net through the cells whose inputs are unknown, across flops too.
    # Where every flop in the cone was known once, go back to the first of them to turn unknown.
    time = args.time_ps
    nets = [net.strip() for net in args.net]
    for _ in range(8):
        values, known_before, lost = read_vcd(args.vcd, args.scope, time)
        flops, memories, gates = unknown_cone(nets, values, cells, drivers)
        never_known = sorted(flop for flop in flops if qn(cells, flop) not in known_before)
        registers = Counter(re.sub(r"(\[\d+\])?\$.*$", "", flop).lstrip("\\") for flop in never_known)
        print(f"X CONE at {time} ps: {len(flops)} unknown flops, {len(never_known)} never known, "
              f"{len(gates)} clock gates, {len(memories)} SRAMs")
        for register, count in sorted(registers.items()):
            print(f"X NEVER KNOWN {register} ({count} bits)")
        for memory in sorted(memories):
            print(f"X SRAM {memory}")
        for gate in sorted(gates):
            print(f"X CLOCK GATE {gate}")
        if not flops and not memories:
            sys.exit("x cone: no unknown source found")
        if never_known or memories:
            return
        first = min(flops, key=lambda flop: lost.get(qn(cells, flop), time))
        time = lost.get(qn(cells, first), time) - 1
        print(f"X FIRST LOST {first} at {time + 1} ps")
        nets = [cells[first][1]["D"], cells[first][1]["CLK"]]


def qn(cells, flop):
    return cells[flop][1]["QN"].lstrip("\\")


def unknown_cone(nets, values, cells, drivers):
    def unknown(net):
        return values.get(net.lstrip("\\"), "x") in ("x", "z")

    flops = set()
    memories = set()
    gates = set()
    seen = set()
    stack = [net for net in nets if unknown(net)]
    while stack:
        net = stack.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        cell = drivers[net]
        master, pins, _ = cells[cell]
        if master.startswith("SDF"):
            flops.add(cell)
        elif master.startswith("fakeram"):
            memories.add(cell)
            continue
        elif master.startswith("ICG"):
            gates.add(cell)
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS and not pin.startswith("rd_out") and pin not in ("SI", "SE") and unknown(source):
                stack.append(source)
    return flops, memories, gates

if __name__ == "__main__":
    main()
