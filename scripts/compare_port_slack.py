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
AGREEMENT_PS = 1.0
SIDES = {"setup": ("max", 2, "late_ps"), "hold": ("min", 3, "early_ps")}
REFERENCE_HEADER = ["clock", "registers", "mean_ps", "late_ps", "early_ps"]
FLAT_HEADER = ["port", "direction", "delay", "slack_ps", "startpoint", "endpoint"]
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
    ends = {}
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
            if fields[5] not in ends or slack < ends[fields[5]][0]:
                ends[fields[5]] = (slack, fields[6])
    if not ports:
        fail(f"{path} lists no ports")
    # Sign-off keeps the worst path of each endpoint, so an input's figure is the worst of those paths that start
    # at it. A path hidden behind a worse one at its endpoint can only be tighter, so a view figure above this one
    # is above the true worst as well. A view figure below it need not be pessimistic.
    return ports, {pin: min(slacks) for pin, slacks in worst.items() if pin in ports}, ends


def flat_report(path, side):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != FLAT_HEADER:
        fail(f"unread header in {path}")
    delay = SIDES[side][0]
    ports = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{count}"
        if len(fields) != len(FLAT_HEADER) or fields[1] not in ("input", "output", "clock"):
            fail(f"unread line at {where}: {line!r}")
        if fields[1] != "clock" and fields[2] != delay:
            fail(f"{where} gives {fields[2]} slack where the {side} check needs {delay}")
        slack = None if fields[3] in ("none", "-") else number(fields[3], where)
        ports[fields[0]] = (fields[1], slack, fields[4], fields[5])
    if not ports:
        fail(f"{path} lists no ports")
    return ports


def calibrate(flat, signoff_ports, signoff, ends):
    # The flat session reads sign-off's own database, parasitics and written constraints, port budgets on the same
    # reference pins included, so where both time a port they must agree: an output exactly, an input at or below
    # sign-off's figure (the flat figure is the port's own worst path, sign-off's the worst of the endpoint worst
    # paths that start at it). Every flat path must also end where sign-off's table holds that endpoint at the
    # same slack or worse.
    problems = []
    outputs = []
    inputs = []
    hidden = []
    for name in sorted(set(flat) ^ set(signoff_ports)):
        side = "the flat session" if name not in flat else "sign-off"
        problems.append(f"{name}: missing from {side}")
    for name, (direction, slack, start, end) in sorted(flat.items()):
        if direction == "clock" or name not in signoff_ports:
            continue
        theirs = signoff.get(name)
        if slack is None:
            if theirs is not None:
                problems.append(f"{name}: sign-off times it ({theirs:.1f} ps) and the flat session does not")
            continue
        if end not in ends:
            problems.append(f"{name}: the flat path ends at {end}, which sign-off's table does not hold")
            continue
        if ends[end][0] > slack + AGREEMENT_PS:
            problems.append(f"{name}: the flat path to {end} has {slack:.1f} ps, sign-off's worst there {ends[end][0]:.1f} ps")
        if theirs is None:
            if direction == "output":
                problems.append(f"{name}: the flat session times it ({slack:.1f} ps) and sign-off has no figure")
            hidden.append(name)
            continue
        difference = slack - theirs
        if difference > AGREEMENT_PS or (direction == "output" and difference < -AGREEMENT_PS):
            problems.append(f"{name}: flat {slack:.1f} ps, sign-off {theirs:.1f} ps, {difference:+.1f} ps apart")
        if abs(difference) <= AGREEMENT_PS:
            (outputs if direction == "output" else inputs).append((abs(difference), name))
        else:
            hidden.append(name)
    return problems, outputs, inputs, hidden


def group(name):
    return name.split("_")[0] + "_" if "_" in name else name


