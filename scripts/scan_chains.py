#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")


def read_netlist(path):
    text = path.read_text()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins, match.span(3))
        for pin in ("Y", "QN", "GCLK", "Q", "H", "L"):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, pin)
    return text, cells, drivers


def trace_back(net, cells, drivers, through_gates=False):
    """Follow a net back through buffers and inverters to a flop output or a port."""
    inversions = 0
    for _ in range(256):
        if net not in drivers:
            return net, inversions
        name, pin = drivers[net]
        master, pins, _ = cells[name]
        if BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            net = pins["A"]
            inversions += 1
        elif through_gates and CLOCK_GATE.match(master):
            net = pins["CLK"]
        else:
            return (name, pin), inversions
    return None, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=int)
    parser.add_argument("--pclk-chains", required=True, type=int)
    parser.add_argument("--table", type=Path, help="length and parity of each chain, for $readmemh")
    parser.add_argument("--cut", help="CHAIN:POSITION, the flop whose scan input skips its predecessor")
    parser.add_argument("--cut-netlist", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"scan chains: no netlist {args.netlist}")
    text, cells, drivers = read_netlist(args.netlist)
    flops = sorted(name for name, (master, _, _) in cells.items() if SCAN_FLOP.match(master))
    if not flops:
        sys.exit(f"scan chains: no scan flops in {args.netlist}")
    faults = []

    # SCAN ENABLE AND CLOCK OF EVERY FLOP
    domain = {}
    for flop in flops:
        pins = cells[flop][1]
        source, inversions = trace_back(pins.get("SE", ""), cells, drivers)
        if source != "scan_en" or inversions % 2:
            faults.append(f"{flop}: SE comes from {source} with {inversions} inversions")
        root, _ = trace_back(pins.get("CLK", ""), cells, drivers, through_gates=True)
        domain[flop] = root if isinstance(root, str) else "?"

    # SUCCESSORS
    # Each scan input leads back to one flop output or scan input port; a second reader is a fault.
    successor = {}
    link_inversions = {}
    for flop in flops:
        source, inversions = trace_back(cells[flop][1].get("SI", ""), cells, drivers)
        key = source[0] if isinstance(source, tuple) else source
        if isinstance(source, tuple) and source[0] not in domain:
            faults.append(f"{flop}: SI comes from {source[0]}.{source[1]}, not a scan flop")
            continue
        if key in successor:
            faults.append(f"{key} feeds the scan inputs of both {successor[key]} and {flop}")
            continue
        successor[key] = flop
        link_inversions[flop] = inversions

    # CHAINS
    chains = []
    seen = Counter()
    for index in range(args.chains):
        port = f"scan_out[{index}]"
        if port not in drivers:
            faults.append(f"chain {index}: {port} has no driver")
            chains.append(None)
            continue
        last, out_inversions = trace_back(port, cells, drivers)
        last = last[0] if isinstance(last, tuple) else last
        order = []
        node = f"scan_in[{index}]"
        inversions = out_inversions
        while node in successor and len(order) <= len(flops):
            node = successor[node]
            order.append(node)
            seen[node] += 1
            inversions += 1 + link_inversions[node]
            if node == last:
                break
        if not order or order[-1] != last:
            faults.append(f"chain {index}: walked {len(order)} flops from scan_in[{index}] without reaching the driver of {port} ({last})")
            chains.append(None)
            continue
        domains = Counter(domain[flop] for flop in order)
        if len(domains) != 1:
            faults.append(f"chain {index}: crosses clock domains {dict(domains)}")
        if inversions % 2 != len(order) % 2:
            faults.append(f"chain {index}: {inversions} inversions over {len(order)} flops")
        chains.append((order, inversions % 2, domains.most_common(1)[0][0]))

    # COVERAGE AND DOMAIN COUNTS
    missing = [flop for flop in flops if seen[flop] == 0]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    traced = [chain for chain in chains if chain]
    pclk_count = sum(1 for chain in traced if chain[2] == "pclk")
    clk_count = sum(1 for chain in traced if chain[2] == "clk")
    if len(traced) == args.chains and (pclk_count, clk_count) != (args.pclk_chains, args.chains - args.pclk_chains):
        faults.append(f"{clk_count} chains on clk and {pclk_count} on pclk, not {args.chains - args.pclk_chains} and {args.pclk_chains}")

    for index, chain in enumerate(chains):
        if chain:
            order, parity, root = chain
            print(f"CHAIN {index} {root} length {len(order)} {'inverting' if parity else 'non-inverting'}")
    print(f"SCAN FLOPS {len(flops)} on {len(traced)} chains")

    # MUTATED COPY
    if args.cut:
        chain_index, position = (int(value) for value in args.cut.split(":"))
        order = chains[chain_index][0]
        flop = order[position]
        skipped_si = cells[order[position - 1]][1]["SI"]
        if skipped_si.startswith("\\"):
            skipped_si += " "
        start, end = cells[flop][2]
        body = re.sub(r"\.SI\(\s*(\\\S+ |[^()\s]*)\s*\)", lambda _: f".SI({skipped_si})", text[start:end])
        args.cut_netlist.parent.mkdir(parents=True, exist_ok=True)
        args.cut_netlist.write_text(text[:start] + body + text[end:])
        print(f"CUT chain {chain_index}: {flop} now takes the scan input of {order[position - 1]}")

    if args.table and len(traced) == args.chains:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text("".join(f"{(parity << 16) | len(order):08x}\n" for order, parity, _ in traced))

    for fault in faults:
        print(f"SCAN FAULT {fault}")
    if faults:
        sys.exit(1)
    print("SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
