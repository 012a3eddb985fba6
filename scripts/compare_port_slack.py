#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# A view's slack may exceed sign-off's by the model's clock spread and this allowance. With ideal
# clocks the timer takes the block's insertion out of the model's arcs at its extremes (for setup
# the largest at launch and the smallest at capture), while sign-off counts every port budget from
# one register near the mean arrival, so a port can read better by up to the spread between the
# model's max_clock_tree_path and min_clock_tree_path tables. The allowance covers the clock port's
# driver, which sign-off adds and an ideal clock lacks (about 10 ps at SS), and the interpolation
# in the model's slew and load tables.
ALLOWANCE_PS = 10.0
SIDES = {"setup": ("max", 2), "hold": ("min", 3)}


def fail(message):
    sys.exit(f"port slack: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unread figure {text!r} in {where}")


def view_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    clocks = {}
    ports = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{count}"
        if fields[0] == "clock" and len(fields) == 3:
            clocks[fields[1]] = fields[2]
        elif fields[0] == "port" and len(fields) == 6:
            name, direction, clock = fields[1:4]
            if direction == "clock":
                ports[name] = (direction, None, None, None)
                continue
            if direction not in ("input", "output"):
                fail(f"unknown direction {direction!r} at {where}")
            slacks = [None if value == "none" else number(value, where) for value in fields[4:6]]
            ports[name] = (direction, clock, *slacks)
        else:
            fail(f"unread line at {where}: {line!r}")
    if not ports:
        fail(f"{path} lists no ports")
    return clocks, ports


def signoff_report(path, side):
    if not path.is_file():
        fail(f"{path} is missing")
    delay = SIDES[side][0]
    ports = {}
    worst = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{count}"
        if fields[0] == "port":
            if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                fail(f"unread port line at {where}: {line!r}")
            ports[fields[1]] = fields[2]
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"unread slack line at {where}: {line!r}")
            if fields[1] != delay:
                continue
            slack = number(fields[4], where) * 1000.0
            for pin in (fields[5], fields[6]):
                worst.setdefault(pin, []).append(slack)
    if not ports:
        fail(f"{path} lists no ports")
    # Sign-off keeps the worst path of each endpoint, so an input's figure is the worst of those paths
    # that start at it. A path hidden behind a worse one at its endpoint can only be tighter, so
    # a view figure above this one is above the true worst as well.
    return ports, {pin: min(slacks) for pin, slacks in worst.items() if pin in ports}


