#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from settings import read_settings  # noqa: E402

WEST = ("lv_", "qp_", "rq_")
EAST = ("bs_",)
NORTH = ("apb_", "scan_", "clk", "rst_n", "pclk", "presetn")
LAYER_ABOVE_TOP = re.compile(r"^(M([89]|\d\d)|Pad|V([789]|\d\d))$")
SITE_W = 0.054
ROW_H = 0.270
FIRST_STAGE = re.compile(r"u_(sync|rst)_[^.]*\..*stage1\b")


def clean(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        self.die = [int(value) for value in box.groups()]
        self.rows = [(int(x), int(y), int(nx), int(ny), int(sx))
                     for x, y, nx, ny, sx in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)",
                                                       self.text, re.MULTILINE)]
        self.components = {}
        for body in self.section("COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", body)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", body)
            self.components[clean(match.group(1))] = {
                "master": match.group(2),
                "status": place.group(1) if place else None,
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for body in self.section("PINS"):
            name = clean(re.match(r"-\s+(\S+)", body).group(1))
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
            net = re.search(r"\+ NET (\S+)", body)
            direction = re.search(r"\+ DIRECTION (\S+)", body)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)), int(place.group(2))) if place else None,
                "net": clean(net.group(1)) if net else None,
            }
        self.nets = {}
        self.net_layers = set()
        for body in self.section("NETS"):
            name = clean(re.match(r"-\s+(\S+)", body).group(1))
            head = body.split("+", 1)[0]
            self.nets[name] = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
        for body in self.section("SPECIALNETS"):
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
        self.regions = {}
        for body in self.section("REGIONS"):
            name = clean(re.match(r"-\s+(\S+)", body).group(1))
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", body)]
            self.regions[name] = [points[index] + points[index + 1] for index in range(0, len(points) - 1, 2)]
        self.blockages = []
        for body in self.section("BLOCKAGES"):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            if rect and "PLACEMENT" in body:
                self.blockages.append(("SOFT" in body, [int(value) for value in rect.groups()]))

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", self.text, re.MULTILINE | re.DOTALL)
        if not match:
            return []
        return [item.strip() for item in re.split(r"^\s*(?=- )", match.group(1), flags=re.MULTILINE) if item.strip()]

    def core(self):
        if not self.rows:
            return None
        x1 = min(row[0] for row in self.rows)
        y1 = min(row[1] for row in self.rows)
        x2 = max(row[0] + row[2] * row[4] for row in self.rows)
        y2 = max(row[1] for row in self.rows)
        return x1, y1, x2, y2


def lef_info(paths):
    sizes = {}
    directions = defaultdict(dict)
    classes = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layers.append(words[1])
            elif words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions, classes, layers


