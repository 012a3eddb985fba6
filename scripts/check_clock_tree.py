#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

# Bounds, from the clock constraints. Skew among register and SRAM clock pins may take 5% of the
# clock's period, the window that sign-off grants registers on port paths on ASAP7. Insertion
# delay is bounded where the 10% spread between the early and late derates on the chip's matching
# tree would use up the 40 ps setup uncertainty: 40 / 0.10 = 400 ps.
SKEW_SHARE = 0.05
DERATE_SPREAD = 0.10
SINK_KINDS = {"register", "macro"}


def clock_names(sdc):
    names = re.findall(r"create_clock\s+-name\s+(\S+)", sdc)
    if not names:
        sys.exit("clock tree: the SDC creates no clock")
    return names


# The period is the timer's, since the SDC may take it from a variable.
def clock_period(rows, clock):
    periods = {float(row["period_ps"]) for row in rows if row["clock"] == clock}
    if len(periods) != 1:
        sys.exit(f"clock tree: clock {clock} has periods {sorted(periods)} in the report")
    return periods.pop()


def setup_uncertainty(sdc):
    match = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)", sdc)
    if not match:
        sys.exit("clock tree: the SDC sets no setup uncertainty")
    return float(match.group(1))


def clock_slew_limit(sdc):
    for line in sdc.splitlines():
        if line.lstrip().startswith("set_max_transition") and "-clock_path" in line:
            values = [word for word in line.split() if re.fullmatch(r"[\d.]+", word)]
            if not values:
                sys.exit(f"clock tree: unread limit: {line.strip()}")
            return float(values[0])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", required=True, type=Path, help="MODE:CORNER:TSV from clock_report.tcl")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE:SDC")
    args = parser.parse_args()

    sdc_text = {}
    for entry in args.sdc:
        mode, path = entry.split(":", 1)
        sdc_text[mode] = Path(path).read_text()

    reports = []
    for entry in args.report:
        mode, corner, path = str(entry).split(":", 2)
        if mode not in sdc_text:
            sys.exit(f"clock tree: no SDC given for mode {mode}")
        rows = list(csv.DictReader(open(path), delimiter="\t"))
        if not rows:
            sys.exit(f"clock tree: {path} lists no clock pins")
        reports.append((mode, corner, rows))

    # The timer passes no edge through a clock gate whose enable a mode holds at 1, so the pins behind
    # it have no arrival in that mode. Such a pin must have one at the same corner in another mode.
    measured = {}
    for mode, corner, rows in reports:
        for row in rows:
            if math.isfinite(float(row["late_ps"])):
                measured.setdefault((corner, row["pin"]), mode)

    failures = []
    print(f"{'mode':6} {'corner':7} {'clock':6} {'sinks':>6} {'unseen':>6} {'insertion ps':>13} {'bound':>6} "
          f"{'skew ps':>8} {'bound':>6} {'slew ps':>8} {'limit':>6}")
    for mode, corner, rows in reports:
        sdc = sdc_text[mode]
        insertion_bound = setup_uncertainty(sdc) / DERATE_SPREAD
        slew_limit = clock_slew_limit(sdc)
        for clock in sorted(clock_names(sdc)):
            pins = [row for row in rows if row["clock"] == clock]
            sinks = [row for row in pins if row["kind"] in SINK_KINDS and math.isfinite(float(row["late_ps"]))]
            unseen = [row for row in pins if not math.isfinite(float(row["late_ps"]))]
            for row in unseen:
                if (corner, row["pin"]) not in measured:
                    failures.append(f"{mode} {corner} {clock}: no arrival at {row['pin']} in any mode")
            if not sinks:
                failures.append(f"{mode} {corner} {clock}: no clock pins reached")
                continue
            late = [float(row["late_ps"]) for row in sinks]
            insertion = max(late)
            skew = max(late) - min(late)
            skew_bound = SKEW_SHARE * clock_period(rows, clock)
            worst_slew = max(pins, key=lambda row: float(row["slew_ps"]))
            limit_text = f"{slew_limit:6.1f}" if slew_limit is not None else "  none"
            print(f"{mode:6} {corner:7} {clock:6} {len(sinks):6d} {len(unseen):6d} {insertion:13.1f} {insertion_bound:6.1f} "
                  f"{skew:8.1f} {skew_bound:6.1f} {float(worst_slew['slew_ps']):8.1f} {limit_text}")
            if insertion > insertion_bound:
                failures.append(f"{mode} {corner} {clock}: insertion delay {insertion:.1f} ps over {insertion_bound:.1f}")
            if skew > skew_bound:
                earliest = min(sinks, key=lambda row: float(row["late_ps"]))["pin"]
                latest = max(sinks, key=lambda row: float(row["late_ps"]))["pin"]
                failures.append(f"{mode} {corner} {clock}: skew {skew:.1f} ps over {skew_bound:.1f} ({earliest} to {latest})")
            if slew_limit is not None:
                for row in pins:
                    if float(row["slew_ps"]) > slew_limit:
                        failures.append(f"{mode} {corner} {clock}: slew {float(row['slew_ps']):.1f} ps at {row['pin']} "
                                        f"over {slew_limit:.1f}")

    print("unseen: pins without an arrival in this mode, each measured at the same corner in another mode")
    print(f"bounds: skew {SKEW_SHARE:.0%} of the period; insertion delay the setup uncertainty over the "
          f"{DERATE_SPREAD:.0%} derate spread; clock-path slew as the SDC limits it")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS clock trees within bounds")


if __name__ == "__main__":
    main()
