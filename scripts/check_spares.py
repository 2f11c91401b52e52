#!/usr/bin/env python3
"""Hold a placed or routed DEF to the spare-cell plan in flow/spares.json."""

import argparse
import json
import math
import re
import sys
import traceback
from pathlib import Path

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(c\d\d_r\d\d)_([A-Za-z0-9]+)_(\d+)$")
PHYSICAL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
CLOCK_PINS = ("CLK", "A_CLK", "B_CLK")
SCAN_PINS = ("SCD", "SCE")
SCAN_PORT_PREFIX = "scan_"
# spares.tcl reads the plan as a Tcl dict, which holds for names and numbers only
PLAN_WORD = re.compile(r"^[A-Za-z0-9_.]+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MOVE_TOLERANCE_UM = 5.0
LISTED = 5


class Unreadable(Exception):
    pass


def read_plan(path):
    try:
        plan = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"plan {path}: {error}")
    for key in ("columns", "rows", "reach_um", "halo_um", "tie", "tie_fanout", "content"):
        if key not in plan:
            raise Unreadable(f"plan {path} has no {key}")

    def words(value):
        if isinstance(value, dict):
            for key, item in value.items():
                yield key
                yield from words(item)
        elif isinstance(value, list):
            for item in value:
                yield from words(item)
        else:
            yield str(value)

    for word in words(plan):
        if not PLAN_WORD.match(word):
            raise Unreadable(f"plan {path}: '{word}' is no plain name or number")
    names = [entry["name"] for entry in plan["content"]]
    if len(set(names)) != len(names) or "tielo" in names:
        raise Unreadable(f"plan {path}: content names repeat or take the tie's name")
    return plan


def read_lefs(paths):
    masters = {}
    site_height = None
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        macro = pin = site = None
        properties = False
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
                continue
            if properties:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "class": "", "pins": {}}
            elif macro is None:
                if site and words[0] == "SIZE" and site_height is None:
                    site_height = float(words[3])
                if words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    missing = [name for name, master in masters.items() if master["size"] is None]
    if missing:
        raise Unreadable(f"LEF macro {missing[0]} has no size")
    if site_height is None:
        raise Unreadable("no SITE in the LEFs")
    return masters, site_height


def read_def(path):
    """Components, rows, pins and connectivity of a DEF; wires are skipped."""
    layout = {"units": None, "rows": [], "components": {}, "ports": {}, "nets": {}}
    section = None
    statement = []
    net = None
    wiring = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "NETS":
                if stripped.startswith("- ") and net is None:
                    words = stripped.split(None, 2)
                    net = {"pins": [], "ports": [], "use": "SIGNAL"}
                    layout["nets"][words[1]] = net
                    wiring = False
                    stripped = words[2] if len(words) > 2 else ""
                if net is None:
                    raise Unreadable(f"DEF {path}: net line outside a net: {stripped[:80]}")
                if not wiring:
                    head, plus, tail = stripped.partition("+")
                    for first, second in CONNECTION.findall(head):
                        if first == "PIN":
                            net["ports"].append(second)
                        else:
                            net["pins"].append((first, second))
                    wiring = bool(plus)
                use = re.search(r"\+\s+USE\s+(\w+)", stripped)
                if use:
                    net["use"] = use.group(1)
                if stripped.endswith(";"):
                    net = None
                continue

            # components and pins: one statement up to its semicolon
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-":
                raise Unreadable(f"DEF {path}: cannot read {text[:80]}")
            if section == "COMPONENTS":
                placement = PLACEMENT.search(text)
                if placement is None:
                    raise Unreadable(f"DEF {path}: component {words[1]} is not placed")
                status, x, y, orient = placement.groups()
                layout["components"][words[1]] = (words[2], status, int(x), int(y), orient)
            elif section == "PINS":
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                layout["ports"][words[1]] = direction.group(1) if direction else "INPUT"
    if layout["units"] is None:
        raise Unreadable(f"DEF {path} has no units")
    if not layout["rows"] or not layout["components"] or not layout["nets"]:
        raise Unreadable(f"DEF {path} lacks rows, components or nets")
    return layout


