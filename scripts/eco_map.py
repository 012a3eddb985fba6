#!/usr/bin/env python3
"""Functional ECO onto spare cells: find what changed between the routed netlist and the
resynthesized one, rebuild it from spare cells of the routed layout, and write the edits."""
import argparse
import json
import math
import re
import sys
from collections import defaultdict, deque

import numpy as np

WIDTH = 16384
BLOCK = 512
MASK = (1 << WIDTH) - 1
RARE = 24
SCAN_ENABLE = "scan_en"


# LIBERTY
PREFIX = "eco"

def liberty_cells(paths, wanted, macros):
    """Pin directions and output functions of the wanted cells."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block_at(text, match.end() - 1)
            cell = {"pins": {}, "functions": {}, "kind": "logic"}
            if name in macros:
                cell["kind"] = "macro"
                for group in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                    group_body = block_at(body, group.end() - 1)
                    direction = re.search(r"direction\s*:\s*(\w+)", group_body).group(1)
                    if group.group(1) == "pin":
                        cell["pins"][group.group(2)] = direction
                    else:
                        for bit in range(256):
                            cell["pins"][f"{group.group(2)}[{bit}]"] = direction
                cells[name] = cell
                continue
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell["kind"] = "gate"
            elif re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
                cell["kind"] = "flop"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                top = re.sub(r"\{[^{}]*\}", "", pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", top)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", top)
                if function and cell["kind"] == "logic":
                    cell["functions"][pin.group(1)] = function.group(1)
            cells[name] = cell
    missing = set(wanted) - set(cells)
    if missing:
        sys.exit(f"eco_map: no Liberty model for {' '.join(sorted(missing))}")
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty block")


def compile_function(text):
    """Liberty boolean expression to Python over big integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expr_or()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def expr_xor():
        left = primary()
        while peek() == "^":
            take()
            left = f"({left} ^ {primary()})"
        return left

    def expr_and():
        left = expr_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {expr_xor()})"
        return left

    def expr_or():
        left = expr_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {expr_and()})"
        return left

    code = expr_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return eval(f"lambda v, M: {code}")


