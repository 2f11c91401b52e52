#!/usr/bin/env python3
"""Cells, flip-flops and area of a flat netlist, by top-level instance."""

import argparse
import re

from floorplan import SCAN_SWAP, read_lef_macros, read_netlist


def unit_of(name):
    """Top-level instance, with the index of a generate loop folded away."""
    return re.sub(r"\[\d+\]|\d+$", "", name.split(".")[0]) if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lef", required=True)
    args = parser.parse_args()

    sizes, _ = read_lef_macros([args.cell_lef])
    units = {}
    for master, name in read_netlist(args.netlist):
        if master not in sizes:
            continue
        width, height = sizes[master]
        row = units.setdefault(unit_of(name), [0, 0, 0.0])
        row[0] += 1
        row[1] += master in SCAN_SWAP
        row[2] += width * height

    total = [sum(row[index] for row in units.values()) for index in range(3)]
    print(f"{'unit':28} {'cells':>8} {'flops':>8} {'area_um2':>11}")
    for unit, (cells, flops, area) in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"{unit:28} {cells:8d} {flops:8d} {area:11.0f}")
    print(f"{'total':28} {total[0]:8d} {total[1]:8d} {total[2]:11.0f}")


if __name__ == "__main__":
    main()