def compare(row, differences, problems, name, direction, clock, slack, theirs, source):
    difference = slack - theirs
    differences.append((difference, name, direction, clock, slack, theirs, source))
    row["view"] = slack if row["view"] is None else min(row["view"], slack)
    row["signoff"] = theirs if row["signoff"] is None else min(row["signoff"], theirs)
    row["high"] = difference if row["high"] is None else max(row["high"], difference)
    row["low"] = difference if row["low"] is None else min(row["low"], difference)
    row["compared"] += 1
    if difference > OPTIMISTIC_LIMIT_PS:
        problems.append(f"{name}: view {slack:.1f} ps, {source} {theirs:.1f} ps, {difference:+.1f} ps optimistic, over {OPTIMISTIC_LIMIT_PS:.0f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, type=Path, help="port report of flow/views_check.tcl")
    parser.add_argument("--reference", required=True, type=Path, help="the views' clock reference of the same corner")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--check", choices=sorted(SIDES), default="setup")
    parser.add_argument("--async-inputs", nargs="*", default=[], help="ports bounded only by set_max_delay -ignore_clock_latency")
    parser.add_argument("--flat", type=Path, help="port_flat.tcl's report on sign-off's inputs of the same corner")
    parser.add_argument("--ports", type=Path, help="a table of every compared port to write")
    args = parser.parse_args()

    clocks, view = view_report(args.view)
    reference = reference_file(args.reference)
    signoff_ports, signoff, ends = signoff_report(args.signoff, args.check)
    column = SIDES[args.check][1]
    problems = []
    flat = flat_report(args.flat, args.check) if args.flat else {}
    if args.flat:
        calibration, agreed_outputs, agreed_inputs, hidden = calibrate(flat, signoff_ports, signoff, ends)
        problems.extend(calibration)

    for clock in sorted(set(clocks) - set(reference)):
        problems.append(f"clock {clock}: no reference in {args.reference}")
    for name in sorted(set(view) ^ set(signoff_ports)):
        side = "the view" if name not in view else "sign-off"
        problems.append(f"{name}: missing from {side}")

    rows = defaultdict(lambda: {"view": None, "signoff": None, "compared": 0, "timed": 0, "high": None, "low": None,
                                "unfigured": []})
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
            row["unfigured"].append((name, slack))
            continue
        compare(row, differences, problems, name, direction, clock, slack, theirs, "sign-off")

    # A group that no path of sign-off's table starts or ends is held against the flat session's figures.
    flat_ports = []
    for (prefix, direction, clock), row in sorted(rows.items()):
        if row["signoff"] is not None or not flat:
            continue
        row["flat"] = True
        for name, slack in row["unfigured"]:
            theirs = flat[name][1] if name in flat else None
            if theirs is None:
                problems.append(f"{name}: the view times it ({slack:.1f} ps) and neither sign-off's table nor the flat session does")
                continue
            compare(row, differences, problems, name, direction, clock, slack, theirs, "flat")
            flat_ports.append((name, direction, clock, slack, theirs))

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
            missing = "no figure in sign-off's table or the flat session" if flat else "no sign-off figure"
            problems.append(f"group {prefix} {direction} {clock}: {missing}")
            print(f"{prefix:<6} {direction:<9} {clock:<5} {ports:>7} {'':>8} {'none':>8} {'':>10} {'':>8} {'':>8}  MISSING")
            continue
        difference = row["view"] - row["signoff"]
        result = "FAIL" if difference > OPTIMISTIC_LIMIT_PS or row["high"] > OPTIMISTIC_LIMIT_PS else "flat" if row.get("flat") else "ok"
        if difference > OPTIMISTIC_LIMIT_PS:
            source = "the flat session" if row.get("flat") else "sign-off"
            problems.append(f"group {prefix} {direction} {clock}: worst view {difference:+.1f} ps over {source}'s worst")
        print(f"{prefix:<6} {direction:<9} {clock:<5} {ports:>7} {row['view']:>8.1f} {row['signoff']:>8.1f} {difference:>+10.1f} {row['low']:>+8.1f} {row['high']:>+8.1f}  {result}")
    print()
    print("ports: compared of those the view times. An input that starts no endpoint's worst path at sign-off has no figure there.")
    print("port min, port max: the most pessimistic and the most optimistic port of the group, view less sign-off.")
    if flat_ports:
        print("flat: no path of sign-off's table starts or ends at a port of the group, so the group is held against the")
        print("flat session's figures, timed on sign-off's database, parasitics, Liberty and constraints of the corner.")
    for name, direction, clock, slack, theirs in flat_ports:
        start, end = flat[name][2:]
        worst, source = ends[end]
        print(f"  {name:<16} {direction:<6} {clock:<5} view {slack:8.1f} flat {theirs:8.1f} {slack - theirs:+7.1f}, path {start} to {end}")
        print(f"  {'':<16} {'':<6} {'':<5} sign-off's worst at that endpoint {worst:.1f} ps, from {source}")
    if flat:
        print()
        print(f"flat session against sign-off's table, where both time a port (agreement within {AGREEMENT_PS:.0f} ps):")
        largest = max([entry[0] for entry in agreed_outputs] or [0.0])
        print(f"  outputs within {AGREEMENT_PS:.0f} ps: {len(agreed_outputs)}, largest difference {largest:.2f} ps")
        largest = max([entry[0] for entry in agreed_inputs] or [0.0])
        print(f"  inputs within {AGREEMENT_PS:.0f} ps: {len(agreed_inputs)}, largest difference {largest:.2f} ps")
        print(f"  inputs whose worst path sign-off's table hides behind a worse one at its endpoint: {len(hidden)}")
        print("  worst port of each group:")
        for (prefix, direction, clock), row in sorted(rows.items()):
            if row.get("flat") or row["signoff"] is None:
                continue
            named = [name for name, figure in signoff.items() if figure == row["signoff"] and group(name) == prefix
                     and signoff_ports[name] == direction and flat.get(name, (None, None))[1] is not None]
            if named:
                name = named[0]
                mine = flat[name][1]
                note = ", behind a worse path at its endpoint in sign-off's table" if mine < row["signoff"] - AGREEMENT_PS else ""
                print(f"    {name:<16} {direction:<6} {clock:<5} flat {mine:8.2f} sign-off {row['signoff']:8.2f} {mine - row['signoff']:+6.2f}{note}")
    differences.sort()
    if args.ports:
        lines = [f"# {args.check} slack in ps of every compared port; the difference is the view less sign-off, or less the flat session where sign-off has none",
                 "port\tdirection\tclock\tview_ps\tsignoff_ps\tflat_ps\tdifference_ps"]
        for difference, name, direction, clock, slack, theirs, source in sorted(differences, key=lambda entry: entry[1]):
            figure = signoff.get(name)
            mine = flat[name][1] if name in flat else None
            lines.append(f"{name}\t{direction}\t{clock}\t{slack:.1f}\t{'none' if figure is None else f'{figure:.1f}'}"
                         f"\t{'none' if mine is None else f'{mine:.1f}'}\t{difference:+.1f}")
        args.ports.write_text("\n".join(lines) + "\n")
    print()
    print("most optimistic ports:")
    for difference, name, direction, clock, slack, theirs, source in reversed(differences[-LISTED:]):
        print(f"  {name:<16} {direction:<6} {clock:<5} view {slack:8.1f} {source} {theirs:8.1f} {difference:+7.1f}")
    pessimistic = [entry for entry in differences if entry[0] < -PESSIMISTIC_NOTE_PS]
    print(f"ports more than {PESSIMISTIC_NOTE_PS:.0f} ps pessimistic: {len(pessimistic)}")
    for difference, name, direction, clock, slack, theirs, source in pessimistic[:LISTED]:
        note = ", sign-off's figure may not be the port's worst path" if direction == "input" and source == "sign-off" else ""
        print(f"  {name:<16} {direction:<6} {clock:<5} view {slack:8.1f} {source} {theirs:8.1f} {difference:+7.1f}{note}")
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
