#!/usr/bin/env python3
"""Congestion at the macro pin faces"""

import argparse
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

FACES = ("west", "east", "south", "north")
EDGE_TOLERANCE = 0.05
NEAR_FULL = 0.9

# Heat map colours by usage over capacity, between the stops
STOPS = ((0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.75, (230, 220, 40)), (0.9, (240, 140, 20)),
         (1.0, (200, 20, 20)))
OVER = (230, 0, 230)
MACRO = (110, 110, 110)
OUTSIDE = (0, 0, 0)
BAND = (255, 255, 255)


def fail(message):
    print(f"congestion: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"congestion: {message}", file=sys.stderr)


# Grid file

def read_grid(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no grid file {path}")
    grid = {"units": None, "core": None, "layers": [], "macros": {}, "gcells": [], "end": None}
    pin_count = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if grid["end"] is not None:
            fail(f"{path}:{number}: a line after the end line")
        key = words[0]
        try:
            if key == "units" and len(words) == 2:
                grid["units"] = int(words[1])
            elif key == "core" and len(words) == 5:
                grid["core"] = tuple(int(word) for word in words[1:])
            elif key == "layers" and len(words) > 1 and len(words) % 2 == 1:
                grid["layers"] = list(zip(words[1::2], words[2::2]))
                if any(direction not in ("H", "V") for _, direction in grid["layers"]):
                    raise ValueError(line)
            elif key == "macro" and len(words) == 9:
                role, name, master, orient = words[1:5]
                grid["macros"][name] = {"role": None if role == "-" else role, "master": master, "orient": orient,
                                        "box": tuple(int(word) for word in words[5:]), "pins": []}
            elif key == "pin" and len(words) == 7 and words[1] in grid["macros"]:
                grid["macros"][words[1]]["pins"].append((words[2], tuple(int(word) for word in words[3:])))
                pin_count += 1
            elif key == "gcell" and grid["layers"] and len(words) == 5 + 4 * len(grid["layers"]):
                values = [float(word) for word in words[5:]]
                if any(not 0 <= value < float("inf") for value in values):
                    raise ValueError(line)
                grid["gcells"].append((tuple(int(word) for word in words[1:5]), *(values[start::4]
                                                                                  for start in range(4))))
            elif key == "end" and len(words) == 7 and words[2::2] == ["macros", "pins", "gcells"]:
                grid["end"] = (int(words[1]), int(words[3]), int(words[5]))
            else:
                raise ValueError(line)
        except ValueError:
            fail(f"{path}:{number}: cannot read: {line.strip()}")
    if grid["end"] is None:
        fail(f"{path} has no end line, so it was cut short")
    counts = (len(grid["macros"]), pin_count, len(grid["gcells"]))
    if counts != grid["end"]:
        fail(f"{path} holds {counts} macros, pins and gcells, its end line says {grid['end']}")
    if grid["units"] is None or grid["core"] is None or not grid["layers"] or not grid["gcells"]:
        fail(f"{path} lacks units, core, layers or gcells")
    return scaled(grid)


def scaled(grid):
    """Turn database units into microns."""
    units = float(grid["units"])

    def box(values):
        return tuple(value / units for value in values)

    grid["core"] = box(grid["core"])
    for macro in grid["macros"].values():
        macro["box"] = box(macro["box"])
        macro["pins"] = [(name, box(values)) for name, values in macro["pins"]]
    grid["gcells"] = [(box(bounds), *values) for bounds, *values in grid["gcells"]]
    return grid


# Faces and bands

def pin_face(macro_box, pin_box):
    gaps = {"west": pin_box[0] - macro_box[0], "east": macro_box[2] - pin_box[2],
            "south": pin_box[1] - macro_box[1], "north": macro_box[3] - pin_box[3]}
    face = min(FACES, key=lambda name: gaps[name])
    return face if gaps[face] <= EDGE_TOLERANCE else None


def faces(name, macro):
    """Return the faces of a macro that hold signal pins, with their pin counts, most pins first."""
    if not macro["pins"]:
        fail(f"macro {name} has no signal pins in the grid file")
    counts = Counter()
    for pin, box in macro["pins"]:
        face = pin_face(macro["box"], box)
        if face is None:
            fail(f"pin {pin} of {name} lies on no edge of the macro")
        counts[face] += 1
    return counts.most_common()


def band_box(macro_box, face, depth):
    x0, y0, x1, y1 = macro_box
    return {"west": (x0 - depth, y0, x0, y1), "east": (x1, y0, x1 + depth, y1),
            "south": (x0, y0 - depth, x1, y0), "north": (x0, y1, x1, y1 + depth)}[face]


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def centre(bounds):
    return (bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2


def open_gcells(grid):
    """Indices of the gcells whose centre is in the core and in no macro."""
    boxes = [macro["box"] for macro in grid["macros"].values()]
    chosen = []
    for index, (bounds, *_) in enumerate(grid["gcells"]):
        x, y = centre(bounds)
        if inside(grid["core"], x, y) and not any(inside(box, x, y) for box in boxes):
            chosen.append(index)
    return chosen


def beside(bounds, box):
    """Whether a gcell touches a macro box or lies within one gcell of it."""
    width, height = bounds[2] - bounds[0], bounds[3] - bounds[1]
    return (bounds[0] < box[2] + width and box[0] - width < bounds[2] and bounds[1] < box[3] + height
            and box[1] - height < bounds[3])


def check_routes(grid):
    """Count the gcell edges where the route and the route without nets differ in capacity or read less used
    after routing, which only a macro beside them may cause."""
    boxes = [macro["box"] for macro in grid["macros"].values()]
    widened = fewer = 0
    for bounds, capacities, routed, standards, blocked in grid["gcells"]:
        for position, (capacity, used, standard, held) in enumerate(zip(capacities, routed, standards, blocked)):
            if capacity == standard and used >= held:
                continue
            if not any(beside(bounds, box) for box in boxes):
                layer = grid["layers"][position][0]
                fail(f"{layer} at {bounds[0]:.2f} {bounds[1]:.2f} um reads capacity {capacity:g} and usage {used:g} "
                     f"after routing, {standard:g} and {held:g} without nets, away from every macro, so the two "
                     "routes were not set alike")
            widened += capacity > standard
            fewer += used < held
    return widened, fewer


# Figures

def figures(grid, indices):
    """Worst and mean wire usage over the tracks left free, by layer, by direction and over all layers."""
    names = [name for name, _ in grid["layers"]]
    groups = {name: [position] for position, name in enumerate(names)}
    groups["horizontal"] = [position for position, (_, direction) in enumerate(grid["layers"]) if direction == "H"]
    groups["vertical"] = [position for position, (_, direction) in enumerate(grid["layers"]) if direction == "V"]
    groups["all"] = list(range(len(names)))
    result = {}
    for group, positions in groups.items():
        if not positions:
            continue
        worst, where = -1.0, None
        demand = free = used = capacity = 0.0
        full = near = counted = widened = 0
        for index in indices:
            bounds, capacities, routed, standards, blocked = grid["gcells"][index]
            for position in positions:
                used += routed[position]
                capacity += capacities[position]
                widened += capacities[position] > standards[position]
                wires = max(routed[position] - blocked[position], 0.0)
                room = standards[position] - blocked[position]
                if room <= 0 and wires == 0:
                    continue
                ratio = wires / room if room > 0 else float("inf")
                counted += 1
                demand += wires
                free += max(room, 0.0)
                full += ratio >= 1.0
                near += ratio >= NEAR_FULL
                if ratio > worst:
                    worst, where = ratio, (names[position], centre(bounds))
        if free <= 0 or capacity <= 0:
            fail(f"no free track on {group} in {len(indices)} gcells")
        result[group] = {"worst": worst, "where": where, "mean": demand / free, "full": full,
                         "near": near / counted, "demand": demand, "free": free, "used": used / capacity,
                         "widened": widened}
    return result


def die_wires(grid):
    """Routed less blocked usage by layer over every gcell, pin faces unclipped."""
    totals = {name: 0.0 for name, _ in grid["layers"]}
    for _, _, routed, _, blocked in grid["gcells"]:
        for (name, _), used, held in zip(grid["layers"], routed, blocked):
            totals[name] += used - held
    return totals


def summary(label, result, count, span):
    every = result["all"]
    text = f"{label}: worst {every['worst']:.2f} ({every['where'][0]}), mean {every['mean']:.2f} ({span})"
    for group in ("horizontal", "vertical"):
        if group in result:
            text += f", {group} {result[group]['worst']:.2f} / {result[group]['mean']:.2f}"
    text += f", {every['full']} full"
    if every["widened"]:
        text += f", {every['widened']} widened"
    return text + f", {count} gcells"


def measure(grid, depth):
    """Return [(label, role, face, pins, band, indices, figures)] for each pin face, then the core."""
    open_list = open_gcells(grid)
    if not open_list:
        fail("no gcell of the core lies outside the macros")
    rows = []
    roles = sorted((macro["role"], name) for name, macro in grid["macros"].items() if macro["role"])
    if not roles:
        fail("no macro in the grid file has a role")
    for role, name in roles:
        macro = grid["macros"][name]
        for face, pins in faces(name, macro):
            band = band_box(macro["box"], face, depth)
            indices = [index for index in open_list if inside(band, *centre(grid["gcells"][index][0]))]
            if not indices:
                fail(f"the {face} band of {role} holds no gcell in the core outside the macros")
            label = f"{role} {face} face, {depth:g} um band"
            rows.append((label, role, face, pins, band, indices, figures(grid, indices)))
    rows.append(("core outside the macros", "core", "-", 0, grid["core"], open_list, figures(grid, open_list)))
    return rows


# Report

def write_report(path, source, grid, rows, depth, widened, fewer):
    names = [name for name, _ in grid["layers"]]
    lines = [f"# Congestion at the macro pin faces, from {source}",
             f"# Band: {depth:g} um in front of each face that holds signal pins, over the face's length, as the "
             "gcells whose centre lies in the core and in no macro",
             "# Figures: wire tracks over the tracks left free of blockages and of the share kept back by the layer "
             "adjustments in the grid without nets, so 1.00 is a full gcell edge; 'used' is the route's own usage "
             "over its capacity, blocked and kept tracks counted as used",
             f"# {fewer} gcell edges beside macros read less used after routing than without nets, as at a pin face, "
             "and count 0 wires",
             f"# {widened} gcell edges beside macros have more capacity in the route than without nets ('widened'); "
             "their wires are still set against the tracks of the grid without nets",
             "# Wire tracks over the die, to compare with the router's own congestion table: "
             + ", ".join(f"{name} {total:.0f}" for name, total in die_wires(grid).items()),
             f"{'band':<34} {'layer':<10} {'gcells':>7} {'worst':>6} {'mean':>6} {'>=0.9':>6} {'full':>5} "
             f"{'widened':>7} {'used':>6} {'wires':>8} {'free':>8}  worst at (um)"]
    for label, role, face, pins, band, indices, result in rows:
        name = label if role == "core" else f"{role} {face} ({pins} pins)"
        for group in names + ["horizontal", "vertical", "all"]:
            if group not in result:
                continue
            entry = result[group]
            layer, (x, y) = entry["where"]
            lines.append(f"{name:<34} {group:<10} {len(indices):>7} {entry['worst']:>6.2f} {entry['mean']:>6.2f} "
                         f"{entry['near']:>6.1%} {entry['full']:>5} {entry['widened']:>7} {entry['used']:>6.2f} "
                         f"{entry['demand']:>8.0f} "
                         f"{entry['free']:>8.0f}  {layer} {x:.2f} {y:.2f}")
        lines.append("")
    Path(path).write_text("\n".join(lines))


# Picture

def colour(ratio):
    if ratio > 1.0:
        return OVER
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def write_picture(path, grid, rows, scale):
    """Draw the horizontal layers left and the vertical ones right, north up, with each band framed in white."""
    xs = sorted({bounds[0] for bounds, *_ in grid["gcells"]})
    ys = sorted({bounds[1] for bounds, *_ in grid["gcells"]})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    open_set = set(open_gcells(grid))
    core = grid["core"]
    panels = []
    for direction in ("H", "V"):
        positions = [position for position, (_, kind) in enumerate(grid["layers"]) if kind == direction]
        cells = [[OUTSIDE] * len(xs) for _ in ys]
        for index, (bounds, _, routed, standards, blocked) in enumerate(grid["gcells"]):
            x, y = centre(bounds)
            if index in open_set:
                ratios = [max(routed[p] - blocked[p], 0) / (standards[p] - blocked[p]) for p in positions
                          if standards[p] > blocked[p]]
                shade = colour(max(ratios)) if ratios else OUTSIDE
            else:
                shade = MACRO if inside(core, x, y) else OUTSIDE
            cells[row[bounds[1]]][column[bounds[0]]] = shade
        for _, role, _, _, _, indices, _ in rows:
            if role == "core":
                continue
            spots = {(column[grid["gcells"][index][0][0]], row[grid["gcells"][index][0][1]]) for index in indices}
            for i, j in spots:
                if any((i + di, j + dj) not in spots for di, dj in ((1, 0), (-1, 0), (0, 1), (0, -1))):
                    cells[j][i] = BAND
        panels.append(cells)

    # Lay out the panels with a gap, and a colour bar from 0 to 1.2 below
    gap = 4 * scale
    width = 2 * len(xs) * scale + gap
    bar = 6 * scale
    height = len(ys) * scale + gap + bar
    image = []
    for j in reversed(range(len(ys))):
        line = bytearray()
        for number, cells in enumerate(panels):
            for shade in cells[j]:
                line += bytes(shade) * scale
            if number == 0:
                line += bytes(OUTSIDE) * gap
        image += [line] * scale
    image += [bytearray(bytes(OUTSIDE) * width)] * gap
    scale_line = bytearray()
    for i in range(width):
        scale_line += bytes(colour(1.2 * i / (width - 1)))
    image += [scale_line] * bar
    write_png(path, width, height, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grid", help="grid file of flow/congestion.tcl")
    parser.add_argument("--band", type=float, default=10.0, help="depth of the band in front of a face, um")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--picture", help="PNG heat map")
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell in the picture")
    args = parser.parse_args()
    if args.band <= 0:
        fail(f"band depth {args.band} um")

    grid = read_grid(args.grid)
    span = f"{grid['layers'][0][0]}..{grid['layers'][-1][0]}"
    progress(f"read {len(grid['gcells'])} gcells on {span} and {len(grid['macros'])} macros from {args.grid}")
    widened, fewer = check_routes(grid)
    rows = measure(grid, args.band)
    for label, _, _, _, _, indices, result in rows:
        print(f"congestion: {summary(label, result, len(indices), span)}", flush=True)

    if args.out:
        write_report(args.out, args.grid, grid, rows, args.band, widened, fewer)
        progress(f"wrote {args.out}")
    if args.picture:
        write_picture(args.picture, grid, rows, args.scale)
        progress(f"wrote {args.picture}")


if __name__ == "__main__":
    main()
