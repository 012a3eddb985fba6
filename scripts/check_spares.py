#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from settings import read_settings  # noqa: E402
from check_floorplan import ROW_H, Def, finish, lef_info  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
NOT_LOGIC = ("WELLTAP", "SPACER", "ENDCAP", "ANTENNA")


def kind_of(master):
    match = re.match(r"([A-Z0-9]+?)x\d", master)
    return match.group(1).lower() if match else master.lower()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="a placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="constraints whose create_clock lines name the clock ports")
    parser.add_argument("--expect-failures", help="a file of the failures that this input must give, one a line")
    args = parser.parse_args()
    settings = read_settings(args.config)
    sizes, directions, classes, _ = lef_info(args.lef)
    layout = Def(args.layout)
    clock_ports = set(re.findall(r"^create_clock\b.*\[get_ports \{?(\S+?)\}?\]", Path(args.sdc).read_text(), re.MULTILINE))
    units = layout.units
    failures = []

    def fail(kind, text):
        failures.append((kind, text))

    # GROUP CONTENTS FROM THE SETTINGS
    per_group = Counter()
    for entry in settings["SPARE_GROUP"].split():
        master, count = entry.split(":")
        per_group[kind_of(master)] += int(count)
    tie_kind = kind_of(settings["SPARE_TIE"])
    flop_kind = kind_of(settings["SPARE_FLOP"])
    per_group[tie_kind] += 1
    flops_per_clock = int(settings["SPARE_FLOPS"])
    gate_limit = float(settings["SPARE_MAX_DISTANCE"])
    flop_limit = float(settings["SPARE_FLOP_MAX_DISTANCE"])

    # CONNECTIVITY
    pin_net = {}
    drivers = {}
    loads = defaultdict(list)
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
                continue
            master = layout.components.get(inst, {}).get("master")
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return layout.components.get(inst, {}).get("master", "")

    def source(net):
        """The driver of a net, looking back through repeaters and clock gates."""
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            inst, pin = drivers[net]
            if inst != "PIN" and REPEATER.match(master_of(inst)) and pin == "Y":
                net = pin_net.get((inst, "A"))
            elif inst != "PIN" and pin == "GCLK":
                net = pin_net.get((inst, "CLK"))
            else:
                return inst, pin
        return None

    def sinks(net):
        """The loads of a net, looking forward through repeaters."""
        found = []
        pending = [net]
        for _ in range(16):
            later = []
            for each in pending:
                for inst, pin in loads.get(each, []):
                    if inst != "PIN" and REPEATER.match(master_of(inst)) and pin == "A":
                        later.append(pin_net.get((inst, "Y")))
                    else:
                        found.append((inst, pin))
            pending = [each for each in later if each]
            if not pending:
                break
        return found

    def clock_port(inst):
        found = source(pin_net.get((inst, "CLK")))
        return found[1] if found and found[0] == "PIN" and found[1] in clock_ports else None

    # TILES
    core = layout.core()
    core_x1, core_y1 = core[0], core[1]
    core_x2, core_y2 = core[2], core[3] + round(ROW_H * units)
    tile_width, tile_height = (float(value) * units for value in settings["SPARE_TILE"].split())
    columns = math.ceil((core_x2 - core_x1) / tile_width - 1e-6)
    rows = math.ceil((core_y2 - core_y1) / tile_height - 1e-6)
    tile_dx = (core_x2 - core_x1) / columns
    tile_dy = (core_y2 - core_y1) / rows

    # SPARES BY GROUP
    groups = defaultdict(list)
    for name, comp in layout.components.items():
        match = SPARE.match(name)
        if match:
            groups[(int(match.group(1)), int(match.group(2)))].append((name, match.group(3), comp))
        elif name.startswith("spare_"):
            fail("name", f"{name} does not follow spare_<column>_<row>_<kind>_<n>")

    def centre(comp):
        width, height = sizes.get(comp["master"], (0, 0))
        return comp["at"][0] / units + width / 2, comp["at"][1] / units + height / 2

    spare_at = defaultdict(list)
    flop_at = defaultdict(list)
    spare_area = 0.0
    for (column, row), members in sorted(groups.items()):
        group = f"{column}_{row}"
        tie_net = f"spare_{group}_tie_lo"
        counts = Counter(kind for _, kind, _ in members)
        clocks = Counter()
        for name, kind, comp in members:
            master = comp["master"]
            if kind_of(master) != kind:
                fail("kind", f"{name} is a {master}")
            if kind not in per_group and kind != flop_kind:
                fail("kind", f"{name}: {kind} is not a kind of the group")
            if comp["status"] != "FIXED":
                fail("fixed", f"{name} is {comp['status']}, not FIXED")
            if comp["at"] is None:
                continue
            width, height = sizes.get(master, (0, 0))
            spare_area += width * height
            x1, y1 = comp["at"]
            x2, y2 = x1 + width * units, y1 + height * units
            if (x1 < core_x1 + column * tile_dx - 1 or x2 > core_x1 + (column + 1) * tile_dx + 1
                    or y1 < core_y1 + row * tile_dy - 1 or y2 > core_y1 + (row + 1) * tile_dy + 1):
                fail("tile", f"{name} lies outside tile {group}")
            spare_at[kind].append(centre(comp))
            pins = {pin: direction for pin, direction in directions.get(master, {}).items() if pin not in ("VDD", "VSS")}

            # Flops: clock, tie, scan enable and chain; gates: inputs on the tie, outputs open.
            if kind == flop_kind:
                clock = clock_port(name)
                if clock is None:
                    fail("flop", f"{name} CLK reaches no clock port")
                else:
                    clocks[clock] += 1
                    flop_at[clock].append(centre(comp))
                if pin_net.get((name, "D")) != tie_net:
                    fail("flop", f"{name} D is on {pin_net.get((name, 'D'))}, not {tie_net}")
                if source(pin_net.get((name, "SE"))) != ("PIN", "scan_en"):
                    fail("flop", f"{name} SE does not come from scan_en")
                scan_source = source(pin_net.get((name, "SI")))
                if not scan_source or not (scan_source[1] == "QN" or scan_source[1].startswith("scan_in")):
                    fail("flop", f"{name} SI is not on a scan chain")
                following = sinks(pin_net.get((name, "QN")))
                if not following:
                    fail("flop", f"{name} QN drives no scan input")
                elif any(pin != "SI" and not pin.startswith("scan_out") for _, pin in following):
                    fail("flop", f"{name} QN drives more than the next scan input")
                continue
            for pin, direction in sorted(pins.items()):
                net = pin_net.get((name, pin))
                if direction == "OUTPUT" and kind == tie_kind:
                    if net != tie_net or drivers.get(net) != (name, pin):
                        fail("ties", f"{name} {pin} does not drive {tie_net}")
                elif direction == "OUTPUT" and net is not None and loads.get(net):
                    fail("ties", f"{name} {pin} drives {net}")
                elif direction == "INPUT" and net != tie_net:
                    fail("ties", f"{name} {pin} is on {net}, not {tie_net}")
        for inst, pin in loads.get(tie_net, []):
            if not inst.startswith(f"spare_{group}_"):
                fail("ties", f"{tie_net} reaches {inst} {pin}, outside its group")

        for kind, count in sorted(per_group.items()):
            if counts[kind] != count:
                fail("count", f"group {group} has {counts[kind]} {kind}, not {count}")
        if not clocks:
            fail("count", f"group {group} has no flop on a clock")
        for clock, count in sorted(clocks.items()):
            if count != flops_per_clock:
                fail("count", f"group {group} has {count} flops on {clock}, not {flops_per_clock}")

    # DISTANCES
    # From the centre of every placed logic cell to the centre of the nearest spare of each kind.
    logic = []
    registers = defaultdict(list)
    for name, comp in layout.components.items():
        cell_class = classes.get(comp["master"], "")
        if SPARE.match(name) or comp["at"] is None or not cell_class.startswith("CORE") or any(word in cell_class for word in NOT_LOGIC):
            continue
        logic.append((name, centre(comp)))
        pins = directions.get(comp["master"], {})
        if "CLK" in pins and "GCLK" not in pins:
            registers[clock_port(name)].append((name, centre(comp)))

    def worst(cells, spares):
        """The cell furthest from its nearest spare, and that distance in um."""
        if not cells:
            return None, 0.0
        points = numpy.array([at for _, at in cells])
        targets = numpy.array(spares)
        nearest = numpy.full(len(points), numpy.inf)
        for target in targets:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - target[0], points[:, 1] - target[1]))
        index = int(numpy.argmax(nearest))
        return cells[index], float(nearest[index])

    print(f"spares: {len(groups)} groups on {columns} x {rows} tiles of {tile_dx / units:.2f} x {tile_dy / units:.2f} um, "
          f"{sum(len(members) for members in groups.values())} cells, {spare_area:.1f} um2, "
          f"{len(logic)} logic cells")
    for kind in sorted(set(per_group) | {flop_kind}):
        if not spare_at[kind]:
            fail("distance", f"no spare {kind}")
            continue
        cell, distance = worst(logic, spare_at[kind])
        print(f"{kind}: {len(spare_at[kind])} spares, worst distance {distance:.1f} um from {cell[0] if cell else 'no cell'}")
        if kind != flop_kind and distance > gate_limit:
            fail("distance", f"{cell[0]} is {distance:.1f} um from the nearest spare {kind}, over {gate_limit:g} um")
    for clock, cells in sorted(registers.items(), key=lambda item: str(item[0])):
        if clock is None:
            fail("flop", f"{len(cells)} registers such as {cells[0][0]} reach no clock port")
            continue
        if not flop_at[clock]:
            fail("distance", f"{len(cells)} registers on {clock} and no spare flop on it")
            continue
        cell, distance = worst(cells, flop_at[clock])
        print(f"{flop_kind} on {clock}: {len(flop_at[clock])} spares for {len(cells)} registers, "
              f"worst distance {distance:.1f} um from {cell[0]}")
        if distance > flop_limit:
            fail("distance", f"register {cell[0]} is {distance:.1f} um from the nearest spare flop on {clock}, over {flop_limit:g} um")

    finish("spares check", failures, args.expect_failures)


if __name__ == "__main__":
    main()
