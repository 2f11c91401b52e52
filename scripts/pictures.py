#!/usr/bin/env python3
"""Floorplan and routing pictures of a routed DEF, drawn with KLayout's Python module."""

import argparse
import re
import sys
from collections import defaultdict

import numpy
import klayout.db as db
import klayout.lay as lay

# lanes i and i + 4 share a column, so neighbours alternate dark and light
LANE_COLOURS = (0x08306B, 0x4FA3E0, 0x1F5FBF, 0x7EC8F0, 0x6E9BE0, 0x2E2E8A, 0x9DBDEB, 0x0E5A80)
LANE = re.compile(r"^lane\[(\d+)\]$")

# other units by instance prefix, with their legend label and colour
UNITS = (
    ("u_sample_input", "sample input", 0xE7298A),
    ("u_arbiter", "hit arbiter", 0x000000),
    ("u_calibrator", "calibrator", 0x9E4FD0),
    ("u_time_counter", "time counter", 0x00441B),
    ("u_collector", "window collector", 0xBCBD22),
    ("u_builder_front", "front builder", 0xFF7F0E),
    ("u_builder_back", "back builder", 0xFFBB78),
    ("u_sorter_front", "front sorter", 0x2CA02C),
    ("u_sorter_back", "back sorter", 0x98DF8A),
    ("u_matrix", "match matrix", 0xD62728),
    ("u_assigner", "pair assigner", 0xF28DC9),
    ("u_event_buffer", "event buffer", 0xFFE119),
    ("u_reg_port", "register port", 0x17BECF),
    ("u_reg_bridge", "register bridge", 0x7F4F24),
)
OTHER_COLOUR = 0xBEBEBE
SMALL_UNIT = 500

# cells that carry no logic
EMPTY_CELLS = re.compile(r"fill|decap|antenna|tap", re.IGNORECASE)

# pin groups by port name, in legend order
PIN_GROUPS = (
    ("sample data pins", re.compile(r"^sample_data"), 0x1F3A93),
    ("clock and slot pins", re.compile(r"^(sample_slot|time_sync|core_clk|core_rst_n)"), 0xD62728),
    ("register pins", re.compile(r"^(cfg_|reg_)"), 0x17BECF),
    ("event pins", re.compile(r"^event_"), 0xE6A700),
    ("scan pins", re.compile(r"^scan_"), 0x2CA02C),
)
OTHER_PIN_COLOUR = 0x7F7F7F

SRAM_COLOUR = 0x4A4A4A
CHANNEL_COLOUR = 0xFFF3B0
CORRIDOR_COLOUR = 0xFFC9A8
OUTLINE_COLOUR = 0x303030

# routing density, share of the tracks used, in steps of a tenth
DENSITY_COLOURS = (0xFFFFFF, 0xFFF7BC, 0xFEE391, 0xFEC44F, 0xFE9929,
                   0xEC7014, 0xCC4C02, 0x993404, 0x662506, 0x3B1503)
DENSITY_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")

HISTORY = re.compile(r"^lane\[(\d+)\]\..*history")
CAL_RAM = re.compile(r"cal_ram")
EVENT_RAM = re.compile(r"^u_event_buffer\.reader\[(\d+)\]")


def read_lef(paths):
    """Size of every macro, and the names of the blocks among them."""
    sizes = {}
    blocks = set()
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, blocks


def read_def(path, routes):
    design = {"components": [], "pins": [], "tracks": {}, "wires": defaultdict(list)}
    section = None
    statement = []
    for line in open(path):
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["per_micron"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(word) for word in (words[2], words[3], words[6], words[7]))
            elif words[0] == "TRACKS":
                design["tracks"][(words[-2], words[1])] = int(words[6])
            elif words[0] in ("COMPONENTS", "PINS") or (words[0] == "NETS" and routes):
                section = words[0]
            elif words[0] == "NETS":
                break
            continue
        if line.startswith("END " + section):
            section = None
            continue
        if section == "NETS":
            if "ROUTED" in line or "NEW" in line:
                read_route(line.split(), design["wires"])
            continue

        # components and pins may span lines
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            if section == "COMPONENTS":
                design["components"].append(read_component(statement))
            else:
                pin = read_pin(statement)
                if pin:
                    design["pins"].append(pin)
            statement = []
    return design


def read_component(words):
    placed = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return words[1].replace("\\", ""), words[2], placed


