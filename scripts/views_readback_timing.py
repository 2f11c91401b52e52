#!/usr/bin/env python3
"""Compares the timing models with flat timing of the block, and the hand-off
SDC with the project's own constraints, from the read-back sessions' figures."""

import argparse
import collections
import csv
import fnmatch
import re
import sys

WORST = {"setup": max, "hold": max, "output_max": max, "output_min": min}
MEANING = {"setup": "setup", "hold": "hold", "output_max": "latest output", "output_min": "earliest output"}


def figures(path, key_fields, value_field):
    with open(path) as text:
        rows = list(csv.DictReader(text))
    return {tuple(row[field] for field in key_fields): row[value_field] for row in rows}


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare_models(corner, model_path, flat_path, tolerance, left_out, faults):
    model = {key: float(value) for key, value in figures(model_path, ("port", "clock", "check"), "ns").items()}
    flat = {key: float(value) for key, value in figures(flat_path, ("port", "clock", "check"), "ns").items()}
    rows = collections.defaultdict(list)
    for key in sorted(set(model) | set(flat)):
        port, clock, check = key
        if key not in model and any(fnmatch.fnmatch(f"{port}:{check}", pattern) for pattern in left_out):
            continue
        if key not in model or key not in flat:
            faults.append(f"{corner} {port} {check} against {clock}: "
                          f"{'no model figure' if key not in model else 'no flat figure'}")
            continue
        rows[(group(port), clock, check)].append((model[key], flat[key], port))

    clocks = list(dict.fromkeys(clock for _, clock, _ in flat))
    largest = (0.0, "")
    for title, checks in (("inputs", ("setup", "hold")), ("outputs", ("output_max", "output_min"))):
        print(f"{corner} corner, {title}: model against flat timing (ns)")
        print(f"  {'ports':<12} {'clock':<9} {'bits':>4}" + "".join(
            f" {MEANING[check] + ': model':>28} {'flat':>7} {'diff':>7}" for check in checks))
        names = sorted({name for name, _, check in rows if check in checks}, key=lambda name: (name.endswith("_rst_n"), name))
        for clock in clocks:
            for name in names:
                line = ""
                count = 0
                for check in checks:
                    values = rows.get((name, clock, check))
                    if not values:
                        line += f" {'-':>28} {'-':>7} {'-':>7}"
                        continue
                    count = len(values)
                    worst = WORST[check]
                    model_worst = worst(value for value, _, _ in values)
                    flat_worst = worst(value for _, value, _ in values)
                    line += f" {model_worst:>28.3f} {flat_worst:>7.3f} {(model_worst - flat_worst) * 1000:>+7.1f}"
                    for model_value, flat_value, port in values:
                        diff = model_value - flat_value
                        if abs(diff) > abs(largest[0]):
                            largest = (diff, f"{port} {MEANING[check]} against {clock}")
                        if abs(diff) > tolerance:
                            faults.append(f"{corner} {port} {MEANING[check]} against {clock}: model {model_value:.4f}, "
                                          f"flat {flat_value:.4f} ns")
                if count:
                    print(f"  {name:<12} {clock:<9} {count:>4}{line}")
    print(f"{corner} corner: differences in ps; largest at a port {largest[0] * 1000:+.1f} ps ({largest[1]})")


def compare_constraints(corner, handoff_path, project_path, judged, faults):
    handoff = figures(handoff_path, ("scope", "check"), "slack")
    project = figures(project_path, ("scope", "check"), "slack")
    differences = []
    for key in sorted(set(handoff) | set(project)):
        ours, theirs = handoff.get(key), project.get(key)
        if ours is None or theirs is None or bool(ours) != bool(theirs):
            faults.append(f"{corner} constraints: {key[0]} {key[1]} is timed in one SDC only ({ours!r}, {theirs!r})")
        elif ours:
            differences.append((float(ours) - float(theirs), key))
    clocks = sorted(scope for scope, check in handoff if check == "period")
    differing = [item for item in differences if abs(item[0]) > 0.0005]
    largest = max(differences, key=lambda item: abs(item[0]))
    print(f"{corner} corner: hand-off SDC against the project's SDC in the functional mode")
    print(f"  {', '.join(f'{scope} {float(handoff[(scope, check)]):g} ns' for scope, check in handoff if check == 'period')}; "
          f"{len(differences)} slacks compared, {len(differing)} differ by over 0.5 ps, "
          f"largest {largest[0] * 1000:+.1f} ps ({largest[1][0]} {largest[1][1]})")
    if corner in judged:
        for diff, (scope, check) in differing:
            faults.append(f"{corner} constraints: {scope} {check} slack differs by {diff * 1000:+.1f} ps")
    if not clocks:
        faults.append(f"{corner} constraints: no clock")


def check_sdc_text(path, faults):
    with open(path) as text:
        lines = text.read().splitlines()
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]
        if re.match(r"\s*source\b", code):
            faults.append(f"{path}:{number}: sources a file")
        if re.search(r"(^|[\s{\"'])/\w", code):
            faults.append(f"{path}:{number}: names a path")
        if re.search(r"-library\s", code):
            faults.append(f"{path}:{number}: names a library of one corner")
    print(f"hand-off SDC: {len(lines)} lines, "
          f"{sum(1 for line in lines if line.startswith('create_clock'))} clocks, "
          f"{sum(1 for line in lines if line.startswith('set_input_delay'))} input delays, "
          f"{sum(1 for line in lines if line.startswith('set_output_delay'))} output delays, "
          f"{sum(1 for line in lines if re.match(r'set_(max_delay|false_path|multicycle_path)', line))} exceptions")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", nargs=3, action="append", default=[], metavar=("CORNER", "MODEL", "FLAT"),
                        help="figures of one corner's model and of flat timing")
    parser.add_argument("--constraints", nargs=3, action="append", default=[], metavar=("CORNER", "HANDOFF", "PROJECT"),
                        help="slacks under the hand-off SDC and under the project's SDC")
    parser.add_argument("--sdc", nargs="*", default=[], help="the hand-off SDC files, whose text is checked")
    parser.add_argument("--judged", nargs="*", default=[], help="corners at which the two SDCs must agree")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns, at each port")
    parser.add_argument("--left-out", nargs="*", default=[], help="PORT:CHECK patterns that the models leave out")
    args = parser.parse_args()

    faults = []
    for corner, model, flat in args.models:
        compare_models(corner, model, flat, args.tolerance, args.left_out, faults)
    for path in args.sdc:
        check_sdc_text(path, faults)
    for corner, handoff, project in args.constraints:
        compare_constraints(corner, handoff, project, args.judged, faults)

    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT ... and {len(faults) - 40} more")
    print(f"VIEWS TIMING {'PASS' if not faults else 'FAIL'}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
