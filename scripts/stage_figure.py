#!/usr/bin/env python3
"""Share of the clock period used by the worst register-to-register stage ending in each lane, sorter and the matrix."""

import argparse
import re
import sys

LIMIT = 0.85
UNITS = ("lanes", "sorters", "matrix")

CLOCK = re.compile(r"^clock (\S+) period (\d+\.\d+)$")
UNIT = re.compile(r"^unit (\S+) endpoints (\d+)$")
GROUP = re.compile(r"^max_delay/setup group (\S+)$")
END = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
INSTANCE = re.compile(r"^(lane\[\d+\]|u_sorter_[a-z]+|u_matrix)\.")


def read_report(path):
    periods = {}
    units = {}
    worst_paths = {}
    unit = group = None
    in_table = in_path = False
    problems = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        text = line.strip()
        if match := CLOCK.match(line):
            periods[match.group(1)] = float(match.group(2))
        elif match := UNIT.match(line):
            unit = match.group(1)
            units[unit] = {"pins": int(match.group(2)), "ends": []}
            in_table = in_path = False
        elif match := GROUP.match(line):
            group = match.group(1)
            in_table, in_path = True, False
            if group not in periods:
                problems.append(f"line {number}: path group {group} is no clock")
        elif line.startswith("Startpoint:"):
            in_table, in_path = False, True
            worst_paths[unit] = {"start": text.split()[1]}
        elif in_path and line.startswith("Endpoint:"):
            worst_paths[unit]["end"] = text.split()[1]
        elif in_table:
            if match := END.match(line):
                units[unit]["ends"].append((match.group(1), float(match.group(5)), periods.get(group)))
            elif text and not text.startswith(("Required", "Endpoint", "Delay", "---")):
                problems.append(f"line {number}: not read: {text[:80]}")
    return units, worst_paths, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share of the period")
    args = parser.parse_args()

    try:
        units, worst_paths, problems = read_report(args.report)
    except OSError as error:
        print(f"STAGE FIGURE FAIL: {error}")
        sys.exit(1)
    for unit in UNITS:
        if unit not in units:
            problems.append(f"no section for the {unit}")
        elif not units[unit]["ends"]:
            problems.append(f"no register-to-register path ends in the {unit}")
    for problem in problems:
        print("ERROR", problem)
    if problems:
        print("STAGE FIGURE FAIL: the report could not be read whole")
        sys.exit(1)

    worst = {}
    over = {}
    for unit in UNITS:
        for pin, slack, period in units[unit]["ends"]:
            match = INSTANCE.match(pin)
            instance = match.group(1) if match else unit
            share = (period - slack) / period
            if instance not in worst or share > worst[instance][0]:
                worst[instance] = (share, period - slack, slack, pin)
            if share > args.limit:
                over[instance] = over.get(instance, 0) + 1

    print(f"{'instance':<16} {'used %':>7} {'used ns':>8} {'slack ns':>9} {'over':>5}  endpoint")
    for instance in sorted(worst, key=lambda name: -worst[name][0]):
        share, used, slack, pin = worst[instance]
        print(f"{instance:<16} {100 * share:7.1f} {used:8.3f} {slack:9.3f} {over.get(instance, 0):5d}  {pin}")
    for unit in UNITS:
        path = worst_paths.get(unit, {})
        ends = len(units[unit]["ends"])
        print(f"{unit}: {ends} endpoints of {units[unit]['pins']} timed from registers, worst from {path.get('start', '?')} to {path.get('end', '?')}")

    figure = max(worst.values())
    verdict = "FAIL" if figure[0] > args.limit else "PASS"
    print(f"STAGE FIGURE {verdict}: worst stage uses {100 * figure[0]:.1f}% of the period "
          f"({figure[1]:.3f} ns), limit {100 * args.limit:.0f}%, {sum(over.values())} endpoints over")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
