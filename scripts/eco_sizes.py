#!/usr/bin/env python3
"""Cells to take up in size on the setup paths that sign-off reads short of a margin, from its timing reports."""

import argparse
import re
import sys
from pathlib import Path

MARGIN_NS = 0.1
SLOW_STAGE_NS = 0.3
VERY_SLOW_STAGE_NS = 0.8
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|sdfrbpq|dfrbpq|dllr|dlh|dll|slgcp|lgcp|sighold)")
CELL = re.compile(r"^sg13g2_(\w+?)_(\d+)$")
STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:-?\d+\.\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)/(\w+)\s+\((\w+)\)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def library_cells(liberty):
    names = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", Path(liberty).read_text(), re.M))
    if not names:
        sys.exit(f"ECO SIZES FAIL: no cell in {liberty}")
    return names


def read_paths(report):
    """Each path of a report as its slack and the stages of its data part."""
    paths = []
    stages = []
    in_data = False
    for line in Path(report).read_text().splitlines():
        if line.startswith("Startpoint:"):
            stages = []
            in_data = False
        elif match := STAGE.match(line):
            slew, delay, instance, pin, cell = (float(match.group(1)), float(match.group(2)),
                                                match.group(4), match.group(5), match.group(6))
            if SEQUENTIAL.match(cell):
                in_data = pin != "GCLK"
            elif in_data:
                stages.append((instance, cell, delay, slew))
        elif "data arrival time" in line:
            in_data = False
        elif match := SLACK.match(line):
            paths.append((float(match.group(1)), stages))
            stages = []
    return paths


def larger(cell, steps, cells, dont_use):
    match = CELL.match(cell)
    if not match:
        return None
    function = match.group(1)
    sizes = sorted(int(size) for name in cells if (found := CELL.match(name)) and found.group(1) == function
                   and name not in dont_use for size in [found.group(2)])
    bigger = [size for size in sizes if size > int(match.group(2))]
    if not bigger:
        return None
    return f"sg13g2_{function}_{bigger[min(steps, len(bigger)) - 1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="sign-off's setup.rpt files")
    parser.add_argument("--liberty", required=True, help="the slow corner's cell library")
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--run", required=True, help="the run whose reports these are")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = library_cells(args.liberty)
    changes = {}
    paths_read = 0
    for report in args.reports:
        paths = read_paths(report)
        if not paths:
            sys.exit(f"ECO SIZES FAIL: no path read in {report}")
        paths_read += len(paths)
        for slack, stages in paths:
            if slack >= MARGIN_NS:
                continue
            if not stages:
                sys.exit(f"ECO SIZES FAIL: a path of {slack} ns in {report} has no stage that could be read")
            for instance, cell, delay, slew in stages:
                if delay < SLOW_STAGE_NS:
                    continue
                steps = 2 if delay >= VERY_SLOW_STAGE_NS else 1
                target = larger(cell, steps, cells, args.dont_use)
                if target is None:
                    continue
                known = changes.get(instance)
                if known is None or int(CELL.match(target).group(2)) > int(CELL.match(known[1]).group(2)):
                    changes[instance] = (cell, target, delay, slack)

    lines = [f"# written by scripts/eco_sizes.py from run {args.run}'s sign-off setup reports: every stage of",
             f"# {SLOW_STAGE_NS} ns or more on a path with less than {MARGIN_NS} ns of slack, one size up, or two",
             f"# from {VERY_SLOW_STAGE_NS} ns",
             "foreach {instance from to} {"]
    for instance in sorted(changes):
        cell, target, delay, slack = changes[instance]
        name = instance.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"  {{{name}}} {cell} {target}")
    lines += ["} {",
              "  set inst [[ord::get_db_block] findInst [string map {\\\\ {}} $instance]]",
              "  if {$inst eq \"NULL\" || [[$inst getMaster] getName] ne $from} {",
              "    error \"eco sizes: $instance is not a $from\"",
              "  }",
              "  replace_cell $instance $to",
              "}"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for instance in sorted(changes):
        cell, target, delay, slack = changes[instance]
        print(f"{instance:<40} {cell:<18} -> {target:<18} stage {delay:.3f} ns on a path of {slack:+.3f} ns")
    print(f"ECO SIZES: {len(changes)} cells from {paths_read} paths")


if __name__ == "__main__":
    main()
