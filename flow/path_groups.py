#!/usr/bin/env python3
"""Worst setup paths of a report_checks listing, grouped by the units at their two ends."""

import argparse
import re

from cell_area import unit_of


def endpoint_unit(point):
    name = point.split()[0]
    if " port " in point:
        return "port " + re.sub(r"\[\d+\]", "", name)
    return unit_of(name.split("/")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--groups", type=int, default=10)
    args = parser.parse_args()

    paths = []
    start = end = None
    for line in open(args.report):
        words = line.split()
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        elif len(words) >= 2 and words[-1] in ("(VIOLATED)", "(MET)") and words[-2] == "slack":
            paths.append((float(words[0]), start, end))

    groups = {}
    for slack, start, end in paths:
        key = (endpoint_unit(start), endpoint_unit(end))
        worst, count, example = groups.get(key, (slack, 0, (start, end)))
        groups[key] = (min(worst, slack), count + 1, example if worst <= slack else (start, end))

    print(f"{len(paths)} endpoints read, {sum(slack < 0 for slack, _, _ in paths)} failing")
    print(f"{'slack_ns':>9} {'paths':>6}  from -> to  (worst path)")
    for (source, sink), (worst, count, (start, end)) in sorted(groups.items(), key=lambda item: item[1][0])[:args.groups]:
        print(f"{worst:9.3f} {count:6d}  {source} -> {sink}  ({start.split()[0]} -> {end.split()[0]})")


if __name__ == "__main__":
    main()
