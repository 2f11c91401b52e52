#!/usr/bin/env python3
"""Verilog models of a Liberty library's cells, for zero-delay netlist simulation in four states.

Yosys turns each cell's function into a module. Its flip-flops then choose the
clear or preset branch with an if, which takes the else branch on an unknown
reset and hides it. Each such chain is rewritten as one conditional
assignment, which gives X wherever the branches differ.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

BRANCH = re.compile(r"^(\s*)(?:else )?if \((.+?)\) (\S+) <= (.+);$")
DEFAULT = re.compile(r"^\s*else (\S+) <= (.+);$")


def rewrite(lines):
    result = []
    index = 0
    rewritten = 0
    while index < len(lines):
        line = lines[index]
        result.append(line)
        index += 1
        if not line.lstrip().startswith("always @(posedge"):
            continue
        branches = []
        while index < len(lines) and (match := BRANCH.match(lines[index])):
            branches.append(match.groups())
            index += 1
        if not branches:
            continue
        default = DEFAULT.match(lines[index]) if index < len(lines) else None
        targets = {target for _, _, target, _ in branches}
        if default is None or targets != {default.group(1)}:
            sys.exit(f"unexpected flip-flop model near: {line.strip()}")
        index += 1
        indent = branches[0][0]
        value = default.group(2)
        for _, condition, _, branch_value in reversed(branches):
            value = f"({condition}) ? {branch_value} : {value}"
        result.append(f"{indent}{default.group(1)} <= {value};")
        rewritten += 1
    return result, rewritten


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "cells.v")
        script = f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {raw}"
        subprocess.run(["yosys", "-q", "-p", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
        lines = open(raw).read().splitlines()

    lines, rewritten = rewrite(lines)
    if rewritten == 0:
        sys.exit("no flip-flop model found")
    with open(args.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        output.write("\n".join(lines) + "\n")
    print(f"{sum(line.startswith('module ') for line in lines)} cell models, {rewritten} flip-flop processes rewritten")


if __name__ == "__main__":
    main()