class Misses:
    def __init__(self):
        self.kinds = {}

    def add(self, kind, text):
        self.kinds.setdefault(kind, []).append(text)

    def report(self):
        for kind, texts in self.kinds.items():
            print(f"MISS {kind}: {len(texts)}")
            for text in texts[:LISTED]:
                print("  ", text)
            if len(texts) > LISTED:
                print(f"   and {len(texts) - LISTED} more")

    def count(self):
        return sum(len(texts) for texts in self.kinds.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for sizes and pin directions")
    parser.add_argument("--plan", default=str(Path(__file__).resolve().parent.parent / "flow" / "spares.json"))
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        masters, site_height = read_lefs(args.lef)
        layout = read_def(args.def_file)
    except Unreadable as error:
        print(f"SPARE CHECK FAIL: cannot read the inputs: {error}")
        sys.exit(1)
    units = layout["units"]
    components = layout["components"]
    misses = Misses()

    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        print(f"SPARE CHECK FAIL: masters not in the LEFs: {' '.join(unknown[:LISTED])}")
        sys.exit(1)
    ties = {plan["tie"], "sg13g2_tielo", "sg13g2_tiehi"}
    for entry in plan["content"]:
        if entry["master"] not in masters:
            print(f"SPARE CHECK FAIL: plan master {entry['master']} not in the LEFs")
            sys.exit(1)

    def inputs(master):
        return [pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]

    def outputs(master):
        return [pin for pin, direction in masters[master]["pins"].items() if direction in ("OUTPUT", "INOUT")]

    def center(name):
        master, _, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    # core from the rows
    core_x1 = min(row[0] for row in layout["rows"]) / units
    core_y1 = min(row[1] for row in layout["rows"]) / units
    core_x2 = max(row[0] + row[2] * row[3] for row in layout["rows"]) / units
    core_y2 = max(row[1] for row in layout["rows"]) / units + site_height

    # groups against the plan
    wanted = {}
    for entry in plan["content"]:
        wanted[entry["master"]] = wanted.get(entry["master"], 0) + entry["count"]
    group_inputs = sum(len(inputs(entry["master"])) * entry["count"] for entry in plan["content"])
    tie_count = math.ceil(group_inputs / plan["tie_fanout"])
    groups = {}
    for name, (master, status, *_) in components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            misses.add("spare names outside the pattern spare_cNN_rNN_kind_N", name)
            continue
        groups.setdefault(match.group(1), []).append(name)
        if status != "FIXED":
            misses.add("spares not FIXED", f"{name} is {status}")
    planned = [f"c{column:02d}_r{row:02d}" for row in range(plan["rows"]) for column in range(plan["columns"])]
    for group in planned:
        if group not in groups:
            misses.add("groups missing", group)
            continue
        found = {}
        for name in groups[group]:
            master = components[name][0]
            found[master] = found.get(master, 0) + 1
        for master, count in wanted.items():
            if found.get(master, 0) != count:
                misses.add("groups without their full content", f"{group}: {found.get(master, 0)} {master}, planned {count}")
        by_row = {}
        for name in groups[group]:
            master, _, x, y, _ = components[name]
            by_row.setdefault(y, []).append((x / units, masters[master]["size"][0]))
        rows_used = sorted(by_row)
        abutted = all(abs(max(x + width for x, width in cells) - min(x for x, _ in cells) - sum(width for _, width in cells)) < 0.001
                      for cells in by_row.values())
        if len(rows_used) > 2 or (len(rows_used) == 2 and rows_used[1] - rows_used[0] != round(site_height * units)) or not abutted:
            misses.add("groups not abutted in one or two rows", f"{group}: {len(rows_used)} rows")
        tie_found = sum(count for master, count in found.items() if master in ties)
        if tie_found < tie_count:
            misses.add("groups short of tie cells", f"{group}: {tie_found} tie cells for {group_inputs} inputs")
        others = sorted(master for master in found if master not in wanted and master not in ties)
        if others:
            misses.add("groups with masters outside the plan", f"{group}: {' '.join(others)}")
    for group in sorted(set(groups) - set(planned)):
        misses.add("groups outside the plan", group)

    # connectivity of every spare pin
    pin_nets = {}
    for net_name, net in layout["nets"].items():
        for pin in net["pins"]:
            pin_nets[pin] = net_name
    spares = [name for group in planned if group in groups for name in groups[group]]
    spare_set = set(spares)

    def drivers(net):
        found = [(inst, pin) for inst, pin in net["pins"] if masters[components[inst][0]]["pins"].get(pin) in ("OUTPUT", "INOUT")]
        found += [("PIN", port) for port in net["ports"] if layout["ports"].get(port) in ("INPUT", "INOUT")]
        return found

    def kind_of(net_name):
        net = layout["nets"][net_name]
        if net["use"] == "CLOCK" or any(pin in CLOCK_PINS and inst not in spare_set for inst, pin in net["pins"]):
            return "clock"
        if net["use"] == "SCAN" or any(pin in SCAN_PINS and inst not in spare_set for inst, pin in net["pins"]):
            return "scan"
        if any(port.startswith(SCAN_PORT_PREFIX) for port in net["ports"]):
            return "scan"
        return None

    for name in spares:
        master = components[name][0]
        for pin in inputs(master):
            net_name = pin_nets.get((name, pin))
            if net_name is None:
                misses.add("spare inputs left floating", f"{name}/{pin}")
                continue
            found = drivers(layout["nets"][net_name])
            if len(found) != 1 or found[0][0] == "PIN" or components[found[0][0]][0] not in ties:
                text = ", ".join(f"{inst}/{pin_name}" for inst, pin_name in found) or "nothing"
                misses.add("spare inputs not driven by a tie cell alone", f"{name}/{pin} on {net_name}, driven by {text}")
            kind = kind_of(net_name)
            if kind:
                misses.add(f"spares on a {kind} net", f"{name}/{pin} on {net_name}")
        for pin in outputs(master):
            net_name = pin_nets.get((name, pin))
            if net_name is None:
                continue
            net = layout["nets"][net_name]
            loads = [f"{inst}/{pin_name}" for inst, pin_name in net["pins"]
                     if masters[components[inst][0]]["pins"].get(pin_name) == "INPUT"]
            loads += [f"PIN/{port}" for port in net["ports"] if layout["ports"].get(port) != "INPUT"]
            others = [f"{inst}/{pin_name}" for inst, pin_name in drivers(net) if (inst, pin_name) != (name, pin)]
            if others:
                misses.add("spare outputs joined to other drivers", f"{name}/{pin} on {net_name} with {others[0]}")
            if master in ties:
                if len(loads) > plan["tie_fanout"]:
                    misses.add("spare tie cells over the fanout limit", f"{name} drives {len(loads)} inputs")
                strangers = [text for text in loads if text.split("/")[0] not in spare_set]
                if strangers:
                    misses.add("spare tie cells driving other cells", f"{name} drives {strangers[0]}")
            elif loads:
                misses.add("spare outputs driving loads", f"{name}/{pin} drives {len(loads)} loads on {net_name}, first {loads[0]}")
            kind = kind_of(net_name)
            if kind:
                misses.add(f"spares on a {kind} net", f"{name}/{pin} on {net_name}")

    # reach: every standard cell from the nearest spare, centre to centre
    reach = plan["reach_um"]
    buckets = {}
    for name in spares:
        x, y = center(name)
        buckets.setdefault((int(x // reach), int(y // reach)), []).append((x, y))
    points = [point for bucket in buckets.values() for point in bucket]
    worst = (0.0, "")
    cell_area = 0.0
    spare_area = 0.0
    far = 0
    for name, (master, *_) in components.items():
        lef = masters[master]
        if lef["class"].startswith(("BLOCK", "PAD")) or master.startswith(PHYSICAL_PREFIXES):
            continue
        area = lef["size"][0] * lef["size"][1]
        cell_area += area
        if name in spare_set:
            spare_area += area
            continue
        if master in ties or name.startswith(SPARE_PREFIX):
            continue
        if not points:
            continue
        x, y = center(name)
        column, row = int(x // reach), int(y // reach)
        near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in buckets.get((column + dx, row + dy), [])]
        distance = min((math.hypot(x - px, y - py) for px, py in near), default=None)
        if distance is None or distance > reach:
            distance = min((math.hypot(x - px, y - py) for px, py in points), default=math.inf)
        if distance > reach:
            far += 1
            misses.add(f"cells farther than {reach} um from a spare", f"{name} at ({x:.1f}, {y:.1f}) um, {distance:.1f} um")
        if distance > worst[0]:
            worst = (distance, name)

    # groups moved off their grid points
    pitch_x = (core_x2 - core_x1) / plan["columns"]
    pitch_y = (core_y2 - core_y1) / plan["rows"]
    moves = []
    for group in planned:
        if group not in groups:
            continue
        centers = [center(name) for name in groups[group]]
        x = (min(point[0] for point in centers) + max(point[0] for point in centers)) / 2
        y = (min(point[1] for point in centers) + max(point[1] for point in centers)) / 2
        column, row = int(group[1:3]), int(group[5:7])
        grid_x = core_x1 + (column + 0.5) * pitch_x
        grid_y = core_y1 + (row + 0.5) * pitch_y
        distance = math.hypot(x - grid_x, y - grid_y)
        if distance > MOVE_TOLERANCE_UM:
            moves.append((distance, group))

    if not points:
        misses.add("layouts without spare cells", "no cell has a spare within reach")
        worst = (math.inf, "no spare")
    present = len([group for group in planned if group in groups])
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"plan: {plan['columns']} x {plan['rows']} groups at a pitch of {pitch_x:.1f} x {pitch_y:.1f} um, reach {reach} um")
    print(f"groups {present} of {len(planned)}, {len(spares)} spare cells, {spare_area:.0f} um2, "
          f"{share:.2f}% of {cell_area:.0f} um2 of standard cells")
    if moves:
        print(f"{len(moves)} groups off their grid points, by up to {max(moves)[0]:.1f} um ({max(moves)[1]})")
    print(f"worst distance to a spare {worst[0]:.1f} um ({worst[1]}), {far} cells beyond {reach} um")
    if misses.count():
        misses.report()
        print(f"SPARE CHECK FAIL: {misses.count()} misses")
        sys.exit(1)
    print(f"SPARE CHECK PASS: {present} groups, {len(spares)} cells, {spare_area:.0f} um2, {share:.2f}% of the standard-cell area, "
          f"worst distance {worst[0]:.1f} um")


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        print("SPARE CHECK FAIL: the check stopped on an error")
        sys.exit(1)
