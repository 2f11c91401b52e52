#!/usr/bin/env python3
"""Cells, flip-flops and area of each unit at synthesis and after routing, with the cells that the flow adds by kind.

    python3 scripts/unit_sizes.py --netlist SYNTH.v --def 6_final.def --lef CELLS.lef --lef RAM.lef ... \
        --run 022 [--doc doc/floorplan.rst] [--rst OUT.rst]
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BEGIN_MARK = ".. begin unit_sizes"
END_MARK = ".. end unit_sizes"

UNITS = [
    ("sample input", ("u_sample_input",)),
    ("hit arbiter", ("u_arbiter",)),
    ("calibrator", ("u_calibrator",)),
    ("time counter", ("u_time_counter",)),
    ("window collector", ("u_collector",)),
    ("front cluster builder", ("u_builder_front",)),
    ("back cluster builder", ("u_builder_back",)),
    ("front sorter", ("u_sorter_front",)),
    ("back sorter", ("u_sorter_back",)),
    ("match matrix", ("u_matrix",)),
    ("pair assigner", ("u_assigner",)),
    ("event buffer", ("u_event_buffer",)),
    ("register port and bridge", ("u_reg_port", "u_reg_bridge")),
    ("reset synchronizers", ("u_core_reset_sync", "u_cfg_reset_sync", "u_core_reset_in_cfg")),
]
LANES = 8
BETWEEN = "between units (synthesis cells outside every unit)"

# the plan's first estimate of the cells, at CLUSTERS = 16, and the rows it covers
PLAN = [
    ("eight lanes", "46,000", ["lane"]),
    ("arbiter, calibrator, collector", "7,000", ["hit arbiter", "calibrator", "window collector"]),
    ("cluster builders", "5,000", ["front cluster builder", "back cluster builder"]),
    ("sorters", "10,000", ["front sorter", "back sorter"]),
    ("matrix", "20,000", ["match matrix"]),
    ("assigner, buffer, counter, register port", "6,000",
     ["pair assigner", "event buffer", "time counter", "register port and bridge"]),
    ("sample input, reset synchronizers, between units", "", ["sample input", "reset synchronizers", BETWEEN]),
]
PLAN_SYNTHESIZED = "about 94,000"
PLAN_ADDED = "about 16,000"
PLAN_PLACED = "about 110,000"

ADDED = [
    "clock tree",
    "scan-enable tree",
    "reset trees",
    "port buffers",
    "fanout, slew, capacitance and wire-length repair",
    "timing repair, buffers and inverters",
    "timing repair, rebuilt logic",
    "hold buffers",
    "tie cells",
    "antenna diodes",
    "unassigned",
]

# names that the flow gives the cells it adds
CLOCK_NAMES = re.compile(r"^(clkbuf_|sram_clock_root$|register_tree_delay_)")
TREE_NAMES = re.compile(r"^(fanout|load_slew|max_cap|max_length|rebuffer|input)\d+$")
PORT_NAMES = re.compile(r"^(input|output)\d+$")
DESIGN_REPAIR_NAMES = re.compile(r"^(fanout|load_slew|max_cap|max_length)\d+$")
REBUFFER_NAMES = re.compile(r"^rebuffer\d+$")
REMAP_NAMES = re.compile(r"^remap\d+$")
HOLD_NAMES = re.compile(r"^hold\d+$")
REPEATERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")

SCAN_ENABLE_PORT = "scan_en"
RESET_PINS = {"RESET_B"}


def fail(message):
    sys.exit(f"UNIT SIZES FAIL: {message}")


def read_lef(paths):
    """Size, class and output pins of every macro."""
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(str(error))
        name = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "outputs": set(), "pins": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"].add(pin)
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macros[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"{name} has no SIZE in the LEF files")
    return macros


def read_netlist(path):
    """Instance name and cell type of every cell of a flat structural netlist."""
    cells = {}
    patterns = [
        re.compile(r"^/\*.*\*/$"),
        re.compile(r"^module \w+\(.*$"),
        re.compile(r"^    [\w\[\], ]+(\);)?$"),
        re.compile(r"^  (input|output|inout|wire) (\[\d+:\d+\] )?(\\\S+ |\w+) ?;$"),
        re.compile(r"^    \.\w+\(.*\),?$"),
        re.compile(r"^  \);$"),
        re.compile(r"^  assign \S.* = \S.*;$"),
        re.compile(r"^endmodule$"),
        re.compile(r"^$"),
    ]
    instance = re.compile(r"^  (\w+) (\\\S+ |\w+) \($")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            name = match.group(2).strip().lstrip("\\")
            if name in cells:
                fail(f"{path}:{number}: instance {name} appears twice")
            cells[name] = match.group(1)
        elif not any(pattern.match(line) for pattern in patterns):
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
    if not cells:
        fail(f"{path}: no cell instances")
    return cells


def read_def(path):
    """Components and the pins on each net of a DEF file."""
    components = {}
    nets = []
    section = None
    expected = {}
    net = None
    single = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID) .*;$")
    skipped = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS")
    component = re.compile(r"^\s*- (\S+) (\S+)( \+ .*)? ;$")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    net_line = re.compile(r"^\s*(- \S+)?((\s*\( \S+ \S+ \))*)(\s*\+ USE \w+)?(\s*\+ NONDEFAULTRULE \w+)?\s*(;)?$")
    wire_line = re.compile(r"^\s*(\+ ROUTED|NEW) \S.*$")
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            words = line.split()
            if section is None:
                if not words or words[0] == "#" or single.match(line.strip()):
                    continue
                if words[0] in ("COMPONENTS", "NETS") or words[0] in skipped:
                    section = words[0]
                    if len(words) == 3 and words[2] == ";":
                        expected[section] = int(words[1])
                    continue
                if line.strip() == "END DESIGN":
                    section = "done"
                    continue
                fail(f"{path}:{number}: unparsed line: {line[:120]}")
            if section == "done":
                if words:
                    fail(f"{path}:{number}: text after END DESIGN")
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section in skipped:
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if not match:
                    fail(f"{path}:{number}: unparsed component: {line[:120]}")
                components[match.group(1).replace("\\", "")] = match.group(2)
                continue
            if wire_line.match(line):
                continue
            match = net_line.match(line)
            if not match or not line.strip():
                fail(f"{path}:{number}: unparsed net line: {line[:120]}")
            if match.group(1):
                net = []
                nets.append(net)
            elif net is None:
                fail(f"{path}:{number}: pins before the first net")
            net.extend((inst.replace("\\", ""), pin) for inst, pin in connection.findall(match.group(2)))
    if section != "done":
        fail(f"{path}: ends before END DESIGN")
    for name, items in (("COMPONENTS", components), ("NETS", nets)):
        if expected.get(name) != len(items):
            fail(f"{path}: {name} announces {expected.get(name)} and holds {len(items)}")
    return components, nets


def unit_of(name):
    """Row of a synthesized cell, from the first part of its name."""
    if "." not in name:
        return BETWEEN
    first = name.split(".")[0]
    lane = re.match(r"^lane\[(\d+)\]$", first)
    if lane:
        return f"lane {lane.group(1)}"
    for label, prefixes in UNITS:
        if first in prefixes:
            return label
    return None


def tree_members(components, macros, nets):
    """Repeaters of the scan-enable tree and of the reset trees."""
    driver_of = {}
    input_of = {}
    loads_of = {}
    port_nets = {}
    for index, pins in enumerate(nets):
        loads = []
        for inst, pin in pins:
            if inst == "PIN":
                port_nets[pin] = index
                continue
            master = components.get(inst)
            if master is None:
                fail(f"a net names the unknown component {inst}")
            if pin in macros[master]["outputs"]:
                driver_of[index] = inst
            else:
                loads.append((inst, pin))
                if REPEATERS.match(master):
                    input_of[inst] = index
        loads_of[index] = loads
    output_of = {inst: index for index, inst in driver_of.items()}

    def repeaters_from(net):
        found = set()
        pending = [net]
        while pending:
            for load, _ in loads_of[pending.pop()]:
                if REPEATERS.match(components[load]) and load in output_of and load not in found:
                    found.add(load)
                    pending.append(output_of[load])
        return found

    if SCAN_ENABLE_PORT not in port_nets:
        fail(f"no net on the port {SCAN_ENABLE_PORT}")
    members = {inst: "scan-enable tree" for inst in repeaters_from(port_nets[SCAN_ENABLE_PORT])}

    # reset sources: every driver but a tie cell whose repeaters reach a reset pin
    roots = set()
    for index, loads in loads_of.items():
        if not any(pin in RESET_PINS for _, pin in loads):
            continue
        net = index
        passed = {net}
        while driver_of.get(net) is not None and REPEATERS.match(components[driver_of[net]]):
            net = input_of.get(driver_of[net])
            if net is None or net in passed:
                fail(f"the repeaters ahead of a reset pin on net {index} form no tree")
            passed.add(net)
        if driver_of.get(net) is None or components[driver_of[net]] not in TIES:
            roots.add(net)
    for net in roots:
        for inst in repeaters_from(net):
            members.setdefault(inst, "reset trees")
    return members


def added_kind(name, master, macros, trees):
    """Kind of a cell that the flow added, by name, cell type and, for buffer trees, the pins it drives."""
    cell_class = macros[master]["class"]
    repeater = bool(REPEATERS.match(master))
    if cell_class == "CORE ANTENNACELL":
        return "antenna diodes"
    if master in TIES:
        return "tie cells"
    if CLOCK_NAMES.match(name) and repeater:
        return "clock tree"
    if HOLD_NAMES.match(name) and repeater:
        return "hold buffers"
    if TREE_NAMES.match(name) and repeater and name in trees:
        return trees[name]
    if PORT_NAMES.match(name) and repeater:
        return "port buffers"
    if DESIGN_REPAIR_NAMES.match(name) and repeater:
        return "fanout, slew, capacitance and wire-length repair"
    if REBUFFER_NAMES.match(name) and repeater:
        return "timing repair, buffers and inverters"
    if REMAP_NAMES.match(name) and "CLK" not in macros[master]["pins"]:
        return "timing repair, rebuilt logic"
    return "unassigned"


class Tally:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.area = 0.0

    def add(self, master, macros):
        width, height = macros[master]["size"]
        self.cells += 1
        self.flops += is_flop(macros[master])
        self.area += width * height

    def merge(self, other):
        self.cells += other.cells
        self.flops += other.flops
        self.area += other.area


def merged(tallies):
    total = Tally()
    for tally in tallies:
        total.merge(tally)
    return total


def is_flop(macro):
    return "CLK" in macro["pins"] and "Q" in macro["outputs"]


def number(value):
    return f"{value:,}" if value else "0"


def table(title, header, rows):
    text = f".. list-table:: {title}\n   :header-rows: 1\n\n"
    for cells in [header] + rows:
        text += "   * - " + "\n     - ".join(str(cell) for cell in cells) + "\n"
    return text.replace(" - \n", " -\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", required=True, help="run number that made both files")
    parser.add_argument("--doc", help="document whose marked block takes the tables")
    parser.add_argument("--rst", help="write the tables here as well")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    synthesized = read_netlist(args.netlist)
    components, nets = read_def(args.def_file)
    for name, master in list(synthesized.items()) + list(components.items()):
        if master not in macros:
            fail(f"{name}: no LEF for {master}")

    # synthesized cells by unit; the SRAMs are counted apart
    synth = defaultdict(Tally)
    routed = defaultdict(Tally)
    srams = {"synthesis": Tally(), "routing": Tally()}
    for name, master in synthesized.items():
        if macros[master]["class"].startswith("BLOCK"):
            srams["synthesis"].add(master, macros)
            continue
        unit = unit_of(name)
        if unit is None:
            fail(f"{name}: no unit for this name")
        synth[unit].add(master, macros)

    # routed cells: the netlist's names by unit, the rest by kind
    # A layout cell whose name the netlist lacks was added by the flow, and is
    # sorted by the name the flow gave it, its type and the pins it drives.
    trees = tree_members(components, macros, nets)
    fill = Tally()
    taps = Tally()
    unassigned = Counter()
    for name, master in components.items():
        cell_class = macros[master]["class"]
        if cell_class.startswith("BLOCK"):
            srams["routing"].add(master, macros)
        elif cell_class == "CORE SPACER":
            fill.add(master, macros)
        elif cell_class == "CORE WELLTAP":
            taps.add(master, macros)
        elif name in synthesized:
            routed[unit_of(name)].add(master, macros)
        else:
            kind = added_kind(name, master, macros, trees)
            routed[kind].add(master, macros)
            if kind == "unassigned":
                unassigned[re.sub(r"\d+", "N", name) + " " + master] += 1
    removed = Counter("repeaters" if REPEATERS.match(master) else "logic" for name, master in synthesized.items()
                      if name not in components and not macros[master]["class"].startswith("BLOCK"))

    # rows
    lanes = [f"lane {lane}" for lane in range(LANES)]
    for label in [unit for unit in list(synth) + list(routed) if unit.startswith("lane ")]:
        if label not in lanes:
            fail(f"unexpected {label}")
    all_lanes = {"synthesis": merged(synth[lane] for lane in lanes), "routing": merged(routed[lane] for lane in lanes)}

    def cells(tally):
        return [number(tally.cells), number(tally.flops), number(round(tally.area))]

    unit_rows = [["lanes, all eight"] + cells(all_lanes["synthesis"]) + cells(all_lanes["routing"])]
    for label, _ in UNITS:
        unit_rows.append([label] + cells(synth[label]) + cells(routed[label]))
    unit_rows.append([BETWEEN] + cells(synth[BETWEEN]) + cells(routed[BETWEEN]))
    for kind in ADDED:
        unit_rows.append([f"added: {kind}"] + cells(synth[kind]) + cells(routed[kind]))

    total = {"synthesis": merged(synth.values()), "routing": merged(routed.values())}
    unit_rows.append(["standard cells"] + cells(total["synthesis"]) + cells(total["routing"]))
    unit_rows.append(["not counted: fill cells"] + cells(Tally()) + cells(fill))
    unit_rows.append(["not counted: tap cells"] + cells(Tally()) + cells(taps))
    unit_rows.append(["not counted: SRAM macros"] + cells(srams["synthesis"]) + cells(srams["routing"]))

    lane_rows = [[lane] + cells(synth[lane]) + cells(routed[lane]) for lane in lanes]

    kept = total["synthesis"].cells - sum(removed.values())
    added = sum(routed[kind].cells for kind in ADDED)
    if kept + added != total["routing"].cells:
        fail(f"{kept} kept and {added} added cells do not make the {total['routing'].cells} routed cells")
    all_routed = total["routing"].cells + fill.cells + taps.cells + srams["routing"].cells
    if all_routed != len(components):
        fail(f"the rows hold {all_routed} of the DEF's {len(components)} components")
    count_rows = [
        ["standard cells of the synthesized netlist", number(total["synthesis"].cells), ""],
        ["removed by the flow: buffers and inverters", "", number(-removed["repeaters"])],
        ["removed by the flow: other cells, mostly logic that the timing repair rebuilt", "",
         number(-removed["logic"])],
        ["kept under their synthesized names", "", number(kept)],
        ["added by the flow", "", number(added)],
        ["standard cells", number(total["synthesis"].cells), number(total["routing"].cells)],
        ["fill and tap cells", "0", number(fill.cells + taps.cells)],
        ["SRAM macros", number(srams["synthesis"].cells), number(srams["routing"].cells)],
        ["all instances", number(len(synthesized)), number(len(components))],
    ]

    plan_rows = []
    for label, estimate, rows in PLAN:
        count = sum(tally.cells for unit, tally in synth.items()
                    if any(unit == row or unit.startswith(row + " ") for row in rows))
        plan_rows.append([label, estimate, number(count)])
    if sum(int(row[2].replace(",", "")) for row in plan_rows) != total["synthesis"].cells:
        fail("the plan's rows do not cover every synthesized cell")
    plan_rows.append(["synthesized", PLAN_SYNTHESIZED, number(total["synthesis"].cells)])
    plan_rows.append(["added after synthesis, less the cells that the flow removed", PLAN_ADDED,
                      number(total["routing"].cells - total["synthesis"].cells)])
    plan_rows.append(["placed", PLAN_PLACED, f"{number(total['routing'].cells)} after routing"])

    header = ["unit", "cells, synthesis", "flip-flops", "area (um²)", "cells, routed", "flip-flops", "area (um²)"]
    text = (f"Generated by ``scripts/unit_sizes.py`` (``make unit_sizes``) from the synthesized netlist and the "
            f"final DEF of run {args.run}. Areas are the cells' LEF outlines.\n\n"
            + table("Cells against the plan's estimate", ["part", "plan (cells)", f"run {args.run} (cells)"], plan_rows)
            + "\n" + table("Cells, flip-flops and area by unit", header, unit_rows)
            + "\n" + table("The lanes one by one", ["lane"] + header[1:], lane_rows)
            + "\n" + table("Cell counts", ["count", "synthesis", "after routing"], count_rows))

    width = max(len(row[0]) for row in unit_rows + lane_rows)
    for row in unit_rows[:1] + lane_rows + unit_rows[1:]:
        print(f"{row[0]:<{width}} " + " ".join(f"{cell:>10}" for cell in row[1:]))
    for row in count_rows:
        print(f"{row[0]:<{width}} " + " ".join(f"{cell:>10}" for cell in row[1:]))
    for pattern, count in unassigned.most_common():
        print(f"unassigned: {count} x {pattern}")

    if args.rst:
        Path(args.rst).write_text(text)
    if args.doc:
        try:
            document = Path(args.doc).read_text()
        except OSError as error:
            fail(str(error))
        if document.count(BEGIN_MARK) != 1 or document.count(END_MARK) != 1:
            fail(f"{args.doc} needs exactly one '{BEGIN_MARK}' and one '{END_MARK}' line")
        head, rest = document.split(BEGIN_MARK + "\n", 1)
        _, tail = rest.split(END_MARK, 1)
        Path(args.doc).write_text(head + BEGIN_MARK + "\n\n" + text + "\n" + END_MARK + tail)
    print(f"UNIT SIZES: {total['synthesis'].cells} cells at synthesis, {total['routing'].cells} after routing "
          f"(run {args.run}), {routed['unassigned'].cells} unassigned")


if __name__ == "__main__":
    main()