# NETLIST
class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.insts = {}       # name -> [cell, {pin: net}]
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[\[\]():;,.{}=#]", text)
    netlist = Netlist()
    netlist.path = path
    netlist.escaped = set()
    index = 0

    def name_at(i):
        token = tokens[i]
        return token[1:] if token.startswith("\\") else token

    def net_ref(i):
        """A net reference at i; returns (name, next index)."""
        token = tokens[i]
        if re.match(r"\d+'b[01]$", token):
            return ("1'b1" if token.endswith("1") else "1'b0"), i + 1
        if token == "{":
            raise ValueError(f"{path}: concatenation in a connection is not read")
        name = name_at(i)
        if tokens[i].startswith("\\"):
            netlist.escaped.add(name)
        if i + 1 < len(tokens) and tokens[i + 1] == "[" and not tokens[i].startswith("\\"):
            return f"{name}[{tokens[i + 2]}]", i + 4
        return name, i + 1

    while index < len(tokens):
        token = tokens[index]
        if token in ("module", "endmodule"):
            if token == "module":
                while tokens[index] != ";":
                    index += 1
            index += 1
            continue
        if token in ("input", "output", "wire"):
            index += 1
            low = high = None
            if tokens[index] == "[":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                index += 5
            names = []
            while tokens[index] != ";":
                if tokens[index] != ",":
                    names.append(name_at(index))
                index += 1
            index += 1
            for name in names:
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                if token == "input":
                    netlist.inputs += bits
                elif token == "output":
                    netlist.outputs += bits
            continue
        if token == "assign":
            left, index = net_ref(index + 1)
            if tokens[index] != "=":
                raise ValueError(f"{path}: assign not read near {left}")
            right, index = net_ref(index + 1)
            if tokens[index] != ";":
                raise ValueError(f"{path}: assign not read near {left}")
            index += 1
            netlist.alias[left] = right
            continue
        # cell instance
        cell = name_at(index)
        inst = name_at(index + 1)
        if tokens[index + 2] != "(":
            raise ValueError(f"{path}: cannot read statement at {cell} {inst}")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise ValueError(f"{path}: named connections only, at {inst}")
            pin = tokens[index + 1]
            if tokens[index + 3] == ")":
                index += 4
                continue
            if tokens[index + 3] == "{":
                # a bus pin, most significant bit first
                members = []
                index += 4
                while tokens[index] != "}":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    member, index = net_ref(index)
                    members.append(member)
                for bit, member in enumerate(reversed(members)):
                    pins[f"{pin}[{bit}]"] = member
                index += 2
                continue
            net, index = net_ref(index + 3)
            if tokens[index] != ")":
                raise ValueError(f"{path}: bus connection at {inst}.{pin} is not read")
            pins[pin] = net
            index += 1
        index += 2
        netlist.insts[inst] = [cell, pins]
    # resolve aliases once
    for inst in netlist.insts.values():
        inst[1] = {pin: netlist.net(net) for pin, net in inst[1].items()}
    return netlist


def register_key(name):
    if name.startswith(PREFIX + "_flop_"):
        name = name[len(PREFIX + "_flop_"):]
    return name.split("$")[0]


# SIMULATION MODEL
class Model:
    """One netlist with its cells classified, driven by shared random variables."""

    def __init__(self, netlist, cells, programmable, variables):
        self.netlist = netlist
        self.cells = cells
        self.programmable = programmable
        self.variables = variables
        self.build()

    def build(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.flops = {}
        self.gates = {}
        for name, (cell, pins) in self.netlist.insts.items():
            info = self.cells.get(cell)
            if info is None:
                continue
            for pin, net in pins.items():
                direction = info["pins"].get(pin, "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if info["kind"] == "flop":
                self.flops[register_key(name)] = name
            elif info["kind"] == "gate":
                self.gates[name] = pins
        self.functions = {}
        for cell, info in self.cells.items():
            for pin, text in info["functions"].items():
                self.functions[(cell, pin)] = compile_function(text)

    def source_value(self, name, pin):
        """Value of an output that no function gives: flop, macro, programmable tie."""
        cell, pins = self.netlist.insts[name]
        info = self.cells[cell]
        if info["kind"] == "flop":
            return self.variables.get(("flop", register_key(name), pin))
        key = programmable_key(name, self.programmable)
        if key:
            return self.variables.get(("bit", key))
        return self.variables.get(("macro", name, pin))

    def simulate(self, forced=None):
        values = {"1'b0": 0, "1'b1": MASK}
        for port in self.netlist.inputs:
            values[self.netlist.net(port)] = 0 if port == SCAN_ENABLE else self.variables.get(("port", port))
        if forced:
            values.update(forced)
        self.values = values
        for net in list(self.driver):
            self.value(net)
        return values

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                values[current] = self.variables.get(("open", current))
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.netlist.insts[name]
            function = self.functions.get((cell, pin))
            if function is None:
                values[current] = self.source_value(name, pin)
                stack.pop()
                continue
            waiting = [other for other_pin, other in pins.items()
                       if other_pin != pin and self.cells[cell]["pins"].get(other_pin) != "output" and other not in values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {other_pin: values[other] for other_pin, other in pins.items()
                      if self.cells[cell]["pins"].get(other_pin) != "output"}
            values[current] = function(inputs, MASK) & MASK
            stack.pop()
        return values[net]

    def enable_of(self, flop_name):
        """The clock-gate enables on a flop's clock path, and the gates themselves."""
        cell, pins = self.netlist.insts[flop_name]
        net = pins.get("CLK")
        enable = MASK
        gates = []
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                break
            name, pin = source
            gate_cell, gate_pins = self.netlist.insts[name]
            info = self.cells[gate_cell]
            if info["kind"] == "gate":
                enable &= self.value(gate_pins["ENA"]) | self.value(gate_pins.get("SE", "1'b0"))
                gates.append(name)
                net = gate_pins["CLK"]
            elif len([p for p in gate_pins if info["pins"].get(p) != "output"]) == 1 and info["kind"] == "logic":
                net = [n for p, n in gate_pins.items() if info["pins"].get(p) != "output"][0]
            else:
                break
        return enable, gates

    def observe(self):
        """Next state of every register (as QN), every output port and every macro input."""
        points = {}
        for key, name in self.flops.items():
            cell, pins = self.netlist.insts[name]
            enable, _ = self.enable_of(name)
            data = self.value(pins["D"]) if "D" in pins else self.variables.get(("open", name + "/D"))
            if "SE" in pins:
                select = self.value(pins["SE"])
                data = (select & self.value(pins["SI"])) | (~select & data)
            state = self.variables.get(("flop", key, "QN"))
            points[("flop", key)] = ((enable & (MASK ^ data)) | (~enable & state)) & MASK
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                points[("port", port)] = self.value(self.netlist.net(port))
        for name, (cell, pins) in self.netlist.insts.items():
            info = self.cells.get(cell)
            if info and info["kind"] == "macro":
                for pin, net in pins.items():
                    if info["pins"].get(pin) != "output" and pin != "clk":
                        points[("macro", name, pin)] = self.value(net)
        return points


def programmable_key(name, patterns):
    for pattern in patterns:
        match = re.match(pattern, name)
        if match:
            return match.group(1)
    return None


class Variables:
    """Random words, biased per block, the same for both netlists by name."""

    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.words = {}
        self.biases = [0.5, 0.5, 0.5, 0.5, 0.03, 0.1, 0.25, 0.75, 0.9, 0.97]

    def get(self, key):
        if key not in self.words:
            bits = np.empty(WIDTH, dtype=np.uint8)
            for start in range(0, WIDTH, BLOCK):
                bias = 0.5 if start < 4 * BLOCK else self.biases[self.random.integers(len(self.biases))]
                bits[start:start + BLOCK] = self.random.random(BLOCK) < bias
            self.words[key] = int.from_bytes(np.packbits(bits).tobytes(), "big")
        return self.words[key]


def prepare_buses(variables, ports):
    """Words on input buses: in some blocks a bus carries a small number, shifted, as register
    addresses and counts do, so that decodes of such values are exercised."""
    buses = defaultdict(dict)
    for port in ports:
        match = re.match(r"(.+)\[(\d+)\]$", port)
        if match:
            buses[match.group(1)][int(match.group(2))] = port
    random = variables.random
    for bus, bits in sorted(buses.items()):
        width = max(bits) + 1
        patterns = np.empty((WIDTH, width), dtype=np.uint8)
        for start in range(0, WIDTH, BLOCK):
            block = random.random((BLOCK, width)) < 0.5
            if start >= 4 * BLOCK and random.random() < 0.75:
                size = int(random.integers(1, 6))
                shift = int(random.integers(0, 4))
                numbers = random.integers(0, 1 << size, BLOCK) << shift
                for bit in range(shift, width):
                    block[:, bit] = (numbers >> bit) & 1
            patterns[start:start + BLOCK] = block
        for bit, port in bits.items():
            variables.words[("port", port)] = int.from_bytes(np.packbits(patterns[:, bit]).tobytes(), "big")


def popcount(value):
    return bin(value).count("1")


# LAYOUT
def read_def_places(path):
    """Instance locations (um) and masters from a DEF's components."""
    places = {}
    units = 1000.0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                name = fields[1].replace("\\", "")
                match = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units, fields[2])
    return places


# ECO ENGINE
class Eco:
    def __init__(self, args):
        self.args = args
        self.old = read_verilog(args.routed)
        self.new = read_verilog(args.resynthesized)
        used = {cell for netlist in (self.old, self.new) for cell, _ in netlist.insts.values()}
        used |= set(args.spare_masters)
        self.cells = liberty_cells(args.liberty, used - set(args.physical_masters), set(args.macros))
        for name in list(self.old.insts):
            if self.old.insts[name][0] in args.physical_masters:
                del self.old.insts[name]
        self.variables = Variables(args.seed)
        self.places = read_def_places(args.placed_def)
        self.edits = []             # (instance, pin, net)
        self.new_nets = []
        self.new_gates = {}         # placeholder -> cell
        self.new_flops = {}         # placeholder -> (register key, clock)
        self.counter = 0
        self.log = []

    def say(self, text):
        print(text)
        self.log.append(text)

    # SIMULATION AND OBSERVATION
    def simulate_both(self):
        prepare_buses(self.variables, self.old.inputs)
        self.r = Model(self.old, self.cells, self.args.programmable, self.variables)
        self.n = Model(self.new, self.cells, self.args.programmable, self.variables)
        self.r.simulate()
        self.n.simulate()
        self.r_points = self.r.observe()
        self.n_points = self.n.observe()

    def resimulate_old(self):
        self.r = Model(self.old, self.cells, self.args.programmable, self.variables)
        self.r.simulate()
        self.r_points = self.r.observe()

    def changed_points(self):
        changed = []
        for key, value in self.n_points.items():
            if key not in self.r_points or self.r_points[key] != value:
                changed.append(key)
        return sorted(changed, key=str)

    # NET CLASSES
    def clock_nets(self, model):
        """Nets of clock trees and the scan enable tree, which logic must never tap."""
        barred = set()
        queue = deque()
        for name, (cell, pins) in model.netlist.insts.items():
            info = self.cells.get(cell)
            if info is None:
                continue
            for pin in ("CLK", "SE", "SI"):
                if pin in pins and info["kind"] in ("flop", "gate"):
                    queue.append(pins[pin])
            if info["kind"] == "macro" and "clk" in pins:
                queue.append(pins["clk"])
        while queue:
            net = queue.popleft()
            if net in barred:
                continue
            barred.add(net)
            source = model.driver.get(net)
            if source is None:
                continue
            cell, pins = model.netlist.insts[source[0]]
            info = self.cells[cell]
            inputs = [n for p, n in pins.items() if info["pins"].get(p) != "output"]
            if info["kind"] in ("logic", "gate") and len(inputs) <= 2 and cell.split("_")[0][:3] in ("BUF", "INV", "CKI", "ICG", "HB1", "HB2", "HB3", "HB4"):
                queue.extend(inputs)
        return barred

    def index_old(self):
        """Old nets by signature, for exact matches."""
        self.barred = self.clock_nets(self.r) | {self.old.net(SCAN_ENABLE)}
        self.by_value = defaultdict(list)
        for net, value in self.r.values.items():
            if net in self.barred or net.startswith("1'b") or net.startswith("spare_"):
                continue
            if net not in self.r.driver and net not in [self.old.net(p) for p in self.old.inputs]:
                continue
            ones = popcount(value)
            if ones < RARE or ones > WIDTH - RARE:
                continue
            self.by_value[value].append(net)

    # CONES
    def fanout_cone(self, net, limit):
        """Nets reached from net through logic, and the observation keys at its end."""
        nets = {net}
        keys = set()
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for name, pin in self.r.loads.get(current, []):
                cell, pins = self.old.insts[name]
                info = self.cells[cell]
                if info["kind"] == "logic":
                    for out_pin, out_net in pins.items():
                        if info["pins"].get(out_pin) == "output" and out_net not in nets:
                            nets.add(out_net)
                            queue.append(out_net)
                            if len(nets) > limit:
                                return None, None
                elif info["kind"] == "flop":
                    keys.add(("flop", register_key(name)))
                elif info["kind"] == "gate":
                    for key in self.gated.get(name, []):
                        keys.add(key)
                elif info["kind"] == "macro":
                    keys.add(("macro", name, pin))
            for port in self.old.outputs:
                if self.old.net(port) == current and not port.startswith("scan_out"):
                    keys.add(("port", port))
        return nets, keys

    def fanin_nets(self, net, depth):
        found = []
        seen = {net}
        frontier = [net]
        for level in range(depth):
            following = []
            for current in frontier:
                found.append((level, current))
                source = self.r.driver.get(current)
                if source is None:
                    continue
                cell, pins = self.old.insts[source[0]]
                if self.cells[cell]["kind"] != "logic" or source[0].startswith(PREFIX + "_"):
                    continue
                for pin, other in pins.items():
                    if self.cells[cell]["pins"].get(pin) != "output" and other not in seen and other not in self.barred \
                            and not other.startswith("1'b"):
                        seen.add(other)
                        following.append(other)
            frontier = following
        return found

    def forced_points(self, net, value, cone, keys):
        saved = self.r.values
        values = dict(saved)
        for other in cone:
            values.pop(other, None)
        values[net] = value
        self.r.values = values
        points = {}
        for key in keys:
            points[key] = self.observe_key(key)
        self.r.values = saved
        return points

    def observe_key(self, key):
        model = self.r
        if key[0] == "flop":
            name = model.flops[key[1]]
            cell, pins = self.old.insts[name]
            enable, _ = model.enable_of(name)
            data = model.value(pins["D"]) if "D" in pins else self.variables.get(("open", name + "/D"))
            if "SE" in pins:
                select = model.value(pins["SE"])
                data = (select & model.value(pins["SI"])) | (~select & data)
            state = self.variables.get(("flop", key[1], "QN"))
            return ((enable & (MASK ^ data)) | (~enable & state)) & MASK
        if key[0] == "port":
            return model.value(self.old.net(key[1]))
        cell, pins = self.old.insts[key[1]]
        return model.value(pins[key[2]])

    # REALIZATION
    def match_old(self, value, care, forbidden):
        """An old net equal to value where care is set, or its complement (cost 1)."""
        if care == MASK:
            for net in self.by_value.get(value, []):
                if net not in forbidden:
                    return 0, ("net", net)
            for net in self.by_value.get(MASK ^ value, []):
                if net not in forbidden:
                    return 1, ("invert", net)
            return None
        if popcount(care) < 2 * RARE:
            return None
        target = value & care
        for candidate, nets in self.by_value.items():
            if candidate & care == target:
                for net in nets:
                    if net not in forbidden:
                        return 0, ("net", net)
        inverse = (MASK ^ value) & care
        for candidate, nets in self.by_value.items():
            if candidate & care == inverse:
                for net in nets:
                    if net not in forbidden:
                        return 1, ("invert", net)
        return None

    def rebuild(self, net, forbidden, memo, budget):
        """A plan that builds the new netlist's net from old nets and new cells; None past budget."""
        if net in memo:
            return memo[net]
        memo[net] = None
        value = self.n.values[net]
        if net in ("1'b0", "1'b1") or value in (0, MASK):
            plan = (0, ("tie", 1 if value == MASK else 0))
            memo[net] = plan
            return plan
        source = self.n.driver.get(net)
        if source is not None:
            name, pin = source
            cell, pins = self.new.insts[name]
            info = self.cells[cell]
            if info["kind"] == "flop":
                key = register_key(name)
                if key in self.r.flops:
                    old_pins = self.old.insts[self.r.flops[key]][1]
                    plan = (0, ("net", old_pins[pin]))
                else:
                    plan = (0, ("flop", key))
                memo[net] = plan
                return plan
            key = programmable_key(name, self.args.programmable)
            if key:
                plan = (0, ("bit", key))
                memo[net] = plan
                return plan
        exact = self.match_old(value, MASK, forbidden)
        if exact and exact[0] == 0:
            memo[net] = exact
            return exact
        if source is None:
            if net in [self.new.net(p) for p in self.new.inputs]:
                plan = (0, ("net", self.old.net(net)))
                memo[net] = plan
                return plan
            memo[net] = exact
            return exact
        name, pin = source
        cell, pins = self.new.insts[name]
        info = self.cells[cell]
        if info["kind"] != "logic":
            memo[net] = exact
            return exact
        inputs = {p: n for p, n in pins.items() if info["pins"].get(p) != "output"}
        if cell.startswith("BUF") and len(inputs) == 1:
            plan = self.rebuild(list(inputs.values())[0], forbidden, memo, budget)
            memo[net] = plan
            return plan
        total = 1
        parts = {}
        for in_pin, in_net in inputs.items():
            part = self.rebuild(in_net, forbidden, memo, budget)
            if part is None:
                memo[net] = exact
                return exact
            parts[in_pin] = part
            total += part[0]
            if total > budget:
                memo[net] = exact
                return exact
        plan = (total, ("gate", cell, pin, parts))
        if exact and exact[0] <= total:
            plan = exact
        memo[net] = plan
        return plan

    def realize(self, value, care, forbidden):
        best = self.match_old(value, care, forbidden)
        memo = {}
        budget = self.args.budget if best is None else best[0]
        candidates = [net for net, other in self.n.values.items()
                      if other & care == value & care and not net.startswith("1'b")]
        for net in sorted(candidates, key=lambda n: (n not in self.n.driver, n)):
            plan = self.rebuild(net, forbidden, memo, budget)
            if plan is not None and (best is None or plan[0] < best[0]):
                best = plan
                budget = plan[0]
        return best

    def build(self, plan, cache):
        """Adds the plan's cells to the old netlist; returns the net that carries its value."""
        kind = plan[1][0]
        if kind == "net":
            return plan[1][1]
        if kind == "bit":
            return self.bit_nets[plan[1][1]]
        if kind == "tie":
            return self.tie_net(plan[1][1])
        if kind == "flop":
            return self.flop_net(plan[1][1])
        key = repr(plan)
        if key in cache:
            return cache[key]
        if kind == "invert":
            net = self.add_gate(self.args.inverter, {"A": plan[1][1]}, "Y")
        else:
            _, cell, out_pin, parts = plan[1]
            inputs = {pin: self.build(part, cache) for pin, part in parts.items()}
            net = self.add_gate(cell, inputs, out_pin)
        cache[key] = net
        return net

    def add_gate(self, cell, inputs, out_pin):
        self.counter += 1
        name = f"{PREFIX}_cell_{self.counter}"
        net = f"{PREFIX}_net_{self.counter}"
        pins = dict(inputs)
        pins[out_pin] = net
        self.old.insts[name] = [cell, pins]
        self.new_gates[name] = cell
        return net

    def flop_net(self, key):
        name = f"{PREFIX}_flop_{key}"
        if name not in self.old.insts:
            new_name = self.n.flops[key]
            clock = self.clock_root(self.n, self.new.insts[new_name][1]["CLK"])
            net = f"{PREFIX}_q_{key}"
            self.old.insts[name] = [self.args.spare_flop, {"QN": net}]
            self.new_flops[name] = (key, clock)
            self.r.flops[key] = name
        return self.old.insts[name][1]["QN"]

    def tie_net(self, level):
        name = f"{PREFIX}_tie_{level}"
        if name not in self.old.insts:
            cell = self.args.tie_high if level else self.args.tie_low
            pin = "H" if level else "L"
            self.old.insts[name] = [cell, {pin: f"{PREFIX}_tie_net_{level}"}]
            self.new_gates[name] = cell
        return list(self.old.insts[name][1].values())[0]

    def clock_root(self, model, net):
        for _ in range(64):
            ports = [p for p in model.netlist.inputs if model.netlist.net(p) == net]
            if ports:
                return ports[0]
            source = model.driver.get(net)
            if source is None:
                return None
            cell, pins = model.netlist.insts[source[0]]
            info = self.cells[cell]
            if "CLK" in pins and info["kind"] == "gate":
                net = pins["CLK"]
            else:
                inputs = [n for p, n in pins.items() if info["pins"].get(p) != "output"]
                if len(inputs) != 1:
                    return None
                net = inputs[0]
        return None

    # PROGRAMMABLE BITS
    def programmable_bits(self):
        """Bits whose tie cell changes level: their loads move to a tie of the new level."""
        def levels(netlist):
            found = {}
            for name, (cell, pins) in netlist.insts.items():
                key = programmable_key(name, self.args.programmable)
                if key:
                    found[key] = (name, cell, list(pins.values())[0])
            return found
        old_bits = levels(self.old)
        new_bits = levels(self.new)
        if set(old_bits) != set(new_bits):
            sys.exit("eco_map: the programmable bits differ in number between the netlists")
        self.bit_nets = {}
        moves = []
        for key in sorted(old_bits):
            old_high = old_bits[key][1].startswith("TIEHI")
            new_high = new_bits[key][1].startswith("TIEHI")
            self.bit_nets[key] = old_bits[key][2]
            if old_high != new_high:
                moves.append((key, new_high))
        # a tie freed by one bit serves a bit that moves the other way
        freed = {True: [], False: []}
        for key, new_high in moves:
            freed[not new_high].append(old_bits[key][2])
        loads_before = {key: list(self.r.loads[old_bits[key][2]]) for key, _ in moves}
        taken = {True: [], False: []}
        for key, new_high in moves:
            # With no freed tie left, a bit shares a tie that another moved bit freed, and so takes no spare.
            # The tie of a bit that keeps its level is not shared: sign-off's equivalence check then reported
            # the ID register's bits as differing.
            if freed[new_high]:
                target = freed[new_high].pop(0)
            elif taken[new_high]:
                target = taken[new_high][0]
            else:
                target = self.tie_net(1 if new_high else 0)
            taken[new_high].append(target)
            for name, pin in loads_before[key]:
                self.old.insts[name][1][pin] = target
                self.edits.append((name, pin, target))
            self.bit_nets[key] = target
            self.say(f"BIT {key}: {'0 -> 1' if new_high else '1 -> 0'}, {len(loads_before[key])} loads onto {target}")
        return moves

    # MAIN LOOP
    def run(self):
        self.simulate_both()
        self.gated = defaultdict(list)
        for key, name in self.r.flops.items():
            for gate in self.r.enable_of(name)[1]:
                self.gated[gate].append(("flop", key))
        moves = self.programmable_bits()
        if moves:
            self.resimulate_old()
        for iteration in range(self.args.rounds):
            self.index_old()
            changed = self.changed_points()
            new_registers = [key for key in changed if key[0] == "flop" and key[1] not in self.r.flops]
            self.say(f"ROUND {iteration}: {len(changed)} points differ, {len(new_registers)} of them new registers")
            if not changed:
                return True
            key = new_registers[0] if new_registers else changed[0]
            if not self.fix(key):
                self.say(f"FAIL: no fix found for {key}")
                return False
            self.resimulate_old()
        self.say("FAIL: the rounds ran out")
        return False

    def fix(self, key):
        target = self.n_points[key]
        if key[0] == "flop" and (key[1] not in self.r.flops or self.r.flops[key[1]].startswith(PREFIX + "_flop_")):
            # a new register: its D takes the new netlist's function whole
            self.flop_net(key[1])
            new_pins = self.new.insts[self.n.flops[key[1]]][1]
            plan = self.rebuild(new_pins["D"], set(), {}, self.args.budget)
            if plan is None:
                return False
            net = self.build(plan, {})
            name = self.r.flops[key[1]]
            self.old.insts[name][1]["D"] = net
            self.say(f"FIX {key[1]}: new register, D from {net} (cost {plan[0]})")
            return True
        point_net = self.point_net(key)
        best = None
        for level, net in self.fanin_nets(point_net, self.args.depth):
            cone, keys = self.fanout_cone(net, self.args.cone_limit)
            if cone is None or net.startswith("1'b"):
                continue
            low = self.forced_points(net, 0, cone, keys)
            high = self.forced_points(net, MASK, cone, keys)
            care = 0
            wanted = 0
            feasible = True
            for other in keys:
                if other not in self.n_points:
                    continue
                goal = self.n_points[other]
                sensitive = low[other] ^ high[other]
                if (MASK ^ sensitive) & (low[other] ^ goal):
                    feasible = False
                    break
                required = sensitive & (MASK ^ (high[other] ^ goal))
                overlap = care & sensitive
                if (wanted & overlap) != (required & overlap):
                    feasible = False
                    break
                care |= sensitive
                wanted |= required
            if not feasible or care == 0:
                continue
            plan = self.realize(wanted, care, cone)
            if plan is None:
                continue
            if best is None or plan[0] < best[0][0]:
                best = (plan, net, level)
            if plan[0] == 0:
                break
        if best is None:
            return False
        plan, net, level = best
        result = self.build(plan, {})
        loads = list(self.r.loads.get(net, []))
        for name, pin in loads:
            self.old.insts[name][1][pin] = result
            if not name.startswith(PREFIX + "_"):
                self.edits.append((name, pin, result))
        self.say(f"FIX {key}: {len(loads)} loads of {net} (level {level}) onto {result} (cost {plan[0]})")
        return True

    def point_net(self, key):
        if key[0] == "flop":
            return self.old.insts[self.r.flops[key[1]]][1]["D"]
        if key[0] == "port":
            return self.old.net(key[1])
        return self.old.insts[key[1]][1][key[2]]

    # SPARE CELLS
    def inventory(self):
        """Free cells by master: spare cells, and flops that the change leaves without a reader."""
        r = Model(self.old, self.cells, self.args.programmable, self.variables)
        r.simulate()
        free = defaultdict(list)
        for name, (cell, pins) in self.old.insts.items():
            if not any(re.match(pattern, name) for pattern in self.args.spare_pattern):
                continue
            if name not in self.places:
                sys.exit(f"eco_map: spare {name} has no place in the DEF")
            entry = {"name": name, "cell": cell, "place": self.places[name][:2], "freed": False}
            if self.cells[cell]["kind"] == "flop":
                entry["clock"] = self.clock_root(r, pins["CLK"])
                entry["next"] = self.chain_next(r, pins["QN"])
            free[cell].append(entry)
        if self.args.reuse_freed:
            live = set(self.n_points)
            for key, name in r.flops.items():
                if name.startswith(PREFIX + "_") or key in self.n.flops or any(re.match(p, name) for p in self.args.spare_pattern):
                    continue
                cell, pins = self.old.insts[name]
                if r.enable_of(name)[1]:
                    continue
                cone, keys = self.fanout_cone_in(r, pins["QN"])
                if keys is None or keys & live:
                    continue
                entry = {"name": name, "cell": cell, "place": self.places[name][:2], "freed": True,
                         "clock": self.clock_root(r, pins["CLK"]), "next": self.chain_next(r, pins["QN"])}
                free[self.args.spare_flop].append(entry)
        return free

    def fanout_cone_in(self, model, net):
        saved = self.r
        self.r = model
        try:
            return self.fanout_cone(net, self.args.cone_limit)
        finally:
            self.r = saved

    def chain_next(self, model, net):
        for name, pin in model.loads.get(net, []):
            if pin == "SI":
                return name
        return None

    def estimate_places(self):
        """Each new cell at the mean of the cells it connects to, refined a few times."""
        model = Model(self.old, self.cells, self.args.programmable, self.variables)
        model.simulate()
        created = list(self.new_gates) + list(self.new_flops)
        place = {}
        for _ in range(8):
            for name in created:
                points = []
                for pin, net in self.old.insts[name][1].items():
                    others = [model.driver[net]] if net in model.driver else []
                    others += model.loads.get(net, [])
                    for other, _ in others:
                        if other == name:
                            continue
                        if other in place:
                            points.append(place[other])
                        elif other in self.places:
                            points.append(self.places[other][:2])
                if points:
                    place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return place

    def assign(self):
        free = self.inventory()
        place = self.estimate_places()
        chosen = {}
        short = []

        def take(name, cell, where, test=lambda entry: True):
            candidates = [entry for entry in free.get(cell, []) if test(entry)]
            if not candidates:
                short.append((name, cell))
                return None
            entry = min(candidates, key=lambda e: (not e["freed"], math.dist(e["place"], where)))
            free[cell].remove(entry)
            chosen[name] = (entry, math.dist(entry["place"], where))
            return entry

        # synchronizers first, on two cells in chain order, so the first stage feeds only the second
        pairs = {}
        for name, (key, clock) in self.new_flops.items():
            match = re.match(r"(.*)\.stage1$", key)
            if match:
                pairs[name] = f"{PREFIX}_flop_{match.group(1)}.stage2"
        for first, second in sorted(pairs.items()):
            clock = self.new_flops[first][1]
            where = place.get(first, (0, 0))
            names = {e["name"]: e for e in free.get(self.args.spare_flop, [])}

            # Freed flops may still feed dead logic, which a first stage must not, so pairs are spares alone.
            def pair_ok(entry):
                follower = names.get(entry["next"])
                return (entry["clock"] == clock and not entry["freed"] and follower is not None
                        and follower["clock"] == clock and not follower["freed"])

            entry = take(first, self.args.spare_flop, where, pair_ok)
            if entry:
                follower = names[entry["next"]]
                free[self.args.spare_flop].remove(follower)
                chosen[second] = (follower, math.dist(follower["place"], place.get(second, where)))
        for name, (key, clock) in sorted(self.new_flops.items()):
            if name not in chosen:
                take(name, self.args.spare_flop, place.get(name, (0, 0)), lambda e, c=clock: e["clock"] == c)
        for name, cell in sorted(self.new_gates.items()):
            take(name, cell, place.get(name, (0, 0)))
        if not short:
            self.refine(chosen, free, place)
        self.free = free
        return chosen, short

    def refine(self, chosen, free, place):
        """Moves and swaps of new gates among the spares of their master while the wire cost falls.

        The nearest free spare, taken gate by gate, strings a deep cone over several groups. A net
        costs its half perimeter plus its square over 20 um, so long wires, which set the delay of
        the small spare cells, count most."""
        model = Model(self.old, self.cells, self.args.programmable, self.variables)
        nets_of = defaultdict(set)
        members = defaultdict(set)
        for name in chosen:
            for pin, net in self.old.insts[name][1].items():
                if net in ("", None) or net.startswith(PREFIX + "_tie_net"):
                    continue
                nets_of[name].add(net)
        for net in set().union(*nets_of.values()) if nets_of else set():
            for other, _ in [model.driver[net]] if net in model.driver else []:
                members[net].add(other)
            for other, _ in model.loads.get(net, []):
                members[net].add(other)

        def where(name):
            if name in chosen:
                return chosen[name][0]["place"]
            if name in self.places:
                return self.places[name][:2]
            return None

        def cost(net):
            points = [p for p in (where(m) for m in members[net]) if p is not None]
            if len(points) < 2:
                return 0.0
            span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
            return span + span * span / 20.0

        def local(names):
            return sum(cost(net) for net in set().union(*(nets_of[n] for n in names)))

        gates = sorted(n for n in chosen if n in self.new_gates)
        for round_number in range(20):
            gain = 0.0
            for name in gates:
                cell = self.new_gates[name]
                before = local([name])
                entry = chosen[name][0]
                best = (0.0, None, None)
                for candidate in list(free.get(cell, [])):
                    chosen[name] = (candidate, 0.0)
                    delta = local([name]) - before
                    if delta < best[0] - 1e-6:
                        best = (delta, candidate, None)
                chosen[name] = (entry, 0.0)
                for other in gates:
                    if other == name or self.new_gates[other] != cell:
                        continue
                    pair_before = local([name, other])
                    other_entry = chosen[other][0]
                    chosen[name], chosen[other] = (other_entry, 0.0), (entry, 0.0)
                    delta = local([name, other]) - pair_before
                    chosen[name], chosen[other] = (entry, 0.0), (other_entry, 0.0)
                    if delta < best[0] - 1e-6:
                        best = (delta, None, other)
                delta, candidate, other = best
                if candidate is not None:
                    free[cell].remove(candidate)
                    free[cell].append(entry)
                    chosen[name] = (candidate, 0.0)
                elif other is not None:
                    other_entry = chosen[other][0]
                    chosen[name], chosen[other] = (other_entry, 0.0), (entry, 0.0)
                gain -= delta
            print(f"REFINE round {round_number + 1}: wire cost lower by {gain:.1f}")
            if gain < 1.0:
                break
        for name in chosen:
            entry = chosen[name][0]
            chosen[name] = (entry, math.dist(entry["place"], place.get(name, entry["place"])))

    # OUTPUT
    def write(self, chosen):
        """Edits for the layout: every pin that changes, by instance, pin and net."""
        rename = {}
        for name, (entry, _) in chosen.items():
            rename[name] = entry["name"]
        net_rename = {}
        for name in self.new_flops:
            spare = rename[name]
            net_rename[self.old.insts[name][1]["QN"]] = self.original_pins(spare)["QN"]
        for name in self.new_gates:
            for pin, net in self.old.insts[name][1].items():
                if self.cells[self.old.insts[name][0]]["pins"].get(pin) == "output" and net.startswith(PREFIX + "_tie_net"):
                    net_rename[net] = self.original_pins(rename[name]).get(pin) or f"{PREFIX}_net_{rename[name]}"
        commands = []
        new_nets = set()

        def net_of(net):
            net = net_rename.get(net, net)
            if net.startswith(PREFIX + "_"):
                new_nets.add(net)
            return net

        for name, (cell, pins) in self.old.insts.items():
            if name not in rename:
                continue
            target = rename[name]
            for pin, net in sorted(pins.items()):
                if pin == "CLK":
                    continue
                if pin == "QN" and name in self.new_flops:
                    continue
                commands.append((target, pin, net_of(net)))
        for inst, pin, net in self.edits:
            commands.append((inst, pin, net_of(net)))
        return commands, sorted(new_nets)

    def original_pins(self, name):
        return self.original[name][1]

    def buffer_nets(self, commands, new_nets, chosen, buffer_master):
        """Port nets and long nets of the change behind buffers.

        A new load on an input port's net moves behind the port's own buffer. A net that an old
        cell below x1 strength drives to new loads more than OLD_REACH um away, or that a spare gate
        drives over more than NEW_REACH um or to NEW_FANOUT loads and more, gets a free spare buffer
        within BUFFER_REACH um of a spare driver or twice that of an old one, the widest nets first, since such drivers were sized for their old loads or
        are x1. Tie nets, clock nets and scan paths are left alone."""
        old_reach, new_reach, new_fanout, buffer_reach = 15.0, 45.0, 5, 15.0
        used = {entry["name"] for entry, _ in chosen.values()}
        final = {name: dict(pins) for name, (cell, pins) in self.original.items()}
        for inst, pin, net in commands:
            final[inst][pin] = net
        members = defaultdict(list)
        for name, pins in final.items():
            for pin, net in pins.items():
                members[net].append((name, pin))
        port_nets = {self.old.net(port) for port in self.old.inputs}

        def output(name, pin):
            return self.cells[self.original[name][0]]["pins"].get(pin) == "output"

        def at(name):
            return self.places[name][:2] if name in self.places else None

        def reach(a, b):
            return abs(a[0] - b[0]) + abs(a[1] - b[1])

        changed = {}
        for index, (inst, pin, net) in enumerate(commands):
            if net in port_nets and inst in used and not output(inst, pin):
                buffers = [(n, p) for n, p in members[net]
                           if re.match(r"(BUF|HB)", self.original[n][0]) and not output(n, p)]
                if buffers:
                    name = min(buffers, key=lambda item: reach(at(item[0]) or (0, 0), at(inst) or (0, 0)))[0]
                    target = next(v for p, v in final[name].items() if output(name, p))
                    changed[index] = target
                    print(f"PORT {net}: {inst}/{pin} behind the port buffer {name}")
        for index, target in changed.items():
            inst, pin, net = commands[index]
            commands[index] = (inst, pin, target)
            members[net].remove((inst, pin))
            members[target].append((inst, pin))
            final[inst][pin] = target

        # Old drivers below x1 first: their nets carry the worst edges.
        added = []
        touched = {net for _, _, net in commands}

        def weak_old_driver(net):
            drivers = [n for n, p in members[net] if output(n, p)]
            return len(drivers) == 1 and drivers[0] not in used and drivers[0] in self.original \
                and re.search(r"xp\d+_", self.original[drivers[0]][0]) is not None \
                and not re.match(r"(BUF|HB)", self.original[drivers[0]][0])

        def far(net):
            points = [at(n) for n, _ in members[net] if at(n)]
            return max((reach(a, b) for a in points for b in points), default=0.0)

        for net in sorted(touched, key=lambda n: (not weak_old_driver(n), -far(n) if weak_old_driver(n) else 0, n)):
            if net in port_nets or "tie" in net or net in ("1'b0", "1'b1"):
                continue
            drivers = [(n, p) for n, p in members[net] if output(n, p)]
            loads = [(n, p) for n, p in members[net] if not output(n, p)]
            if len(drivers) != 1 or not loads or at(drivers[0][0]) is None:
                continue
            driver = drivers[0][0]
            origin = at(driver)
            # A spare flop's output carries its scan chain, directly or through a hold buffer, which stays.
            if driver in used and self.cells[self.original[driver][0]]["kind"] == "flop":
                loads = [(n, p) for n, p in loads
                         if p not in ("SI", "CLK", "SE") and not re.match(r"(BUF|HB)", self.original[n][0])]
            if not loads or any(p in ("CLK", "GCLK") for _, p in drivers):
                continue
            if driver in used:
                points = [origin] + [at(n) for n, _ in loads if at(n)]
                span = (max(x for x, _ in points) - min(x for x, _ in points)) + (max(y for _, y in points) - min(y for _, y in points))
                if span <= new_reach and len(loads) < new_fanout:
                    continue
                moved = loads
            else:
                if not re.search(r"xp\d+_", self.original[driver][0]) or re.match(r"(BUF|HB)", self.original[driver][0]):
                    continue
                if not any(n in used and at(n) and reach(origin, at(n)) > old_reach for n, _ in loads):
                    continue
                moved = [(n, p) for n, p in loads if n in used]
            # Failing a free buffer, two free inverters in series serve.
            limit = buffer_reach if driver in used else 2 * buffer_reach
            # An XOR2 spare whose other input stays on its group's tie-low net passes its input on.
            passing = [buffer_master] + [m for m in self.free if re.match(r"XOR2x", m)]
            pool = [e for m in passing for e in self.free.get(m, []) if reach(e["place"], origin) <= limit]
            # A NAND2 or NOR2 with both inputs on one net inverts as well.
            inverting = [self.args.inverter] + [m for m in self.free if re.match(r"(NAND2|NOR2)x", m)]
            inverters = sorted((e for m in inverting for e in self.free.get(m, []) if reach(e["place"], origin) <= limit),
                               key=lambda e: reach(e["place"], origin))
            if not pool and len(inverters) < 2:
                print(f"BUFFER {net}: no free {buffer_master} or inverter pair within {limit:.0f} um of {driver}")
                continue
            buffered = f"{PREFIX}_buffered_{len(added)}"
            new_nets.append(buffered)
            if not pool:
                first, second = inverters[:2]
                for entry in (first, second):
                    self.free[entry["cell"]].remove(entry)
                middle = f"{buffered}_inverted"
                new_nets.append(middle)
                for index, (inst, pin, value) in enumerate(commands):
                    if value == net and (inst, pin) in moved:
                        commands[index] = (inst, pin, buffered)
                for inst, pin in moved:
                    if not any(c[0] == inst and c[1] == pin for c in commands):
                        commands.append((inst, pin, buffered))
                for entry, source, sink in ((first, net, middle), (second, middle, buffered)):
                    for pin, direction in self.cells[entry["cell"]]["pins"].items():
                        commands.append((entry["name"], pin, sink if direction == "output" else source))
                added.append({"net": net, "driver": driver, "buffer": f"{first['name']} {second['name']}",
                              "master": f"{first['cell']} {second['cell']}", "loads": len(moved),
                              "distance_um": round(reach(first["place"], origin), 1)})
                print(f"BUFFER {net}: inverters {first['name']} and {second['name']} at {reach(first['place'], origin):.1f} um "
                      f"from {driver} drive {len(moved)} loads")
                continue
            entry = min(pool, key=lambda e: (reach(e["place"], origin), e["cell"] != buffer_master))
            self.free[entry["cell"]].remove(entry)
            for index, (inst, pin, value) in enumerate(commands):
                if value == net and (inst, pin) in moved:
                    commands[index] = (inst, pin, buffered)
            for inst, pin in moved:
                if not any(c[0] == inst and c[1] == pin for c in commands):
                    commands.append((inst, pin, buffered))
            pins = self.cells[entry["cell"]]["pins"]
            commands.append((entry["name"], next(p for p, d in pins.items() if d != "output"), net))
            commands.append((entry["name"], next(p for p, d in pins.items() if d == "output"), buffered))
            added.append({"net": net, "driver": driver, "buffer": entry["name"], "master": entry["cell"], "loads": len(moved),
                          "distance_um": round(reach(entry["place"], origin), 1)})
            print(f"BUFFER {net}: {entry['name']} at {reach(entry['place'], origin):.1f} um from {driver} drives {len(moved)} loads")
        return added


def verilog_name(name, escaped):
    if name in ("1'b0", "1'b1"):
        return name
    if re.match(r"[A-Za-z_][A-Za-z0-9_]*$", name):
        return name
    if name in escaped or not re.match(r"[A-Za-z_][A-Za-z0-9_]*\[\d+\]$", name):
        return "\\" + name + " "
    return name


def write_netlist(netlist, original, commands, new_nets, path):
    """The routed netlist with the edits applied: the instances that change are written anew."""
    final = {}
    for inst, pin, net in commands:
        final.setdefault(inst, dict(original[inst][1]))[pin] = net
    text = open(netlist.path).read()
    for inst, pins in final.items():
        cell = original[inst][0]
        pattern = re.compile(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(verilog_name(inst, {inst}).strip()) + r"\s*\(.*?\);", re.M | re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"eco_map: cannot find {inst} in {netlist.path}")
        groups = defaultdict(dict)
        for pin, net in pins.items():
            bus = re.match(r"(.+)\[(\d+)\]$", pin)
            if bus:
                groups[bus.group(1)][int(bus.group(2))] = net
            else:
                groups[pin] = net
        parts = []
        for pin, net in sorted(groups.items()):
            if isinstance(net, dict):
                members = ", ".join(verilog_name(net[bit], netlist.escaped) for bit in sorted(net, reverse=True))
                parts.append(f".{pin}({{{members}}})")
            else:
                parts.append(f".{pin}({verilog_name(net, netlist.escaped)})")
        connections = ", ".join(parts)
        text = text[:match.start()] + f"\n {cell} {verilog_name(inst, {inst})} ({connections});" + text[match.end():]
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    text = re.sub(r"(^module\b.*?;\n)", lambda m: m.group(1) + declarations, text, count=1, flags=re.S | re.M)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--resynthesized", required=True, help="netlist of the patched RTL")
    parser.add_argument("--placed-def", required=True, help="the routed database's DEF, for places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--physical-masters", nargs="*", default=[])
    parser.add_argument("--spare-pattern", nargs="+", default=[r"spare_"])
    parser.add_argument("--spare-masters", nargs="+", required=True)
    parser.add_argument("--spare-flop", required=True)
    parser.add_argument("--inverter", required=True)
    parser.add_argument("--buffer", required=True, help="spare master that drives long nets of the change")
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--programmable", nargs="*", default=[], help="regexes whose group names a metal-programmable tie bit")
    parser.add_argument("--reuse-freed", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=100)
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--cone-limit", type=int, default=4000)
    parser.add_argument("--budget", type=int, default=60)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist-out", required=True, help="the routed netlist with the edits, for the proof")
    parser.add_argument("--prefix", default="eco", help="names of the cells and nets that the change adds")
    args = parser.parse_args()
    global PREFIX
    PREFIX = args.prefix

    eco = Eco(args)
    eco.original = {name: [cell, dict(pins)] for name, (cell, pins) in eco.old.insts.items()}
    if not eco.run():
        sys.exit(1)
    chosen, short = eco.assign()
    report = {"new_gates": {n: c for n, c in eco.new_gates.items()},
              "new_flops": {n: list(v) for n, v in eco.new_flops.items()},
              "chosen": {n: {"cell": e["name"], "master": e["cell"], "freed": e["freed"], "distance_um": round(d, 1)}
                         for n, (e, d) in chosen.items()},
              "short": short, "log": eco.log}
    if short:
        with open(args.report, "w") as handle:
            json.dump(report, handle, indent=2)
        for name, cell in short:
            print(f"SHORT {name}: no free {cell}")
        sys.exit(f"eco_map: the free cells cannot hold the change ({len(short)} short)")
    commands, new_nets = eco.write(chosen)
    report["buffers"] = eco.buffer_nets(commands, new_nets, chosen, args.buffer)
    report["new_nets"] = new_nets
    report["edits"] = commands
    for name, (entry, distance) in sorted(chosen.items()):
        kind = "freed" if entry["freed"] else "spare"
        print(f"USE {entry['name']} ({entry['cell']}, {kind}) for {name} at {distance:.1f} um")
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_map.py from the routed and the resynthesized netlists.\n")
        for net in new_nets:
            handle.write(f"eco_net {{{net}}}\n")
        for inst, pin, net in commands:
            handle.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=2)
    write_netlist(eco.old, eco.original, commands, new_nets, args.netlist_out)
    print(f"ECO MAP: {len(eco.new_gates)} cells and {len(eco.new_flops)} flops on free cells, {len(commands)} pin edits")


if __name__ == "__main__":
    main()