def finish(check, failures, expect_failures):
    """Print the failures, and exit non-zero unless they are none, or exactly those of the bad case's file."""
    for kind, text in failures:
        print(f"FAIL {kind}: {text}", flush=True)
    if expect_failures:
        expected = {line.strip() for line in Path(expect_failures).read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
        seen = {f"{kind}: {text}" for kind, text in failures}
        if seen != expected:
            for line in sorted(expected - seen):
                print(f"MISSING expected failure: {line}")
            for line in sorted(seen - expected):
                print(f"UNEXPECTED failure: {line}")
            sys.exit(f"{check}: the bad case did not fail as expected")
        print(f"{check}: the bad case fails as expected ({len(failures)} failures)")
        return
    if failures:
        sys.exit(f"{check}: {len(failures)} failures")
    print(f"{check}: passed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--expect-failures", help="a file of the failures that this input must give, one a line")
    args = parser.parse_args()
    settings = read_settings(args.config)
    sizes, directions, classes, tech_layers = lef_info(args.lef)
    failures = []

    def fail(kind, text):
        failures.append((kind, text))

    # UTILIZATION AT THE FLOORPLAN
    floorplan = Def(args.floorplan)
    core = floorplan.core()
    units = floorplan.units
    if core is None:
        fail("utilization", "the floorplan has no rows")
    else:
        core_area = (core[2] - core[0]) * (core[3] + 0.27 * units - core[1]) / units ** 2
        used = 0.0
        for name, comp in floorplan.components.items():
            if comp["master"] not in sizes:
                fail("utilization", f"no LEF size for {comp['master']}")
                continue
            if "WELLTAP" in classes.get(comp["master"], "") or "ENDCAP" in classes.get(comp["master"], ""):
                continue
            width, height = sizes[comp["master"]]
            used += width * height
        utilization = 100 * used / core_area
        target = float(settings["CORE_UTILIZATION"])
        print(f"utilization at the floorplan: {utilization:.2f}% of {core_area:.1f} um2 (target {target}%)")
        if abs(utilization - target) > 1.0:
            fail("utilization", f"{utilization:.2f}% at the floorplan, not {target}%")

    placed = Def(args.placed)
    die = placed.die
    core = placed.core()

    # DIE ASPECT
    # The die must be the aspect ratio's rectangle to within one site in x and one row in y.
    aspect = float(settings["DIE_ASPECT_RATIO"])
    die_w = (die[2] - die[0]) / placed.units
    die_h = (die[3] - die[1]) / placed.units
    print(f"die {die_w:.3f} x {die_h:.3f} um, {die_w / die_h:.4f}:1 (target {aspect}:1)")
    if abs(die_w - aspect * die_h) > SITE_W + 1e-6 or abs(die_h - die_w / aspect) > ROW_H + 1e-6:
        fail("outline", f"die {die_w:.3f} x {die_h:.3f} um is {die_w / die_h:.4f}:1, not {aspect}:1")

    # DIE AREA, MARGINS AND GRID
    def number(name):
        if name not in settings:
            fail("outline", f"no {name} setting")
            return None
        try:
            return float(settings[name])
        except ValueError:
            fail("outline", f"{name} = {settings[name]} is not a number")
            return None

    die_area = die_w * die_h
    area_max = number("DIE_AREA_MAX")
    if area_max is not None and die_area > area_max:
        fail("outline", f"die {die_w:.3f} x {die_h:.3f} um takes {die_area:.1f} um2, over {area_max:g} um2")
    margin_x = number("CORE_MARGIN_X")
    margin_y = number("CORE_MARGIN_Y")
    if core is None:
        fail("outline", "the placed layout has no rows")
    else:
        site = round(SITE_W * placed.units)
        row = round(ROW_H * placed.units)

        # Def.core() ends at the last row's origin, so the core's top is one row higher.
        core_w = core[2] - core[0]
        core_h = core[3] + row - core[1]
        margins = {
            "west": core[0] - die[0],
            "east": die[2] - core[2],
            "south": core[1] - die[1],
            "north": die[3] - core[3] - row,
        }
        print(f"outline: die {die_w:.3f} x {die_h:.3f} um, {die_area:.1f} um2 (at most {settings.get('DIE_AREA_MAX')}), "
              f"core {core_w / placed.units:.3f} x {core_h / placed.units:.3f} um, "
              f"{core_h / row:g} rows of {core_w / site:g} sites, margins "
              + ", ".join(f"{side} {value / placed.units:.3f}" for side, value in margins.items()) + " um")
        for side, least in (("west", margin_x), ("east", margin_x), ("south", margin_y), ("north", margin_y)):
            if least is not None and margins[side] < round(least * placed.units):
                fail("outline", f"the {side} margin is {margins[side] / placed.units:.3f} um, under {least:g} um")

        # Measured from the die origin, so the die's lower left corner is on the grid by definition.
        for label, value, step, unit in (
            ("die width", die[2] - die[0], site, "sites"),
            ("die height", die[3] - die[1], row, "rows"),
            ("core x origin", core[0] - die[0], site, "sites"),
            ("core y origin", core[1] - die[1], row, "rows"),
            ("core width", core_w, site, "sites"),
            ("core height", core_h, row, "rows"),
        ):
            if value % step:
                fail("outline", f"{label} {value / placed.units:.3f} um is {value / step:.2f} {unit}, not a whole number")

    # MACROS
    macro_master = settings["MACRO_MASTER"]
    macros = {name: comp for name, comp in placed.components.items() if comp["master"] == macro_master}

    def rank(name):
        if name.startswith("u_rc."):
            return 0
        match = re.match(r"g_eng\[(\d+)\]\..*u_ram_(lo|hi)\.", name)
        return 1 + 2 * int(match.group(1)) + (match.group(2) == "hi") if match else None

    # Back to back, the low half's pins face west (N) and the high half's east (FN); face to face, the other way.
    # The controller's SRAM faces as its setting says.
    inward = settings.get("SRAM_PAIR_PINS") == "inward"
    expected_orient = {}
    for name in macros:
        position = rank(name)
        if position is None:
            fail("macro", f"{name} belongs to no known unit")
            continue
        low_half = position % 2 == 1
        if position:
            expected_orient[name] = "N" if low_half != inward else "FN"
        else:
            expected_orient[name] = "N" if settings.get("SRAM_CONTROLLER_PINS") == "west" else "FN"
    ordered = sorted((comp["at"][0], name) for name, comp in macros.items() if comp["at"])
    if [name for _, name in ordered] != sorted(expected_orient, key=rank):
        fail("macro", "SRAMs are not in the order controller, then engines' low and high halves, west to east")
    macro_width = sizes[macro_master][0] * units
    for name, comp in macros.items():
        if comp["at"] is None:
            fail("macro", f"{name} is not placed")
            continue
        if name in expected_orient and comp["orient"] != expected_orient[name]:
            fail("macro", f"{name} is {comp['orient']}, not {expected_orient[name]}")
        if core and comp["at"][1] != core[1]:
            fail("macro", f"{name} stands at y {comp['at'][1] / units}, off the south row at {core[1] / units}")

    # ENGINES OVER THEIR PAIRS
    # The mean x of each engine's cell origins must lie within its own SRAM pair's x span.
    pair_span = defaultdict(list)
    for name, comp in macros.items():
        match = re.match(r"g_eng\[(\d+)\]\.", name)
        if match and comp["at"]:
            pair_span[int(match.group(1))] += [comp["at"][0], comp["at"][0] + macro_width]
    engine_x = defaultdict(list)
    for name, comp in placed.components.items():
        match = re.match(r"g_eng\[(\d+)\]\.", name)
        if match and comp["master"] != macro_master and comp["at"]:
            engine_x[int(match.group(1))].append(comp["at"][0])
    for engine in sorted(set(engine_x) | set(pair_span)):
        if not engine_x[engine] or len(pair_span[engine]) != 4:
            fail("units", f"engine {engine} has {len(engine_x[engine])} placed cells and {len(pair_span[engine]) // 2} SRAMs")
            continue
        mean = sum(engine_x[engine]) / len(engine_x[engine]) / units
        low, high = min(pair_span[engine]) / units, max(pair_span[engine]) / units
        print(f"engine {engine}: cell mean x {mean:.1f} um, SRAM pair {low:.1f} to {high:.1f} um")
        if not low <= mean <= high:
            fail("units", f"engine {engine} cell mean x {mean:.1f} um lies outside its SRAM pair at {low:.1f} to {high:.1f} um")

    # ENGINE REGIONS
    # At least the given share of each engine's cells must have its centre inside the engine's region of the
    # floorplan. The context file's share is reported with it.
    min_share = float(settings["REGION_MIN_SHARE"])
    for engine in sorted(engine_x):
        boxes = floorplan.regions.get(f"engine_{engine}")
        if not boxes:
            fail("regions", f"engine {engine} has no region in the floorplan")
            continue

        def inside(comp):
            width, height = sizes.get(comp["master"], (0.0, 0.0))
            x = comp["at"][0] + width * units / 2
            y = comp["at"][1] + height * units / 2
            return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)

        cells = [(name, comp) for name, comp in placed.components.items()
                 if re.match(rf"g_eng\[{engine}\]\.", name) and comp["master"] != macro_master and comp["at"]]
        share = 100 * sum(inside(comp) for _, comp in cells) / len(cells)
        context = [comp for name, comp in cells if ".u_ctx_file." in name]
        context_share = 100 * sum(inside(comp) for comp in context) / len(context) if context else 0.0
        print(f"engine {engine}: {share:.1f}% of {len(cells)} cells inside region engine_{engine}, "
              f"context file {context_share:.1f}% of {len(context)} cells")
        if share < min_share:
            fail("regions", f"engine {engine} has {share:.1f}% of its {len(cells)} cells inside its region, not {min_share:.0f}%")
        if not context:
            fail("regions", f"engine {engine} has no context file cells")

    # KEEP-OUTS
    for name, comp in macros.items():
        if not comp["halo"] or min(comp["halo"]) <= 0:
            fail("keepout", f"{name} has no halo")
    pin_edges = []
    for name, comp in macros.items():
        if comp["at"] is None:
            continue
        x = comp["at"][0]
        pin_edges.append(x + macro_width if comp["orient"] == "FN" else x)
    soft = [box for is_soft, box in placed.blockages if is_soft]
    macro_top = max((comp["at"][1] for comp in macros.values() if comp["at"]), default=0) + sizes[macro_master][1] * units
    for edge in sorted(pin_edges):
        covered = any(box[0] <= edge + units and box[2] >= edge - units and box[1] < macro_top < box[3] for box in soft)
        if not covered:
            fail("keepout", f"the channel at x {edge / units} has no soft blockage at its mouth")

    # PINS
    top_h = settings["IO_PLACER_H"]
    top_v = settings["IO_PLACER_V"]
    for name, pin in placed.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if name.startswith(WEST):
            side, layer = "west", top_h
        elif name.startswith(EAST):
            side, layer = "east", top_h
        elif name.startswith(NORTH):
            side, layer = "north", top_v
        else:
            fail("pins", f"{name} belongs to no edge")
            continue
        if pin["at"] is None:
            fail("pins", f"{name} is not placed")
            continue
        x, y = pin["at"]
        distance, actual = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))
        if distance > units:
            actual = "inside"
        if actual != side:
            fail("pins", f"{name} is on the {actual} edge, not {side}")
        if pin["layer"] != layer:
            fail("pins", f"{name} is on {pin['layer']}, not {layer}")
    buses = defaultdict(list)
    for name, pin in placed.pins.items():
        match = re.match(r"(.+)\[(\d+)\]$", name)
        if match and pin["at"]:
            buses[match.group(1)].append((int(match.group(2)), pin["at"]))
    for bus, bits in buses.items():
        bits.sort()
        along = [at[0] if bus.startswith(NORTH) else at[1] for _, at in bits]
        if along != sorted(along):
            fail("pins", f"{bus} is not ordered by bit")

    # ROUTING LAYERS
    above = sorted(layer for layer in set(tech_layers) | placed.net_layers if LAYER_ABOVE_TOP.match(layer))
    if above:
        fail("layers", f"layers above M7 in the technology or the layout: {', '.join(above)}")
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        fail("layers", f"the top routing layer setting is {settings.get('MAX_ROUTING_LAYER')}, not M7")

    # SCAN CHAINS
    drivers = {}
    loads = defaultdict(list)
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin in placed.pins and pin.startswith("scan_out"):
                    loads[net].append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
                continue
            master = placed.components.get(inst, {}).get("master")
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    pin_net = {}
    for net, terms in placed.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def domain(inst):
        for _ in range(64):
            net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            inst = source
        return None

    def through_buffers(net):
        """Loads of a net, looking through buffers and inverters that repair put in."""
        found = []
        pending = [net]
        for _ in range(16):
            if not pending:
                break
            later = []
            for each in pending:
                for inst, pin in loads.get(each, []):
                    master = placed.components.get(inst, {}).get("master", "")
                    if inst != "PIN" and re.match(r"(BUF|INV|HB)", master) and pin == "A":
                        later.append(pin_net.get((inst, "Y")))
                    else:
                        found.append((inst, pin))
            pending = [each for each in later if each]
        return found

    flops = {name for name, comp in placed.components.items() if comp["master"].startswith(("SDFH", "SDFL", "DFF"))}
    plain = sorted(name for name in flops if not placed.components[name]["master"].startswith("SDF"))
    if plain:
        fail("scan", f"{len(plain)} flops have no scan input, such as {plain[0]}")
    on_chain = set()
    chain_count = 0
    for name in sorted(placed.pins):
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        index = match.group(1)
        net = placed.pins[name]["net"]
        chain = []
        while net is not None:
            reached = through_buffers(net)
            following = [(inst, pin) for inst, pin in reached if pin == "SI"]
            if len(following) != 1:
                break
            inst = following[0][0]
            if inst in on_chain or inst in chain:
                fail("scan", f"{inst} is on a chain twice")
                break
            chain.append(inst)
            net = pin_net.get((inst, "QN"))
        if not chain:
            continue
        chain_count += 1
        on_chain.update(chain)
        ends = [pin for inst, pin in through_buffers(net) if inst == "PIN"]
        if f"scan_out[{index}]" not in ends:
            fail("scan", f"chain {index} does not end at scan_out[{index}]")
        domains = {domain(inst) for inst in chain}
        if len(domains) != 1 or None in domains:
            fail("scan", f"chain {index} crosses clock domains {sorted(map(str, domains))}")
        if FIRST_STAGE.search(chain[-1]):
            fail("scan", f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        print(f"chain {index}: {len(chain)} flops on {'/'.join(sorted(map(str, domains)))}")
    if chain_count != int(settings["SCAN_CHAINS"]):
        fail("scan", f"{chain_count} chains, not {settings['SCAN_CHAINS']}")
    missing = flops - on_chain
    if missing:
        fail("scan", f"{len(missing)} flops are on no chain, such as {sorted(missing)[0]}")

    finish("floorplan check", failures, args.expect_failures)


if __name__ == "__main__":
    main()