def clock_spread(liberty, pin):
    if not liberty.is_file():
        fail(f"{liberty} is missing")
    text = liberty.read_text()
    match = re.search(rf'\bpin\("?{re.escape(pin)}"?\)\s*\{{', text)
    if not match:
        fail(f"no pin {pin} in {liberty}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    body = text[match.end():index]
    tables = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = re.search(rf"timing_type\s*:\s*{kind}\s*;.*?cell_rise\s*\([^)]*\)\s*\{{\s*values\s*\(\s*\"([^\"]+)\"", body, re.DOTALL)
        if not found:
            fail(f"pin {pin} of {liberty} has no {kind} table")
        tables[kind] = [number(value, f"{kind} of {pin}") for value in found.group(1).split(",")]
    if len(tables["min_clock_tree_path"]) != len(tables["max_clock_tree_path"]):
        fail(f"the clock tree path tables of {pin} differ in size")
    return max(late - early for early, late in zip(tables["min_clock_tree_path"], tables["max_clock_tree_path"]))


def group(name):
    return name.split("_")[0] + "_" if "_" in name else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, type=Path, help="port report of flow/views_check.tcl")
    parser.add_argument("--liberty", required=True, type=Path, help="the view's Liberty, for its clock tree path tables")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--check", choices=sorted(SIDES), default="setup")
    parser.add_argument("--async-inputs", nargs="*", default=[], help="ports bounded only by set_max_delay -ignore_clock_latency")
    args = parser.parse_args()

    clocks, view = view_report(args.view)
    signoff_ports, signoff = signoff_report(args.signoff, args.check)
    column = SIDES[args.check][1]
    tolerance = {clock: clock_spread(args.liberty, source) + ALLOWANCE_PS for clock, source in clocks.items()}
    problems = []

    for name in sorted(set(view) ^ set(signoff_ports)):
        side = "the view" if name not in view else "sign-off"
        problems.append(f"{name}: missing from {side}")

    rows = defaultdict(lambda: {"view": None, "signoff": None, "compared": 0, "timed": 0})
    untimed = []
    skipped = []
    for name, record in sorted(view.items()):
        direction, clock = record[0], record[1]
        if direction == "clock" or name not in signoff_ports:
            continue
        slack = record[column]
        theirs = signoff.get(name)
        if name in args.async_inputs:
            skipped.append((name, slack, theirs))
            continue
        if slack is None and theirs is None:
            untimed.append(name)
            continue
        if slack is None:
            problems.append(f"{name}: sign-off times it ({theirs:.1f} ps) and the view does not")
            continue
        if clock not in tolerance:
            problems.append(f"{name}: clock {clock} has no source in the view report")
            continue
        row = rows[(group(name), direction, clock)]
        row["timed"] += 1
        if theirs is None:
            if direction == "output":
                problems.append(f"{name}: the view times it ({slack:.1f} ps) and sign-off has no figure")
            continue
        row["view"] = slack if row["view"] is None else min(row["view"], slack)
        row["signoff"] = theirs if row["signoff"] is None else min(row["signoff"], theirs)
        row["compared"] += 1
        if slack - theirs > tolerance[clock]:
            problems.append(f"{name}: view {slack:.1f} ps, sign-off {theirs:.1f} ps, {slack - theirs:+.1f} ps over a tolerance of {tolerance[clock]:.1f} ps")

    print(f"{args.check} slack in ps, view {args.view} against sign-off {args.signoff}")
    for clock in sorted(tolerance):
        print(f"tolerance {clock}: {tolerance[clock]:.1f} ps (clock tree path spread and {ALLOWANCE_PS:.0f} ps)")
    print()
    header = f"{'group':<6} {'direction':<9} {'clock':<5} {'ports':>7} {'view':>8} {'sign-off':>8} {'difference':>10}  result"
    print(header)
    print("-" * len(header))
    for (prefix, direction, clock), row in sorted(rows.items()):
        ports = f"{row['compared']}/{row['timed']}"
        if row["signoff"] is None:
            problems.append(f"group {prefix} {direction} {clock}: no sign-off figure")
            print(f"{prefix:<6} {direction:<9} {clock:<5} {ports:>7} {'':>8} {'none':>8} {'':>10}  MISSING")
            continue
        difference = row["view"] - row["signoff"]
        result = "FAIL" if difference > tolerance[clock] else "ok"
        if result == "FAIL":
            problems.append(f"group {prefix} {direction} {clock}: {difference:+.1f} ps over a tolerance of {tolerance[clock]:.1f} ps")
        print(f"{prefix:<6} {direction:<9} {clock:<5} {ports:>7} {row['view']:>8.1f} {row['signoff']:>8.1f} {difference:>+10.1f}  {result}")
    print()
    print("ports: compared of those the view times. An input that starts no endpoint's worst path at sign-off has no figure there.")
    if untimed:
        print(f"{len(untimed)} ports untimed on both sides: {' '.join(untimed[:6])}{' ...' if len(untimed) > 6 else ''}")
    for name, slack, theirs in skipped:
        mine = "none" if slack is None else f"{slack:.1f}"
        other = "none" if theirs is None else f"{theirs:.1f}"
        print(f"not compared: {name} (view {mine}, sign-off {other}), bounded by set_max_delay -ignore_clock_latency, which the model cannot hold")
    if problems:
        print()
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
