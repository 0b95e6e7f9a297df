#!/usr/bin/env python3
"""Cell area by floorplan channel."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                / "platforms" / "asap7"))
LEF_PATTERNS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram*.lef",
                "fakeregfile*.lef")
ROTATED = {"E", "W", "FE", "FW"}
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
CLASSES = (
    ("spare", re.compile(r"^spare_")),
    ("clock", re.compile(r"^(clkbuf|clknet|clkload|cfg_clk_delay)")),
    ("hold", re.compile(r"^hold\d+$")),
    # Repair makes the remap cells too, so they count with its buffers.
    ("repair", re.compile(r"^(rebuffer|split|remap|load_slew|wire|max_length|max_cap|fanout)\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
)
EPSILON = 1e-6


def fail(message):
    print(f"channel_area: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"channel_area: {message}", file=sys.stderr)


# Library views

def read_lef(paths):
    """Return ({master: (width, height, class)}, {site: (width, height)})."""
    masters, sites = {}, {}
    for path in paths:
        kind = name = None
        size = macro_class = None
        properties = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] in ("MACRO", "SITE") and len(words) > 1 and kind is None:
                kind, name, size, macro_class = words[0], words[1], None, None
            elif kind and words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif kind == "MACRO" and words[0] == "CLASS" and macro_class is None:
                macro_class = words[1]
            elif kind and words[:2] == ["END", name]:
                if size is None:
                    fail(f"{path}: {name} has no SIZE")
                if kind == "MACRO":
                    masters[name] = (size[0], size[1], macro_class or "CORE")
                else:
                    sites[name] = size
                kind = name = None
    return masters, sites


def default_lefs(folder):
    paths = []
    for pattern in LEF_PATTERNS:
        found = sorted(Path(folder).glob(pattern))
        if not found:
            fail(f"no {pattern} in {folder}")
        paths += found
    return paths


# Layout

def def_statements(path):
    """Yield (section, words) for each statement, sections being None outside one."""
    section, buffer = None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS", "PINS", "VIAS",
                                "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS"):
                    section = words[0]
                    continue
                buffer += words
                if words[-1] == ";":
                    yield None, buffer
                    buffer = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section, buffer = None, []
                continue
            if section not in ("COMPONENTS", "BLOCKAGES"):
                continue
            buffer += words
            if words[-1] == ";":
                yield section, buffer
                buffer = []


def numbers(words):
    return [int(word) for word in words if re.fullmatch(r"-?\d+", word)]


def read_def(path):
    layout = {"units": 1000, "die": None, "rows": [], "components": [], "blockages": []}
    for section, words in def_statements(path):
        if section is None and words[0] == "UNITS":
            layout["units"] = int(words[3])
        elif section is None and words[0] == "DIEAREA":
            values = numbers(words)
            xs, ys = values[0::2], values[1::2]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif section is None and words[0] == "ROW":
            site, x, y = words[2], int(words[3]), int(words[4])
            count, step = 1, 0
            if "DO" in words:
                index = words.index("DO")
                count, step = int(words[index + 1]), int(words[index + 5])
            layout["rows"].append((words[1], site, x, y, count, step))
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", " ".join(words))
            if not match:
                fail(f"component {name} is not placed")
            layout["components"].append((name, master, int(match.group(2)), int(match.group(3)), match.group(4)))
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            values = numbers(words[words.index("RECT"):])
            for index in range(0, len(values) - 3, 4):
                layout["blockages"].append(tuple(values[index:index + 4]))
    if layout["die"] is None or not layout["rows"] or not layout["components"]:
        fail(f"{path} lacks a DIEAREA, rows or components")
    return layout


# Unit of each cell

def unit_of(name):
    first = re.split(r"[./]", name, maxsplit=1)
    for label, pattern in CLASSES:
        if pattern.match(first[0]):
            return label
    return first[0] if len(first) > 1 else "top level"


# Geometry

def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > EPSILON and height > EPSILON else 0.0


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def covered(span, intervals):
    """Length of span covered by the union of the intervals."""
    low, high = span
    total, reach = 0.0, low
    for start, end in sorted(intervals):
        start, end = max(start, reach), min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def macro_roles(macros):
    """Group the macro boxes by the first level of the instance name."""
    roles = {}
    for name, box in macros.items():
        role = re.split(r"[./]", name, maxsplit=1)[0].removeprefix("u_")
        roles.setdefault(role, []).append(box)
    needed = ["symbol_buffer_0", "symbol_buffer_1", "symbol_buffer_2", "bank_0", "bank_1", "bank_2", "bank_3",
              "twiddle_table", "tone_table"]
    missing = [role for role in needed if role not in roles]
    unknown = sorted(set(roles) - set(needed))
    if missing or unknown:
        fail(f"macros do not fit the channel plan: missing {missing}, unknown {unknown}")
    for role in needed[:7]:
        if len(roles[role]) != 1:
            fail(f"{len(roles[role])} macros for {role}")
    return roles


def channels(core, roles):
    """Return [(key, description, rectangles)] that tile the core around the macros."""
    core_x0, core_y0, core_x1, core_y1 = core
    sb0, sb1, sb2 = (roles[f"symbol_buffer_{index}"][0] for index in range(3))
    bank = [roles[f"bank_{index}"][0] for index in range(4)]
    west_x0, west_x1 = min(bank[0][0], bank[2][0]), max(bank[0][2], bank[2][2])
    east_x0, east_x1 = min(bank[1][0], bank[3][0]), max(bank[1][2], bank[3][2])
    south_y0, south_y1 = min(bank[2][1], bank[3][1]), max(bank[2][3], bank[3][3])
    north_y0, north_y1 = min(bank[0][1], bank[1][1]), max(bank[0][3], bank[1][3])
    twiddle_x = max(box[0] for box in roles["twiddle_table"])
    column_x0, column_x1 = min(sb0[0], sb1[0]), max(sb0[2], sb1[2])

    # Cut the columns west to east up to the bank top, then the band above the banks
    # Where one twiddle macro is narrower than the other, the strip in front of it counts as multiplier channel.
    plan = [
        ("west", "west strip, core edge to SB0 and SB1", [(core_x0, core_y0, column_x0, core_y1)]),
        ("sb_column", "between SB0 and SB1, and their column's ends at the core edge",
         [(column_x0, core_y0, column_x1, sb1[1]), (column_x0, sb1[3], column_x1, sb0[1]),
          (column_x0, sb0[3], column_x1, core_y1)]),
        ("buffer", "buffer channel, SB0 and SB1 to SB2, whole height", [(column_x1, core_y0, sb2[0], core_y1)]),
        ("above_sb2", "above SB2", [(sb2[0], core_y0, sb2[2], sb2[1]), (sb2[0], sb2[3], sb2[2], core_y1)]),
        ("peak", "peak channel, SB2 to banks 0 and 2, up to the bank top", [(sb2[2], core_y0, west_x0, north_y1)]),
        ("south", "south of banks 2 and 3", [(west_x0, core_y0, east_x1, south_y0)]),
        ("permutation", "permutation channel, between the bank columns",
         [(west_x1, south_y0, east_x0, south_y1), (west_x1, north_y0, east_x0, north_y1)]),
        ("butterfly", "butterfly row, between the bank pairs", [(west_x0, south_y1, east_x1, north_y0)]),
        ("multiplier", "multiplier channel, banks 1 and 3 to the twiddle macros, up to the bank top",
         [(east_x1, core_y0, twiddle_x, north_y1)]),
        ("east", "east column around the twiddle macros, up to the bank top",
         [(twiddle_x, core_y0, core_x1, north_y1)]),
        ("north", "north strip, above the peak channel and the banks", [(sb2[2], north_y1, east_x1, core_y1)]),
        ("gradient", "north-east, west of and below the tone table", [(east_x1, north_y1, core_x1, core_y1)]),
    ]

    # Check that the rectangles and the macros outside them tile the core
    rectangles = []
    for key, _, boxes in plan:
        for box in boxes:
            if box[2] < box[0] - EPSILON or box[3] < box[1] - EPSILON:
                fail(f"channel {key} has an inverted rectangle {box}: the macros are not in the planned order")
            for other_key, other in rectangles:
                if overlap(box, other) > EPSILON:
                    fail(f"channels {key} and {other_key} overlap")
            rectangles.append((key, box))
    tiled = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in rectangles)
    for boxes in roles.values():
        for box in boxes:
            tiled += (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, other) for _, other in rectangles)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    if abs(tiled - core_area) > 1e-6 * core_area:
        fail(f"channels cover {tiled:.3f} um2 of a {core_area:.3f} um2 core")
    return plan


# Measure

def measure(layout, masters, sites):
    units = layout["units"]
    die = tuple(value / units for value in layout["die"])

    # Find the rows and the core they span
    rows = []
    for name, site, x, y, count, step in layout["rows"]:
        if site not in sites:
            fail(f"row {name} uses site {site}, which no LEF defines")
        width, height = sites[site]
        x0, y0 = x / units, y / units
        rows.append((x0, y0, x0 + (count - 1) * step / units + width, y0 + height))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))

    # Sort the components into macros, taps and cells
    macros, cells, taps = {}, [], []
    missing = sorted({master for _, master, *_ in layout["components"] if master not in masters})
    if missing:
        fail(f"{len(missing)} masters have no LEF view: {', '.join(missing[:5])}")
    for name, master, x, y, orient in layout["components"]:
        width, height, macro_class = masters[master]
        if orient in ROTATED:
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if macro_class == "BLOCK":
            macros[name] = (master, orient, box)
        elif TAP.match(master):
            taps.append(box)
        elif not FILL.match(master):
            cells.append((name, master, box, width * height))
    roles = macro_roles({name: entry[2] for name, entry in macros.items()})
    plan = channels(core, roles)
    macro_boxes = [entry[2] for entry in macros.values()]

    # Sum the free rows of each channel
    # A row counts where its centre line lies, like a cell by its centre, and loses what macros, taps and
    # placement blockages cover.
    blockages = [tuple(value / units for value in box) for box in layout["blockages"]]
    taps_by_row = {}
    for box in taps:
        taps_by_row.setdefault(round(box[1] * units), []).append(box)
    stats = {key: {"area": 0.0, "rows": 0.0, "free": 0.0, "cells": 0, "cell_area": 0.0, "units": {}}
             for key, _, _ in plan}
    for key, _, boxes in plan:
        for box in boxes:
            stats[key]["area"] += (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, other)
                                                                              for other in macro_boxes)
    for row in rows:
        middle = (row[1] + row[3]) / 2
        solid = [(box[0], box[2]) for box in macro_boxes if box[1] <= middle < box[3]]
        blocked = solid + [(box[0], box[2]) for box in blockages if box[1] <= middle < box[3]]
        blocked += [(box[0], box[2]) for box in taps_by_row.get(round(row[1] * units), [])]
        for key, _, boxes in plan:
            for box in boxes:
                if not box[1] <= middle < box[3]:
                    continue
                span = (max(row[0], box[0]), min(row[2], box[2]))
                if span[1] <= span[0]:
                    continue
                height = row[3] - row[1]
                length = span[1] - span[0]
                stats[key]["rows"] += (length - covered(span, solid)) * height
                stats[key]["free"] += (length - covered(span, blocked)) * height

    # Assign each cell by its centre
    for name, master, box, area in cells:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for macro, (_, _, macro_box) in macros.items():
            if inside(macro_box, x, y):
                fail(f"cell {name} ({master}) lies on macro {macro}")
        key = next((key for key, _, boxes in plan if any(inside(rect, x, y) for rect in boxes)), None)
        if key is None:
            fail(f"cell {name} ({master}) at ({x:.3f}, {y:.3f}) lies outside the core")
        entry = stats[key]
        entry["cells"] += 1
        entry["cell_area"] += area
        unit = unit_of(name)
        entry["units"][unit] = entry["units"].get(unit, 0.0) + area
    return {"die": die, "core": core, "macros": macros, "plan": plan, "stats": stats, "cells": cells,
            "taps": len(taps), "blockages": blockages}


# Report

def report(result, command, source):
    die, core, stats, plan = result["die"], result["core"], result["stats"], result["plan"]
    lines = [f"# Generated by {command}",
             ""]
    lines.append(f"die     ({die[0]:.3f}, {die[1]:.3f}) ({die[2]:.3f}, {die[3]:.3f})")
    lines.append(f"core    ({core[0]:.3f}, {core[1]:.3f}) ({core[2]:.3f}, {core[3]:.3f}), "
                 f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, from the rows")
    lines.append(f"margins west {core[0] - die[0]:.3f}, south {core[1] - die[1]:.3f}, "
                 f"east {die[2] - core[2]:.3f}, north {die[3] - core[3]:.3f} um")
    lines.append(f"blockages {len(result['blockages'])} placement, taps {result['taps']}")
    lines.append("")

    # List the macros
    lines.append("macro                          master              orient        x0        y0        x1        y1")
    macro_area = 0.0
    for name, (master, orient, box) in sorted(result["macros"].items()):
        macro_area += (box[2] - box[0]) * (box[3] - box[1])
        lines.append(f"{name:<30} {master:<19} {orient:<6} {box[0]:9.3f} {box[1]:9.3f} {box[2]:9.3f} {box[3]:9.3f}")
    lines.append(f"macro area {macro_area:.1f} um2")
    lines.append("")

    # List the channels
    lines.append("channel      area_um2   rows_um2   free_um2   cells  cell_um2  density  rectangles (x0 y0 x1 y1)")
    for key, description, boxes in plan:
        entry = stats[key]
        density = f"{entry['cell_area'] / entry['free']:7.3f}" if entry["free"] > EPSILON else "      -"
        rectangles = ", ".join("(%.3f %.3f %.3f %.3f)" % box for box in boxes)
        lines.append(f"{key:<12} {entry['area']:9.1f} {entry['rows']:10.1f} {entry['free']:10.1f} "
                     f"{entry['cells']:7d} {entry['cell_area']:9.1f}  {density}  {rectangles}")
    total = {name: sum(stats[key][name] for key, _, _ in plan) for name in ("area", "rows", "free", "cells", "cell_area")}
    density = total["cell_area"] / total["free"] if total["free"] > EPSILON else 0.0
    lines.append(f"{'all':<12} {total['area']:9.1f} {total['rows']:10.1f} {total['free']:10.1f} "
                 f"{total['cells']:7d} {total['cell_area']:9.1f}  {density:7.3f}")
    lines.append("")
    for key, description, _ in plan:
        lines.append(f"{key:<12} {description}")
    lines.append("")

    # Tabulate the units by channel
    unit_totals = {}
    for entry in stats.values():
        for unit, area in entry["units"].items():
            unit_totals[unit] = unit_totals.get(unit, 0.0) + area
    keys = [key for key, _, _ in plan]
    widths = [max(8, len(key)) for key in keys]
    lines.append("cell area by unit and channel (um2)")
    lines.append(f"{'unit':<18} {'all':>8} " + " ".join(f"{key:>{width}}" for key, width in zip(keys, widths)))
    for unit in sorted(unit_totals, key=lambda unit: -unit_totals[unit]):
        values = " ".join(f"{stats[key]['units'].get(unit, 0.0):{width}.1f}" for key, width in zip(keys, widths))
        lines.append(f"{unit:<18} {unit_totals[unit]:8.1f} {values}")
    values = " ".join(f"{stats[key]['cell_area']:{width}.1f}" for key, width in zip(keys, widths))
    lines.append(f"{'all':<18} {sum(unit_totals.values()):8.1f} {values}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Report the standard-cell area in each floorplan channel.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", action="append", type=Path, help="LEF file, repeated; the platform's by default")
    parser.add_argument("--lef-dir", type=Path, default=PLATFORM / "lef")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    # Read the views and the layout
    lefs = args.lef or default_lefs(args.lef_dir)
    for path in lefs:
        if not path.is_file():
            fail(f"no LEF file {path}")
    progress(f"reading {len(lefs)} LEF files")
    masters, sites = read_lef(lefs)
    if not args.def_file.is_file():
        fail(f"no layout {args.def_file}")
    progress(f"reading {args.def_file}")
    layout = read_def(args.def_file)
    progress(f"{len(layout['components'])} components, {len(layout['rows'])} rows")

    # Measure and report
    result = measure(layout, masters, sites)
    progress(f"{len(result['macros'])} macros, {len(result['cells'])} cells in {len(result['plan'])} channels")
    command = "python3 " + " ".join(sys.argv)
    text = report(result, command, str(args.def_file))
    if args.out:
        args.out.write_text(text)
        progress(f"wrote {args.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
