#!/usr/bin/env python3
"""CFR floorplan picture"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings  # noqa: E402

NAME = "floorplan_picture"

# Label and style of each macro role of the layout settings, by the role's name less its number
ROLE_LABELS = {
    "symbol_buffer": ("SB{number}", "buffer"),
    "bank": ("B{number}", "bank"),
    "twiddle_table": ("twiddle {number}", "twiddle"),
    "tone_table": ("tones {number}", "tones"),
}

# Pin groups, first match wins
PIN_GROUPS = [
    (r"s_axis_", "s_axis in"),
    (r"m_axis_", "m_axis out"),
    (r"s_axil_(aw|w|b)", "s_axil write"),
    (r"s_axil_(ar|r)", "s_axil read"),
    (r"(core|cfg)_(clk|rst_n)$", "clk, rst"),
    (r"irq$", "irq"),
    (r"scan_", "scan"),
]

# Layer numbers, fill colour, frame colour and dither pattern (0 solid, 1 hollow)
# Every text takes the view's one text colour, and a text layer's frame colour only paints the origin mark, so
# each text layer has the colour of what lies under its texts.
STYLES = {
    "die": (1, None, 0x202020, 1),
    "core": (2, None, 0x9a9a9a, 1),
    "cells": (3, 0xd3d9e0, 0xd3d9e0, 0),
    "new cells": (10, 0xd81b60, 0xd81b60, 0),
    "spares": (11, 0xc2185b, 0x6d0f33, 0),
    "used spares": (12, 0x00a651, 0x00582b, 0),
    "buffer": (4, 0x8fb3e0, 0x3f6fae, 0),
    "bank": (5, 0xf2b477, 0xb06a20, 0),
    "twiddle": (6, 0x93cf9c, 0x3d8c4f, 0),
    "tones": (7, 0xc3a8e0, 0x6f4f99, 0),
    "pins": (8, 0xc62828, 0xc62828, 0),
    "bars": (9, 0x202020, 0x202020, 0),
    "buffer text": (14, None, 0x8fb3e0, 1),
    "bank text": (15, None, 0xf2b477, 1),
    "twiddle text": (16, None, 0x93cf9c, 1),
    "tones text": (17, None, 0xc3a8e0, 1),
    "text": (18, None, 0xffffff, 1),
}
TEXT_COLOUR = "#1a1a1a"
CHARACTER_WIDTH = 0.8
LINE_HEIGHT = 1.2

# Macro labels in um
# Keep a label 0.75 um in from each edge of its box, because capitals and digits run up to 10% wider than
# CHARACTER_WIDTH.
LABEL_SIZE = 6.0
LABEL_CLEARANCE = 0.75

TURNED = {"E", "W", "FE", "FW"}
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def role_labels(roles):
    """Return {role: (label, style)}, such as SB0 for symbol_buffer_0 and twiddle for twiddle_table."""
    labels = {}
    for role in roles:
        match = re.fullmatch(r"(.*?)(?:_(\d+))?", role.name)
        if match.group(1) not in ROLE_LABELS:
            fail(f"the macro role {role.name} has no label")
        template, style = ROLE_LABELS[match.group(1)]
        labels[role.name] = (template.format(number=match.group(2) or "").strip(), style)
    return labels


def label_size(label, along, across):
    """Text size that fits a label in a box, LABEL_CLEARANCE in from every edge, LABEL_SIZE at most."""
    clear_along = along - 2 * LABEL_CLEARANCE
    clear_across = across - 2 * LABEL_CLEARANCE
    return min(LABEL_SIZE, clear_along / (len(label) * CHARACTER_WIDTH), clear_across / LINE_HEIGHT)


def read_sizes(lef_dir):
    sizes = {}
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(lef_dir, name)) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows, components and pins of a DEF, up to its nets."""
    design = {"units": None, "die": None, "rows": [], "components": [], "pins": []}
    section = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("SPECIALNETS", "NETS"):
                break
            if head == "UNITS":
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif head == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif head in ("COMPONENTS", "PINS"):
                section = head
            elif head == "END":
                section = None
            elif section == "COMPONENTS" and head == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    fail(f"unplaced component: {line.strip()}")
                design["components"].append((words[1], words[2], int(match.group(1)), int(match.group(2)),
                                             match.group(3)))
            elif section == "PINS":
                if head == "-":
                    pin = {"name": words[1], "rect": None, "place": None, "layer": None}
                    design["pins"].append(pin)
                elif head == "+" and len(words) > 1 and words[1] == "LAYER" and pin["rect"] is None:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    pin["layer"] = words[2]
                    pin["rect"] = numbers[:4]
                elif head == "+" and len(words) > 1 and words[1] in ("PLACED", "FIXED"):
                    pin["place"] = (int(words[3]), int(words[4]), words[6])
    if design["units"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA")
    return design


def pin_group(name):
    for pattern, group in PIN_GROUPS:
        if re.match(pattern, name):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--start", help="DEF of an ECO's start: the cells that it lacks are drawn in their own colour")
    parser.add_argument("--spares", help="record of a spare field: each group is marked by a box around its cells")
    parser.add_argument("--eco-record", help="record of the spares that a metal-only change used: each is marked")
    flow_settings.add_argument(parser)
    args = parser.parse_args()

    # Read the sizes of the masters and the placed design
    lef_dir = os.path.join(args.platform, "lef")
    if not os.path.isdir(lef_dir):
        fail(f"no LEF folder {lef_dir}: set PLATFORM_DIR or give --platform")
    if not os.path.isfile(args.def_path):
        fail(f"{args.def_path} does not exist")
    sizes = read_sizes(lef_dir)
    try:
        macros = flow_settings.macros(args.settings)
    except flow_settings.SettingsError as error:
        fail(str(error))
    labels = role_labels(macros.roles)
    design = read_def(args.def_path)
    start_names = None
    if args.start:
        if not os.path.isfile(args.start):
            fail(f"{args.start} does not exist")
        start_names = {component[0] for component in read_def(args.start)["components"]}
    spare_groups = {}
    if args.spares:
        if not os.path.isfile(args.spares):
            fail(f"{args.spares} does not exist")
        with open(args.spares) as record:
            for line in record:
                fields = line.split()
                if fields and fields[0] == "cell":
                    spare_groups[fields[1]] = fields[3]
        if not spare_groups:
            fail(f"{args.spares} lists no spare cell")
    used = set()
    if args.eco_record:
        if not os.path.isfile(args.eco_record):
            fail(f"{args.eco_record} does not exist")
        with open(args.eco_record) as record:
            used = {line.split()[1] for line in record if line.split()[:1] == ["used"]}
        if not used:
            fail(f"{args.eco_record} lists no used spare")
    scale = 1.0 / design["units"]
    say(f"read {args.def_path}: {len(design['components'])} components, {len(design['pins'])} pins")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cfr")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}

    def box(x1, y1, x2, y2):
        return db.Box(int(round(x1 * 1000)), int(round(y1 * 1000)), int(round(x2 * 1000)), int(round(y2 * 1000)))

    # Draw the die and the core, which the rows span
    die = tuple(value * scale for value in design["die"])
    top.shapes(layers["die"]).insert(box(*die))
    if not design["rows"]:
        fail("the DEF has no rows, so the core is unknown")
    heights = sorted({row[1] for row in design["rows"]})
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0
    core = (min(row[0] for row in design["rows"]) * scale, heights[0] * scale,
            max(row[0] + row[2] * row[3] for row in design["rows"]) * scale, (heights[-1] + pitch) * scale)
    top.shapes(layers["core"]).insert(box(*core))

    # Draw the logic cells and the SRAMs, leaving out fill, decaps and taps
    cells = db.Region()
    new_cells = db.Region()
    group_boxes = {}
    used_boxes = []
    found = {}
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if FILL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in TURNED:
            width, height = height, width
        shape = box(x * scale, y * scale, x * scale + width, y * scale + height)
        if name in used:
            used_boxes.append(shape)
        if name in spare_groups:
            group = spare_groups[name]
            group_boxes[group] = group_boxes[group] + shape if group in group_boxes else shape
        elif master in macros.masters:
            roles = [role.name for role in macros.roles if role.pattern.search(name)]
            if len(roles) != 1:
                fail(f"SRAM {name} has {len(roles)} roles")
            label, role = labels[roles[0]]
            if label in found:
                fail(f"two SRAMs for {label}")
            found[label] = (shape, role)
            top.shapes(layers[role]).insert(shape)
        elif start_names is not None and name not in start_names:
            new_cells.insert(shape)
        else:
            cells.insert(shape)
    if missing:
        fail(f"no LEF size for {len(missing)} masters, such as {', '.join(sorted(missing)[:5])}")
    absent = [label for label, _ in labels.values() if label not in found]
    if absent:
        fail(f"no instance found for {', '.join(absent)}")
    top.shapes(layers["cells"]).insert(cells.merged())
    top.shapes(layers["new cells"]).insert(new_cells.merged())

    # Mark each spare group with a box of at least 3 um around its cells, so that it shows at the picture's scale
    absent = sorted(set(spare_groups) - {name for name, *_ in design["components"]})
    if absent:
        fail(f"{len(absent)} spare cells of the record are not in the DEF, such as {', '.join(absent[:3])}")
    for group_box in group_boxes.values():
        grow_x = max(0, 3000 - group_box.width()) // 2
        grow_y = max(0, 3000 - group_box.height()) // 2
        top.shapes(layers["spares"]).insert(group_box.enlarged(grow_x, grow_y))
    if spare_groups:
        say(f"marked {len(group_boxes)} spare groups of {len(spare_groups)} cells")

    # Mark each used spare with a box of at least 2 um, over its group's mark
    if len(used_boxes) != len(used):
        fail(f"{len(used) - len(used_boxes)} used spares of the record are not in the DEF")
    for used_box in used_boxes:
        top.shapes(layers["used spares"]).insert(used_box.enlarged(max(0, 2000 - used_box.width()) // 2,
                                                                   max(0, 2000 - used_box.height()) // 2))
    if used:
        say(f"marked {len(used_boxes)} used spares")
    say(f"drew {cells.count()} logic cells, {new_cells.count()} of them new against the start, and {len(found)} SRAMs")

    # Label the SRAMs inside their boxes, along their length where a label does not fit across
    texts = []
    for label, (shape, role) in found.items():
        width, height = shape.width() / 1000, shape.height() / 1000
        size = label_size(label, width, height)
        vertical = size < 4.0 and label_size(label, height, width) > size
        if vertical:
            size = label_size(label, height, width)
        if size < 2.0:
            fail(f"the label {label} does not fit its {width:.1f} x {height:.1f} um box")
        say(f"label {label}: {size:.2f} um, {'along' if vertical else 'across'} its box")
        texts.append((label, size, shape.center().x / 1000, shape.center().y / 1000, vertical, f"{role} text"))

    # Map a place along an edge and a distance out of the die to the layout
    def edge_box(edge, along_from, along_to, away_from, away_to):
        if edge == "west":
            return box(die[0] - away_to, along_from, die[0] - away_from, along_to)
        if edge == "east":
            return box(die[2] + away_from, along_from, die[2] + away_to, along_to)
        if edge == "north":
            return box(along_from, die[3] + away_from, along_to, die[3] + away_to)
        return box(along_from, die[1] - away_to, along_to, die[1] - away_from)

    # Draw the signal pins as ticks out of their edge, longer than life so that they show
    runs = {"west": [], "north": [], "east": [], "south": []}
    tick = 2.4
    for pin in design["pins"]:
        if pin["rect"] is None or pin["place"] is None:
            fail(f"pin {pin['name']} has no shape or place")
        if pin["layer"] in ("M8", "M9"):
            continue
        x, y = pin["place"][0] * scale, pin["place"][1] * scale
        half = max(abs(value) for value in pin["rect"]) * scale / 2
        if abs(x - die[0]) < 1:
            edge, position = "west", y
        elif abs(x - die[2]) < 1:
            edge, position = "east", y
        elif abs(y - die[3]) < 1:
            edge, position = "north", x
        elif abs(y - die[1]) < 1:
            edge, position = "south", x
        else:
            fail(f"pin {pin['name']} is on no edge")
        top.shapes(layers["pins"]).insert(edge_box(edge, position - half, position + half, -0.5, tick))
        runs[edge].append((position, pin_group(pin["name"])))

    # Label each run of one group along an edge under a bar
    # Labels wider than their run are placed last, in the first row out from the edge where they touch no other
    # label, with a leader down to their bar.
    text_size = 3.6
    gap = 1.2
    depth = {edge: 0.0 for edge in runs}
    for edge, pins in runs.items():
        pins.sort()
        groups = []
        for position, group in pins:
            if groups and groups[-1][0] == group:
                groups[-1][2] = position
            else:
                groups.append([group, position, position])
        rows = []
        for group, start, end in sorted(groups, key=lambda item: (len(item[0]) * CHARACTER_WIDTH * text_size >
                                                                 item[2] - item[1], item[1])):
            length = len(group) * CHARACTER_WIDTH * text_size
            middle = (start + end) / 2
            low, high = middle - length / 2, middle + length / 2
            row = next((index for index, taken in enumerate(rows)
                        if all(high + gap < other_low or low > other_high + gap for other_low, other_high in taken)),
                       len(rows))
            if row == len(rows):
                rows.append([])
            rows[row].append((low, high))
            offset = tick + 3.2 + text_size / 2 + row * (text_size + gap)
            depth[edge] = max(depth[edge], offset + text_size / 2 + gap)
            top.shapes(layers["bars"]).insert(edge_box(edge, start - 0.15, end + 0.15, tick + 0.3, tick + 0.6))
            if row:
                leader = edge_box(edge, middle - 0.12, middle + 0.12, tick + 0.6, offset - text_size / 2 - 0.3)
                top.shapes(layers["bars"]).insert(leader)
            centre = edge_box(edge, middle, middle, offset, offset).center()
            texts.append((group, text_size, centre.x / 1000, centre.y / 1000, edge in ("west", "east"), "text"))
            say(f"{edge} edge: {group}, {start:.1f} to {end:.1f} um, label row {row}")

    # Frame the die with room for the pin labels
    margin = 1.0
    target = db.DBox(die[0] - max(depth["west"], tick) - margin, die[1] - max(depth["south"], tick) - margin,
                     die[2] + max(depth["east"], tick) + margin, die[3] + max(depth["north"], tick) + margin)
    height = int(round(args.width * target.height() / target.width()))
    pixel = target.width() / args.width

    # Write each text nine times, half a pixel apart, because the view strokes text one pixel wide
    for text, size, x, y, vertical, layer in texts:
        for dx in (-0.5, 0, 0.5):
            for dy in (-0.5, 0, 0.5):
                shape = db.DText(text, db.DTrans(1 if vertical else 0, False, x + dx * pixel, y + dy * pixel))
                shape.size = size
                shape.halign = db.HAlign.HAlignCenter
                shape.valign = db.VAlign.VAlignCenter
                top.shapes(layers[layer]).insert(shape)

    # Set up an offscreen view with the layer styles
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("cell-box-visible", "false"), ("text-visible", "true"), ("text-font", "2"),
                       ("apply-text-trans", "true"), ("text-color", TEXT_COLOUR)):
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, fill, frame, dither) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.dither_pattern = dither
        properties.frame_color = frame
        properties.fill_color = fill if fill is not None else frame
        properties.width = 2 if name in ("die", "core") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Save the picture
    view.zoom_box(target)
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, target, False)
    say(f"wrote {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
