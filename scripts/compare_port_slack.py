#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

# A port that reads more slack at the top than at sign-off is optimistic for integration. Both sides count the
# budgets from the registers' mean clock arrival, so what remains is the model's own error and the difference
# between the views' parasitics and sign-off's own extraction.
OPTIMISTIC_LIMIT_PS = 10.0
PESSIMISTIC_NOTE_PS = 10.0
SIDES = {"setup": ("max", 2, "late_ps"), "hold": ("min", 3, "early_ps")}
REFERENCE_HEADER = ["clock", "registers", "mean_ps", "late_ps", "early_ps"]
LISTED = 5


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


def reference_file(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != REFERENCE_HEADER:
        fail(f"unread header in {path}")
    clocks = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{count}"
        if len(fields) != len(REFERENCE_HEADER):
            fail(f"unread line at {where}: {line!r}")
        clocks[fields[0]] = {key: number(value, where) for key, value in zip(REFERENCE_HEADER[1:], fields[1:])}
    if not clocks:
        fail(f"{path} gives no clock")
    return clocks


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
    # Sign-off keeps the worst path of each endpoint, so an input's figure is the worst of those paths that start
    # at it. A path hidden behind a worse one at its endpoint can only be tighter, so a view figure above this one
    # is above the true worst as well. A view figure below it need not be pessimistic.
    return ports, {pin: min(slacks) for pin, slacks in worst.items() if pin in ports}


def group(name):
    return name.split("_")[0] + "_" if "_" in name else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, type=Path, help="port report of flow/views_check.tcl")
    parser.add_argument("--reference", required=True, type=Path, help="the views' clock reference of the same corner")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--check", choices=sorted(SIDES), default="setup")
    parser.add_argument("--async-inputs", nargs="*", default=[], help="ports bounded only by set_max_delay -ignore_clock_latency")
    parser.add_argument("--ports", type=Path, help="a table of every compared port to write")
    args = parser.parse_args()

    clocks, view = view_report(args.view)
    reference = reference_file(args.reference)
    signoff_ports, signoff = signoff_report(args.signoff, args.check)
    column = SIDES[args.check][1]
    problems = []

    for clock in sorted(set(clocks) - set(reference)):
        problems.append(f"clock {clock}: no reference in {args.reference}")
    for name in sorted(set(view) ^ set(signoff_ports)):
        side = "the view" if name not in view else "sign-off"
        problems.append(f"{name}: missing from {side}")

    rows = defaultdict(lambda: {"view": None, "signoff": None, "compared": 0, "timed": 0, "high": None, "low": None})
    differences = []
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
        if clock not in reference:
            problems.append(f"{name}: clock {clock} has no reference")
            continue
        row = rows[(group(name), direction, clock)]
        row["timed"] += 1
        if theirs is None:
            if direction == "output":
                problems.append(f"{name}: the view times it ({slack:.1f} ps) and sign-off has no figure")
            continue
        difference = slack - theirs
        differences.append((difference, name, direction, clock, slack, theirs))
        row["view"] = slack if row["view"] is None else min(row["view"], slack)
        row["signoff"] = theirs if row["signoff"] is None else min(row["signoff"], theirs)
        row["high"] = difference if row["high"] is None else max(row["high"], difference)
        row["low"] = difference if row["low"] is None else min(row["low"], difference)
        row["compared"] += 1
        if difference > OPTIMISTIC_LIMIT_PS:
            problems.append(f"{name}: view {slack:.1f} ps, sign-off {theirs:.1f} ps, {difference:+.1f} ps optimistic, over {OPTIMISTIC_LIMIT_PS:.0f} ps")

    side_key = SIDES[args.check][2]
    print(f"{args.check} slack in ps, view {args.view} against sign-off {args.signoff}")
    for clock in sorted(clocks):
        if clock in reference:
            figures = reference[clock]
            print(f"reference {clock}: {figures[side_key]:.2f} ps after the clock pin ({side_key[:-3]} mean of {figures['registers']:.0f} registers; mid mean {figures['mean_ps']:.2f} ps)")
    print(f"limit: a port more than {OPTIMISTIC_LIMIT_PS:.0f} ps optimistic fails; one more than {PESSIMISTIC_NOTE_PS:.0f} ps pessimistic is listed")
    print()
    header = f"{'group':<6} {'direction':<9} {'clock':<5} {'ports':>7} {'view':>8} {'sign-off':>8} {'difference':>10} {'port min':>8} {'port max':>8}  result"
    print(header)
    print("-" * len(header))
    for (prefix, direction, clock), row in sorted(rows.items()):
        ports = f"{row['compared']}/{row['timed']}"
        if row["signoff"] is None:
            problems.append(f"group {prefix} {direction} {clock}: no sign-off figure")
            print(f"{prefix:<6} {direction:<9} {clock:<5} {ports:>7} {'':>8} {'none':>8} {'':>10} {'':>8} {'':>8}  MISSING")
            continue
        difference = row["view"] - row["signoff"]
        result = "FAIL" if difference > OPTIMISTIC_LIMIT_PS or row["high"] > OPTIMISTIC_LIMIT_PS else "ok"
        if difference > OPTIMISTIC_LIMIT_PS:
            problems.append(f"group {prefix} {direction} {clock}: worst view {difference:+.1f} ps over sign-off's worst")
        print(f"{prefix:<6} {direction:<9} {clock:<5} {ports:>7} {row['view']:>8.1f} {row['signoff']:>8.1f} {difference:>+10.1f} {row['low']:>+8.1f} {row['high']:>+8.1f}  {result}")
    print()
    print("ports: compared of those the view times. An input that starts no endpoint's worst path at sign-off has no figure there.")
    print("port min, port max: the most pessimistic and the most optimistic port of the group, view less sign-off.")
    differences.sort()
    if args.ports:
        lines = [f"# {args.check} slack in ps of every compared port; the difference is the view less sign-off",
                 "port\tdirection\tclock\tview_ps\tsignoff_ps\tdifference_ps"]
        for difference, name, direction, clock, slack, theirs in sorted(differences, key=lambda entry: entry[1]):
            lines.append(f"{name}\t{direction}\t{clock}\t{slack:.1f}\t{theirs:.1f}\t{difference:+.1f}")
        args.ports.write_text("\n".join(lines) + "\n")
    print()
    print("most optimistic ports:")
    for difference, name, direction, clock, slack, theirs in reversed(differences[-LISTED:]):
        print(f"  {name:<16} {direction:<6} {clock:<5} view {slack:8.1f} sign-off {theirs:8.1f} {difference:+7.1f}")
    pessimistic = [entry for entry in differences if entry[0] < -PESSIMISTIC_NOTE_PS]
    print(f"ports more than {PESSIMISTIC_NOTE_PS:.0f} ps pessimistic: {len(pessimistic)}")
    for difference, name, direction, clock, slack, theirs in pessimistic[:LISTED]:
        hidden = ", sign-off's figure may not be the port's worst path" if direction == "input" else ""
        print(f"  {name:<16} {direction:<6} {clock:<5} view {slack:8.1f} sign-off {theirs:8.1f} {difference:+7.1f}{hidden}")
    if len(pessimistic) > LISTED:
        print(f"  ... and {len(pessimistic) - LISTED} more")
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