def read_pin(words):
    if "POWER" in words or "GROUND" in words:
        return None
    name = words[1].replace("\\", "")
    shape = placed = None
    for index, word in enumerate(words):
        if word == "LAYER" and shape is None:
            start = words.index("(", index)
            shape = [int(words[start + value]) for value in (1, 2, 5, 6)]
        elif word in ("PLACED", "FIXED"):
            placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if shape is None or placed is None:
        return None
    return name, shape, placed


def read_route(words, wires):
    for index, word in enumerate(words):
        if word in ("ROUTED", "NEW"):
            break
    else:
        return
    layer = words[index + 1]
    points = []
    x = y = None
    index += 2
    while index < len(words):
        word = words[index]
        if word == "(":
            x = x if words[index + 1] == "*" else int(words[index + 1])
            y = y if words[index + 2] == "*" else int(words[index + 2])
            points.append((x, y))
            index = words.index(")", index) + 1
        elif word == "RECT":
            index += 7
        else:
            index += 1
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        wires[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def placed_box(placed, size, per_micron):
    x, y, orient = placed
    width, height = (round(value * per_micron) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def unit_of(name):
    if "." not in name:
        return None
    top = name.split(".", 1)[0]
    match = LANE.match(top)
    if match:
        return f"lane {match.group(1)}"
    for prefix, label, _ in UNITS:
        if top == prefix:
            return label
    return None


def macro_role(name):
    if match := HISTORY.match(name):
        return f"history {match.group(1)}"
    if CAL_RAM.search(name):
        return "cal ram"
    if match := EVENT_RAM.match(name):
        return f"event ram {match.group(1)}"
    sys.exit(f"pictures: no role for the macro {name}")


def history_channels(macros):
    """Gaps between neighbouring history RAMs of each row, and the widest gap of the upper row."""
    rows = defaultdict(list)
    for role, box in macros:
        if role.startswith("history"):
            rows[box.bottom].append(box)
    if len(rows) != 2:
        sys.exit(f"pictures: expected two rows of history RAMs, found {len(rows)}")
    channels = []
    for bottom in sorted(rows):
        row = sorted(rows[bottom], key=lambda box: box.left)
        gaps = [db.Box(left.right, bottom, right.left, left.top) for left, right in zip(row, row[1:])]
        channels.append(gaps)
    corridor = max(channels[1], key=lambda box: box.width())
    channels = [gap for row in channels for gap in row if gap != corridor]
    return channels, corridor


def band_rows(macros, die):
    """Lane band and back end as spans of die rows: between the two rows of history RAMs, and above the upper one."""
    history = [box for role, box in macros if role.startswith("history")]
    lower_top = min(box.top for box in history)
    upper_bottom = max(box.bottom for box in history)
    upper_top = max(box.top for box in history)
    return {"lane band": (lower_top - die.bottom, upper_bottom - die.bottom),
            "back end": (upper_top - die.bottom, die.top - die.bottom)}


class Canvas:
    """A layout whose layers are drawing styles, saved through a layout view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def style(self, fill, frame=None, width=0, pattern=0):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, width, pattern))
        return self.layout.layer(number, 0)

    def add(self, style, shape):
        self.top.shapes(style).insert(shape)

    def text(self, style, string, x, y, height, anchor="left", halo=None, halo_width=0):
        """Text whose capitals are height tall, with its baseline's left, middle or right at (x, y), or its centre."""
        region = self.font.text(string, self.layout.dbu, height * self.layout.dbu / 0.7)
        width = region.bbox().right
        dx = x - {"left": 0, "middle": width / 2, "right": width, "centre": width / 2}[anchor]
        dy = y - (height / 2 if anchor == "centre" else 0)
        region.move(round(dx), round(dy))
        if halo is not None:
            self.add(halo, region.sized(round(halo_width)))
        self.add(style, region)

    def save(self, path, box, width, oversampling=3):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, line, pattern in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        dbu = self.layout.dbu
        target = db.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
        height = round(width * target.height() / target.width())
        view.save_image_with_options(path, width, height, 0, oversampling, 0, target, False)


def legend(canvas, entries, left, top, column_width, row_height, rows, text_height):
    """Entries as (label, draw) in columns, where draw(box) fills the swatch."""
    text = canvas.style(0x000000)
    swatch_width = 1.6 * text_height
    for index, (label, draw) in enumerate(entries):
        column, row = divmod(index, rows)
        x = left + column * column_width
        y = top - (row + 1) * row_height
        draw(db.Box(round(x), round(y), round(x + swatch_width), round(y + text_height * 1.2)))
        canvas.text(text, label.upper(), x + swatch_width + 0.5 * text_height, y + 0.1 * text_height, text_height)


def placed_shapes(design, sizes, blocks):
    """Boxes of the placed macros by role, and of the standard cells that carry logic by name."""
    per_micron = design["per_micron"]
    macros = []
    cells = []
    for name, master, place in design["components"]:
        if place is None or master not in sizes:
            continue
        box = placed_box(place, sizes[master], per_micron)
        if master in blocks:
            macros.append((macro_role(name), box))
        elif not EMPTY_CELLS.search(master):
            cells.append((name, box))
    return macros, cells


def draw_floorplan(design, macros, cells, path, run, width, display_width):
    die = db.Box(*design["die"])
    canvas = Canvas()

    # one pixel of the picture as the README shows it, in layout units
    pixel = die.width() * 1.04 / display_width
    margin = 9 * pixel

    # die, channels and corridor
    canvas.add(canvas.style(0xF2F2F2, OUTLINE_COLOUR, 1), die)
    channels, corridor = history_channels(macros)
    channel_style = canvas.style(CHANNEL_COLOUR, 0xB89B00, 2)
    corridor_style = canvas.style(CORRIDOR_COLOUR, 0xC0501A, 2)
    for channel in channels:
        canvas.add(channel_style, channel)
    canvas.add(corridor_style, corridor)

    # standard cells by unit
    styles = {}
    other = canvas.style(OTHER_COLOUR)
    for lane, colour in enumerate(LANE_COLOURS):
        styles[f"lane {lane}"] = canvas.style(colour)
    for _, label, colour in UNITS:
        styles[label] = canvas.style(colour)
    members = defaultdict(list)
    for name, box in cells:
        unit = unit_of(name)
        canvas.add(styles[unit] if unit else other, box)
        members[unit].append(box)
    missing = [label for label in styles if not members[label]]
    if missing:
        sys.exit(f"pictures: no cells for {', '.join(missing)}")

    # a unit of a few hundred cells would vanish at the README's size, so
    # each of its cells also gets a marker a few pixels wide
    half = round(1.8 * pixel)
    for _, label, colour in UNITS:
        if len(members[label]) < SMALL_UNIT:
            marker = canvas.style(colour)
            for box in members[label]:
                centre = box.center()
                canvas.add(marker, db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # SRAMs by role
    sram_style = canvas.style(SRAM_COLOUR, 0x000000, 1)
    white = canvas.style(0xFFFFFF)
    for role, box in macros:
        canvas.add(sram_style, box)
        height = min(9 * pixel, 0.55 * box.height())
        canvas.text(white, role.upper(), box.center().x, box.center().y, height, anchor="centre")

    # lane names at each lane's mean cell position
    halo_style = canvas.style(0xFFFFFF)
    label_style = canvas.style(0x000000)
    for lane in range(len(LANE_COLOURS)):
        boxes = members[f"lane {lane}"]
        x = sum(box.center().x for box in boxes) / len(boxes)
        y = sum(box.center().y for box in boxes) / len(boxes)
        canvas.text(label_style, f"LANE {lane}", x, y, 10 * pixel, anchor="centre", halo=halo_style,
                    halo_width=1.2 * pixel)

    # pins outside the die's edge, by group
    pin_styles = [canvas.style(colour) for _, _, colour in PIN_GROUPS]
    other_pin = canvas.style(OTHER_PIN_COLOUR)
    near, far = pixel, 7 * pixel
    for name, shape, (x, y, _) in design["pins"]:
        style = next((style for (_, pattern, _), style in zip(PIN_GROUPS, pin_styles) if pattern.match(name)),
                     other_pin)
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        if edge in ("south", "north"):
            half = max(pixel, shape[2] - shape[0]) / 2
            inner, outer = (die.bottom - near, die.bottom - far) if edge == "south" else (die.top + near, die.top + far)
            tick = db.DBox(x - half, inner, x + half, outer)
        else:
            half = max(pixel, shape[3] - shape[1]) / 2
            inner, outer = (die.left - near, die.left - far) if edge == "west" else (die.right + near, die.right + far)
            tick = db.DBox(inner, y - half, outer, y + half)
        canvas.add(style, db.Box(round(tick.left), round(tick.bottom), round(tick.right), round(tick.top)))

    # legend
    def fill_with(style):
        return lambda box: canvas.add(style, box)

    def lanes(box):
        step = box.width() / len(LANE_COLOURS)
        for lane in range(len(LANE_COLOURS)):
            canvas.add(styles[f"lane {lane}"],
                       db.Box(round(box.left + lane * step), box.bottom, round(box.left + (lane + 1) * step), box.top))

    entries = [("lanes 0 to 7", lanes)]
    entries += [(label, fill_with(styles[label])) for _, label, _ in UNITS]
    entries += [("clock tree, repair", fill_with(other)), ("SRAM", fill_with(sram_style)),
                ("channel", fill_with(channel_style)), ("row B corridor", fill_with(corridor_style))]
    entries += [(label, fill_with(style)) for (label, _, _), style in zip(PIN_GROUPS, pin_styles)]
    rows = -(-len(entries) // 3)
    top = die.bottom - margin - 3 * pixel
    row_height = 13 * pixel
    legend(canvas, entries, die.left, top, die.width() / 3, row_height, rows, 7.5 * pixel)
    bottom = top - rows * row_height - 9 * pixel
    canvas.text(label_style, f"GENERATED BY SCRIPTS/PICTURES.PY FROM RUN {run}", die.right, bottom + 2 * pixel, 5.5 * pixel,
                anchor="right")

    canvas.save(path, db.Box(round(die.left - margin), round(bottom), round(die.right + margin),
                             round(die.top + margin)), width)
    return {unit: len(boxes) for unit, boxes in members.items()}, channels, corridor


def draw_eco(design, start, macros, sizes, path, run, width, display_width):
    """The cells that an ECO added to its start layout, over the cells that it kept."""
    die = db.Box(*design["die"])
    per_micron = design["per_micron"]
    canvas = Canvas()
    pixel = die.width() * 1.04 / display_width
    margin = 9 * pixel

    kept = {name for name, _, _ in start["components"]}
    added = defaultdict(list)
    canvas.add(canvas.style(0xF7F7F7, OUTLINE_COLOUR, 1), die)
    start_style = canvas.style(0xC8C8C8)
    for name, master, place in design["components"]:
        if place is None or master not in sizes or EMPTY_CELLS.search(master):
            continue
        box = placed_box(place, sizes[master], per_micron)
        if name in kept:
            canvas.add(start_style, box)
        elif re.search(r"_eco\d*$", name):
            added["tree buffer copies"].append(box)
        elif master.startswith("sg13g2_sdf"):
            added["new registers"].append(box)
        elif "." in name:
            added["patch logic"].append(box)
        else:
            added["repair buffers"].append(box)
    sram_style = canvas.style(SRAM_COLOUR, 0x000000, 1)
    for _, box in macros:
        canvas.add(sram_style, box)

    # every added cell gets a marker a few pixels wide
    kinds = (("new registers", 0xC00000), ("patch logic", 0xFF7F0E), ("tree buffer copies", 0x1F5FBF),
             ("repair buffers", 0x2CA02C))
    styles = {}
    half = round(2.2 * pixel)
    for kind, colour in kinds:
        styles[kind] = canvas.style(colour)
        for box in added[kind]:
            centre = box.center()
            canvas.add(styles[kind], db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    entries = [(f"{kind} ({len(added[kind])})", lambda box, style=styles[kind]: canvas.add(style, box)) for kind, _ in kinds]
    entries += [("start cells", lambda box: canvas.add(start_style, box)),
                ("SRAM", lambda box: canvas.add(sram_style, box))]
    rows = -(-len(entries) // 3)
    top = die.bottom - margin - 3 * pixel
    row_height = 13 * pixel
    legend(canvas, entries, die.left, top, die.width() / 3, row_height, rows, 7.5 * pixel)
    bottom = top - rows * row_height - 9 * pixel
    canvas.text(canvas.style(0x000000), f"GENERATED BY SCRIPTS/PICTURES.PY FROM RUN {run}", die.right,
                bottom + 2 * pixel, 5.5 * pixel, anchor="right")
    canvas.save(path, db.Box(round(die.left - margin), round(bottom), round(die.right + margin),
                             round(die.top + margin)), width)
    missing = sorted(kept - {name for name, _, _ in design["components"]} - {name for name, master, _ in start["components"]
                                                                              if EMPTY_CELLS.search(master)})
    return {kind: len(boxes) for kind, boxes in added.items()}, missing


def usage_map(design, layer, bin_size):
    """Share of the tracks that the layer's wires take in each square bin, and the layer's main direction."""
    left, bottom, right, top = design["die"]
    step = design["per_micron"]
    columns = -(-(right - left) // bin_size)
    rows = -(-(top - bottom) // bin_size)
    fine = bin_size // step

    # wires added up on a grid of a micron, each row or column as a
    # running sum of where wires start and end
    along = numpy.zeros((rows * fine, columns * fine + 1))
    across = numpy.zeros((columns * fine, rows * fine + 1))
    wires = numpy.array(design["wires"].get(layer, []), dtype=numpy.int64).reshape(-1, 4)
    wires = (wires - [left, bottom, left, bottom]) // step
    wires = numpy.clip(wires, 0, [columns * fine - 1, rows * fine - 1, columns * fine, rows * fine])
    horizontal = wires[wires[:, 1] == wires[:, 3]]
    vertical = wires[(wires[:, 0] == wires[:, 2]) & (wires[:, 1] != wires[:, 3])]
    numpy.add.at(along, (horizontal[:, 1], horizontal[:, 0]), 1)
    numpy.add.at(along, (horizontal[:, 1], horizontal[:, 2]), -1)
    numpy.add.at(across, (vertical[:, 0], vertical[:, 1]), 1)
    numpy.add.at(across, (vertical[:, 0], vertical[:, 3]), -1)
    along = numpy.cumsum(along, axis=1)[:, :-1]
    across = numpy.cumsum(across, axis=1)[:, :-1].T

    # a wire takes one track of its direction's pitch
    used = along * design["tracks"].get((layer, "Y"), step) + across * design["tracks"].get((layer, "X"), step)
    used = used.reshape(rows, fine, columns, fine).sum(axis=(1, 3)) * step / (bin_size * bin_size)
    direction = "horizontal" if along.sum() > across.sum() else "vertical"
    return used, direction


def draw_routed(design, macros, path, run, width, display_width):
    die = db.Box(*design["die"])
    canvas = Canvas()
    gap = die.width() * 0.04
    pixel = (2 * die.width() + gap) * 1.02 / display_width
    bin_size = 10 * design["per_micron"]

    levels = [canvas.style(colour) for colour in DENSITY_COLOURS]
    outline = canvas.style(0xFFFFFF, OUTLINE_COLOUR, 1, 1)
    sram_style = canvas.style(0xFFFFFF, 0x000000, 2, 1)
    text = canvas.style(0x000000)

    # one panel a layer, two by two
    _, corridor = history_channels(macros)
    title_height = 9 * pixel
    panel_height = die.height() + 2.2 * title_height
    figures = {}
    for index, layer in enumerate(DENSITY_LAYERS):
        column, row = index % 2, index // 2
        dx = round(column * (die.width() + gap))
        dy = round(-row * (panel_height + gap / 2))
        used, direction = usage_map(design, layer, bin_size)
        span = corridor.moved(-die.left, -die.bottom)
        rows = slice(span.bottom // bin_size, -(-span.top // bin_size))
        in_corridor = used[rows, span.left // bin_size:-(-span.right // bin_size)]
        bands = {name: float(used[lower // bin_size:upper // bin_size].mean()) for name, (lower, upper) in
                 band_rows(macros, die).items()}
        figures[layer] = (direction, float(used.mean()), float(used.max()), float(in_corridor.mean()), bands)
        level = numpy.clip((used * 10).astype(int), 0, len(DENSITY_COLOURS) - 1)
        for value in range(1, len(DENSITY_COLOURS)):
            region = db.Region()
            for bin_row, bin_column in zip(*numpy.nonzero(level == value)):
                x = die.left + int(bin_column) * bin_size + dx
                y = die.bottom + int(bin_row) * bin_size + dy
                region.insert(db.Box(x, y, min(x + bin_size, die.right + dx), min(y + bin_size, die.top + dy)))
            canvas.add(levels[value], region.merged())
        canvas.add(outline, die.moved(dx, dy))
        for _, box in macros:
            canvas.add(sram_style, box.moved(dx, dy))
        canvas.text(text, f"{layer}, {direction}".upper(), die.left + dx, die.top + dy + 0.8 * title_height,
                    title_height)

    # colour scale and key
    bottom = die.bottom - (panel_height + gap / 2) - 3 * title_height
    scale_left = die.left + title_height
    swatch = (2 * die.width() + gap) / 2 / len(DENSITY_COLOURS)
    label_height = 0.8 * title_height
    for value, style in enumerate(levels):
        box = db.Box(round(scale_left + value * swatch), round(bottom), round(scale_left + (value + 1) * swatch),
                     round(bottom + 1.3 * title_height))
        canvas.add(style, box)
        canvas.add(outline, box)
    scale_right = scale_left + len(DENSITY_COLOURS) * swatch
    for value in range(0, len(DENSITY_COLOURS) + 1, 2):
        canvas.text(text, f"{value * 10}%", scale_left + value * swatch, bottom - 1.9 * title_height, label_height,
                    anchor="middle")
    canvas.text(text, "OF THE TRACKS USED IN EACH 10 UM SQUARE", scale_right + 1.5 * title_height,
                bottom + 0.15 * title_height, label_height)
    key = db.Box(round(scale_right + 4 * title_height), round(bottom - 2.0 * title_height),
                 round(scale_right + 6 * title_height), round(bottom - 0.9 * title_height))
    canvas.add(sram_style, key)
    canvas.text(text, "SRAM", key.right + 0.6 * title_height, bottom - 1.9 * title_height, label_height)
    right = die.right + die.width() + gap
    canvas.text(text, f"GENERATED BY SCRIPTS/PICTURES.PY FROM RUN {run}", right, bottom - 1.9 * title_height, 0.6 * title_height,
                anchor="right")

    canvas.save(path, db.Box(round(die.left - gap / 2), round(bottom - 3.5 * title_height), round(right + gap / 2),
                             round(die.top + 3 * title_height)), width)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--run", required=True, help="the run that made the DEF, as the pictures name it")
    parser.add_argument("--floorplan", help="PNG of the placed units, channels and pins")
    parser.add_argument("--routed", help="PNG of the routing density by layer")
    parser.add_argument("--start", help="DEF that an ECO started from")
    parser.add_argument("--eco", help="PNG of the cells that the ECO added, with --start")
    parser.add_argument("--width", type=int, default=1920, help="image width in pixels")
    args = parser.parse_args()

    sizes, blocks = read_lef(args.lef)
    design = read_def(args.def_file, routes=bool(args.routed))
    if "die" not in design or not design["components"]:
        sys.exit(f"pictures: no die or components in {args.def_file}")
    macros, cells = placed_shapes(design, sizes, blocks)
    per_micron = design["per_micron"]

    if args.floorplan:
        counts, channels, corridor = draw_floorplan(design, macros, cells, args.floorplan, args.run, args.width, 480)
        for unit in sorted(counts, key=lambda unit: (unit is None, unit or "")):
            print(f"{unit or 'other':18s} {counts[unit]:7d} cells")
        for name, box in [("channel", channel) for channel in channels] + [("corridor", corridor)]:
            print(f"{name} x {box.left / per_micron:.2f} to {box.right / per_micron:.2f} um, "
                  f"y {box.bottom / per_micron:.2f} to {box.top / per_micron:.2f} um, "
                  f"{box.width() / per_micron:.2f} um wide")
        print(f"wrote {args.floorplan}")
    if args.routed:
        figures = draw_routed(design, macros, args.routed, args.run, args.width, 640)
        for layer, (direction, mean, peak, in_corridor, bands) in figures.items():
            print(f"{layer} ({direction}): {mean:.1%} of the tracks used on average, {peak:.1%} at most in 10 um, "
                  f"{in_corridor:.1%} in the corridor, "
                  + ", ".join(f"{share:.1%} over the {band}" for band, share in bands.items()))
        print(f"wrote {args.routed}")
    if args.eco:
        if not args.start:
            sys.exit("pictures: --eco needs --start")
        start = read_def(args.start, routes=False)
        counts, missing = draw_eco(design, start, macros, sizes, args.eco, args.run, args.width, 480)
        for kind in sorted(counts):
            print(f"{kind:20s} {counts[kind]:5d} cells added")
        if missing:
            sys.exit(f"pictures: {len(missing)} cells of the start are gone, the first {missing[0]}")
        print(f"wrote {args.eco}")


if __name__ == "__main__":
    main()
