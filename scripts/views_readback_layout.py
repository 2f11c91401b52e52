#!/usr/bin/env python3
"""Reads the block's LEF abstract back against the routed DEF and the GDS."""

import argparse
import collections
import re
import sys

import klayout.db as kdb

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
DIE_GDS = (189, 4)
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def tokens(path):
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").split()


def micron_box(values):
    x1, y1, x2, y2 = (round(float(value) * 1000) for value in values)
    return kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_tech(path):
    layers = {}
    words = list(tokens(path))
    for at, word in enumerate(words[:-3]):
        if word != "LAYER" or words[at + 2] != "TYPE":
            continue
        name = words[at + 1]
        layer = {"type": words[at + 3], "spacing": None}
        end = at + 4
        while not (words[end] == "END" and words[end + 1] == name):
            if words[end] == "SPACING" and layer["spacing"] is None:
                layer["spacing"] = float(words[end + 1])
            elif words[end] == "SPACINGTABLE" and layer["spacing"] is None:
                # first row of a parallel run length table: width 0, shortest run
                row = words.index("WIDTH", end)
                layer["spacing"] = float(words[row + 2])
            end += 1
        if layer["type"] in ("ROUTING", "CUT"):
            layers[name] = layer
    return layers


def read_lef(path):
    words = list(tokens(path))
    macro = {"pins": {}, "obs": collections.defaultdict(list), "size": None, "foreign": None, "origin": (0.0, 0.0)}
    at = words.index("MACRO")
    name = words[at + 1]
    macro["name"] = name
    at += 2
    while not (words[at] == "END" and words[at + 1] == name):
        word = words[at]
        if word == "SIZE":
            macro["size"] = (float(words[at + 1]), float(words[at + 3]))
            at += 5
        elif word == "ORIGIN":
            macro["origin"] = (float(words[at + 1]), float(words[at + 2]))
            at += 4
        elif word == "FOREIGN":
            macro["foreign"] = (words[at + 1], float(words[at + 2]), float(words[at + 3]))
            at += 5
        elif word == "PIN":
            pin_name = words[at + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            at += 2
            layer = None
            while not (words[at] == "END" and words[at + 1] == pin_name):
                if words[at] == "DIRECTION":
                    pin["direction"] = words[at + 1]
                elif words[at] == "USE":
                    pin["use"] = words[at + 1]
                elif words[at] == "LAYER":
                    layer = words[at + 1]
                elif words[at] == "RECT":
                    pin["shapes"].append((layer, micron_box(words[at + 1:at + 5])))
                    at += 4
                at += 1
            macro["pins"][pin_name] = pin
            at += 2
        elif word == "OBS":
            at += 1
            layer = None
            while words[at] != "END":
                if words[at] == "LAYER":
                    layer = words[at + 1]
                elif words[at] == "RECT":
                    macro["obs"][layer].append(micron_box(words[at + 1:at + 5]))
                    at += 4
                at += 1
            at += 1
        else:
            at += 1
    return macro


def orient(box, orientation, x, y):
    transforms = {"N": kdb.Trans.R0, "S": kdb.Trans.R180, "W": kdb.Trans.R90, "E": kdb.Trans.R270,
                  "FN": kdb.Trans.M90, "FS": kdb.Trans.M0}
    if orientation not in transforms:
        raise SystemExit(f"DEF pin orientation {orientation} is not read here")
    return kdb.Trans(transforms[orientation], x, y) * box


def read_def(path):
    design = {"pins": {}}
    scale = 1000
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = kdb.Box(*numbers[:4]) if len(numbers) == 4 else kdb.Polygon(
                    [kdb.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]).bbox()
            elif words[0] == "PINS":
                break
        body = []
        for line in text:
            if line.startswith("END PINS"):
                break
            body.extend(line.replace(";", " ; ").split())
    if scale != 1000:
        raise SystemExit(f"DEF units of {scale} a micron, expected 1000")
    at = 0
    while at < len(body):
        if body[at] != "-":
            at += 1
            continue
        name = body[at + 1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        pending = []
        at += 2
        while body[at] != ";":
            word = body[at]
            if word == "DIRECTION":
                pin["direction"] = body[at + 1]
            elif word == "USE":
                pin["use"] = body[at + 1]
            elif word == "LAYER":
                layer = body[at + 1]
                numbers = [body[at + 3], body[at + 4], body[at + 7], body[at + 8]]
                box = kdb.Box(*(int(number) for number in numbers))
                pending.append((layer, box))
                at += 9
                continue
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(body[at + 2]), int(body[at + 3]), body[at + 5]
                pin["shapes"].extend((layer, orient(box, orientation, x, y)) for layer, box in pending)
                pending = []
                at += 6
                continue
            at += 1
        if pending:
            raise SystemExit(f"DEF pin {name} has shapes with no placement")
        design["pins"][name] = pin
        at += 1
    return design


def read_layer_map(path):
    layers = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words
            for purpose in purposes.split(","):
                layers.setdefault((name, purpose), (int(number), int(datatype)))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's LEF/DEF to GDS map")
    args = parser.parse_args()

    faults = []
    tech = read_tech(args.tech_lef)
    lef = read_lef(args.lef)
    design = read_def(args.def_file)

    # outline
    die = design["die"]
    width, height = lef["size"]
    lef_die = kdb.Box(0, 0, round(width * 1000), round(height * 1000))
    print(f"outline: LEF {width:.2f} x {height:.2f} um, DEF {die.width() / 1000:.2f} x {die.height() / 1000:.2f} um "
          f"at ({die.left / 1000:.2f}, {die.bottom / 1000:.2f})")
    if lef_die != die:
        faults.append(f"outline: LEF {lef_die} against DEF die {die}")
    if lef["origin"] != (0.0, 0.0) or (lef["foreign"] and lef["foreign"][1:] != (0.0, 0.0)):
        faults.append(f"outline: LEF origin {lef['origin']} foreign {lef['foreign']}")

    # pins against the DEF
    lef_pins = lef["pins"]
    def_pins = design["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name}: in the LEF, not in the DEF")
    counts = collections.Counter()
    for name in sorted(set(lef_pins) & set(def_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"pin {name}: direction {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
        if ours["use"] != theirs["use"]:
            faults.append(f"pin {name}: use {ours['use']} in the LEF, {theirs['use']} in the DEF")
        if sorted(map(str, ours["shapes"])) != sorted(map(str, theirs["shapes"])):
            faults.append(f"pin {name}: LEF shapes {sorted(map(str, ours['shapes']))[:3]} "
                          f"against DEF shapes {sorted(map(str, theirs['shapes']))[:3]}")
        for layer, _ in ours["shapes"]:
            if layer not in tech or tech[layer]["type"] != "ROUTING":
                faults.append(f"pin {name}: shape on {layer}, which is no routing layer")
        layers = "/".join(sorted({layer for layer, _ in ours["shapes"]}))
        counts[(ours["use"], ours["direction"], layers)] += 1
    for (use, direction, layers), count in sorted(counts.items()):
        print(f"pins: {count:4d} {use.lower()} {direction.lower()} on {layers}")

    # supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"supply: no {use.lower()} pin {name}")
        elif {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
            faults.append(f"supply: {name} has shapes off {SUPPLY_LAYER}")

    # obstructions: every blocked layer closed over the die, but for a
    # window of the layer's spacing round each pin
    pin_regions = collections.defaultdict(kdb.Region)
    for pin in lef_pins.values():
        for layer, box in pin["shapes"]:
            pin_regions[layer].insert(box)
    for layer in BLOCKED_LAYERS:
        obstruction = kdb.Region(lef["obs"].get(layer, []))
        obstruction.merge()
        spacing = round(tech[layer]["spacing"] * 1000)
        pins = pin_regions[layer]
        touching = obstruction & pins.sized(spacing - 1)
        open_area = (kdb.Region(die) - obstruction) - pins.sized(2 * spacing)
        print(f"obstruction {layer}: {len(lef['obs'].get(layer, []))} rectangles, {pins.count()} pin shapes, "
              f"{touching.area() / 1e6:.3f} um2 within {spacing / 1000:.2f} um of a pin, "
              f"{open_area.area() / 1e6:.3f} um2 open away from pins")
        if obstruction.is_empty():
            faults.append(f"obstruction {layer}: none")
        if not touching.is_empty():
            box = touching.bbox()
            faults.append(f"obstruction {layer}: closes {touching.count()} pin windows, first near "
                          f"({box.left / 1000:.2f}, {box.bottom / 1000:.2f})")
        if not open_area.is_empty():
            box = open_area.bbox()
            faults.append(f"obstruction {layer}: {open_area.area() / 1e6:.3f} um2 left open, within "
                          f"({box.left / 1000:.2f}, {box.bottom / 1000:.2f}) to ({box.right / 1000:.2f}, {box.top / 1000:.2f})")
    for layer in sorted(set(lef["obs"]) - set(BLOCKED_LAYERS)):
        if layer in FREE_LAYERS or tech.get(layer, {}).get("type") == "ROUTING":
            faults.append(f"obstruction {layer}: the LEF blocks a layer that the block leaves free")
    for layer in FREE_LAYERS:
        if pin_regions[layer].count():
            faults.append(f"free layer {layer}: the LEF has pins on it")

    # the GDS
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer_map = read_layer_map(args.layer_map)
    die_index = layout.find_layer(*DIE_GDS)
    gds_die = kdb.Region(top.begin_shapes_rec(die_index)).bbox() if die_index is not None else kdb.Box()
    print(f"gds: top cell {top.name}, boundary {gds_die.width() / 1000:.2f} x {gds_die.height() / 1000:.2f} um, "
          f"extent {top.bbox().width() / 1000:.2f} x {top.bbox().height() / 1000:.2f} um")
    if top.name != lef["name"]:
        faults.append(f"gds: top cell {top.name}, LEF macro {lef['name']}")
    if gds_die != die:
        faults.append(f"gds: boundary {gds_die} against DEF die {die}")
    if not die.contains(top.bbox().p1) or not die.contains(top.bbox().p2):
        faults.append(f"gds: shapes reach beyond the die, extent {top.bbox()}")
    for layer in FREE_LAYERS:
        number = layer_map.get((layer, "NET"), layer_map.get((layer, "VIA")))[0]
        used = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                iterator = top.begin_shapes_rec(index)
                while not iterator.at_end():
                    used += 1
                    iterator.next()
        print(f"gds: {used} shapes on {layer} (layer {number})")
        if used:
            faults.append(f"gds: {used} shapes on {layer}, which the chip owns")

    gds_pins = {}
    labels = collections.defaultdict(list)
    for layer in {layer for pin in lef_pins.values() for layer, _ in pin["shapes"]}:
        number = layer_map[(layer, "NET")][0]
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        gds_pins[layer] = kdb.Region(top.shapes(pin_index)) if pin_index is not None else kdb.Region()
        label_index = layout.find_layer(number, LABEL_DATATYPE)
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels[shape.text.string].append((layer, shape.text.trans.disp))
    labelled = 0
    for name, pin in sorted(lef_pins.items()):
        for layer, box in pin["shapes"]:
            if not (kdb.Region(box) - gds_pins[layer]).is_empty():
                faults.append(f"gds: pin {name} has no pin shape at {box} on {layer}")
        if any(box.contains(point) and layer == label_layer
               for label_layer, point in labels.get(name, []) for layer, box in pin["shapes"]):
            labelled += 1
        else:
            faults.append(f"gds: pin {name} has no label on its shapes")
    for name in sorted(set(labels) - set(lef_pins)):
        faults.append(f"gds: label {name} names no pin of the LEF")
    print(f"gds: {labelled} of {len(lef_pins)} pins labelled on their shapes")

    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT ... and {len(faults) - 40} more")
    print(f"VIEWS LAYOUT {'PASS' if not faults else 'FAIL'}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
