#!/usr/bin/env python3
"""Abstract against layout check."""

import argparse
import os
import re
import sys
import time
from decimal import Decimal, InvalidOperation
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
NAME = "check_abstract"
EDGES = ("west", "east", "south", "north")
METAL = re.compile(r"^M(\d+)$")
TECH_VIA = re.compile(r"^VIA(\d)(\d|Pad)$")
SKIPPED_SECTIONS = {"COMPONENTS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "SCANCHAINS",
                    "STYLES", "PINPROPERTIES", "SLOTS", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT"}
SKIPPED_STATEMENTS = {"ROW", "TRACKS", "GCELLGRID", "HISTORY", "TECHNOLOGY"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LIMIT = 12


class ParseError(Exception):
    pass


def say(message):
    print(f"{NAME}: {message}", flush=True)


def to_units(text, scale, where):
    """Turn a decimal number in microns into integer database units, or fail when it is off the grid."""
    try:
        value = Decimal(text) * scale
    except InvalidOperation:
        raise ParseError(f"{where}: '{text}' is not a number") from None
    if value != value.to_integral_value():
        raise ParseError(f"{where}: {text} um is not on the {Decimal(1) / scale} um grid")
    return int(value)


def to_int(text, where):
    try:
        return int(text)
    except ValueError:
        raise ParseError(f"{where}: '{text}' is not an integer") from None


def normal(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def microns(value, unit):
    return f"{Decimal(value) / unit:f}"


def rect_text(rect, unit):
    return "(" + " ".join(microns(value, unit) for value in rect) + ")"


# LEF

def read_lef(path, unit):
    """Read the macro of an abstract: size, pins with their ports, and obstructions."""
    lef = {"macro": None, "size": None, "origin": (0, 0), "foreign": None, "class": None, "pins": {}, "obs": {},
           "dbu": None}
    scale = Decimal(unit)
    block = []
    pin = port_layer = None
    obs_layer = None

    with open(path) as stream:
        lines = list(enumerate(stream, 1))
    for number, line in lines:
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        state = block[-1] if block else "top"

        def ended(count):
            if words[-1] != ";" or len(words) != count + 1:
                raise ParseError(f"{where}: cannot parse '{line.strip()}'")

        # Top level and units
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                ended(2)
            elif words == ["UNITS"]:
                block.append("units")
            elif words[0] == "MACRO" and len(words) == 2 and lef["macro"] is None:
                lef["macro"] = words[1]
                block.append("macro")
            elif words == ["END", "LIBRARY"]:
                block.append("done")
            else:
                raise ParseError(f"{where}: cannot parse '{line.strip()}'")
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                ended(3)
                lef["dbu"] = to_int(words[2], where)
            elif words == ["END", "UNITS"]:
                block.pop()
            else:
                raise ParseError(f"{where}: cannot parse '{line.strip()}'")

        # Macro header
        elif state == "macro":
            if words[0] == "FOREIGN":
                if len(words) == 3:
                    ended(2)
                    lef["foreign"] = (words[1], 0, 0)
                else:
                    ended(4)
                    lef["foreign"] = (words[1], to_units(words[2], scale, where), to_units(words[3], scale, where))
            elif words[0] == "CLASS":
                ended(len(words) - 1)
                lef["class"] = " ".join(words[1:-1])
            elif words[0] == "ORIGIN":
                ended(3)
                lef["origin"] = (to_units(words[1], scale, where), to_units(words[2], scale, where))
            elif words[0] == "SIZE":
                ended(4)
                if words[2] != "BY":
                    raise ParseError(f"{where}: cannot parse '{line.strip()}'")
                lef["size"] = (to_units(words[1], scale, where), to_units(words[3], scale, where))
            elif words[0] in ("SYMMETRY", "SITE"):
                ended(len(words) - 1)
            elif words[0] == "PIN" and len(words) == 2:
                if words[1] in lef["pins"]:
                    raise ParseError(f"{where}: pin {words[1]} appears twice")
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": [], "line": number}
                lef["pins"][pin["name"]] = pin
                block.append("pin")
            elif words == ["OBS"]:
                obs_layer = None
                block.append("obs")
            elif words == ["END", lef["macro"]]:
                block.pop()
            else:
                raise ParseError(f"{where}: cannot parse '{line.strip()}'")

        # Pins and their ports
        elif state == "pin":
            if words[0] in ("DIRECTION", "USE", "SHAPE"):
                ended(2)
                pin[words[0].lower()] = words[1]
            elif words == ["PORT"]:
                port_layer = None
                block.append("port")
            elif words == ["END", pin["name"]]:
                block.pop()
            else:
                raise ParseError(f"{where}: cannot parse '{line.strip()}'")
        elif state in ("port", "obs"):
            if words[0] == "LAYER":
                ended(2)
                if state == "port":
                    port_layer = words[1]
                else:
                    obs_layer = words[1]
                    lef["obs"].setdefault(obs_layer, [])
            elif words[0] == "RECT":
                ended(5)
                layer = port_layer if state == "port" else obs_layer
                if layer is None:
                    raise ParseError(f"{where}: RECT before any LAYER")
                rect = normal(*(to_units(word, scale, where) for word in words[1:5]))
                if state == "port":
                    pin["rects"].append((layer, rect))
                else:
                    lef["obs"][layer].append(rect)
            elif words == ["END"]:
                block.pop()
            else:
                raise ParseError(f"{where}: cannot parse '{line.strip()}'")
        else:
            raise ParseError(f"{where}: text after END LIBRARY")

    if block != ["done"]:
        raise ParseError(f"{path}: the file ends inside {block[-1] if block else 'the library'}")
    if lef["macro"] is None or lef["size"] is None:
        raise ParseError(f"{path}: no MACRO with a SIZE")
    return lef


# DEF

def statements(lines, section, where):
    """Yield the statements of a DEF section as (line, words) until its END line."""
    words, start = [], None
    for number, line in lines:
        if line.startswith("#"):
            continue
        parts = line.split()
        if not parts:
            continue
        if not words and parts[:2] == ["END", section]:
            return
        if start is None:
            start = number
        words += parts
        if words[-1] == ";":
            yield start, words
            words, start = [], None
    raise ParseError(f"{where}: section {section} has no END")


def point(words, index, where, previous=None):
    """Read '( x y [ext] )' at words[index], with '*' taking the previous value."""
    if words[index] != "(":
        raise ParseError(f"{where}: expected '(' and found '{words[index]}'")
    close = index + 3 if words[index + 3] == ")" else index + 4
    if words[close] != ")":
        raise ParseError(f"{where}: cannot parse the point at '{' '.join(words[index:index + 5])}'")
    values = []
    for axis, word in enumerate(words[index + 1:index + 3]):
        if word == "*":
            if previous is None:
                raise ParseError(f"{where}: '*' in the first point")
            values.append(previous[axis])
        else:
            values.append(to_int(word, where))
    return (values[0], values[1]), close + 1


def orient(rect, place, orientation):
    """Move a rectangle from a pin's own frame into the die frame."""
    x, y = place
    turns = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u),
             "E": lambda u, v: (v, -u), "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
             "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}[orientation]
    x1, y1 = turns(rect[0], rect[1])
    x2, y2 = turns(rect[2], rect[3])
    return normal(x1 + x, y1 + y, x2 + x, y2 + y)


def read_vias(lines, where):
    """Read the metal layers of each via, and the metal rectangles of those made by a rule or by rectangles."""
    vias = {}
    for number, words in statements(lines, "VIAS", where):
        at = f"{where}:{number}"
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{at}: cannot parse the via '{' '.join(words[:6])}'")
        layers, rects, rule, polygon, index = set(), {}, {}, False, 2
        while index < len(words) - 1:
            if words[index] != "+":
                raise ParseError(f"{at}: cannot parse the via {words[1]} at '{words[index]}'")
            keyword = words[index + 1]
            if keyword == "LAYERS":
                rule["layers"] = (words[index + 2], words[index + 4])
                layers.update(rule["layers"])
                index += 5
            elif keyword == "RECT":
                layer = words[index + 2]
                low, index = point(words, index + 3, at)
                high, index = point(words, index, at)
                layers.add(layer)
                rects.setdefault(layer, []).append(normal(*low, *high))
            elif keyword == "POLYGON":
                layers.add(words[index + 2])
                polygon = True
                index += 3
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[keyword] = [to_int(word, at) for word in words[index + 2:index + 4]]
                index += 4
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = [to_int(word, at) for word in words[index + 2:index + 6]]
                index += 6
            elif keyword in ("VIARULE", "PATTERN", "MASK"):
                index += 2
            else:
                raise ParseError(f"{at}: cannot parse the via {words[1]} at '+ {keyword}'")
            while index < len(words) - 1 and words[index] != "+":
                index += 1

        # Size the metal of a rule via from its cut array, enclosures and offsets
        # An odd cut array is rounded outward by half a unit, which only widens the metal.
        if "layers" in rule:
            if not {"CUTSIZE", "CUTSPACING", "ROWCOL"} <= set(rule):
                raise ParseError(f"{at}: the via {words[1]} lacks its cut size, spacing or rows and columns")
            (cut_x, cut_y), (space_x, space_y), (rows, columns) = rule["CUTSIZE"], rule["CUTSPACING"], rule["ROWCOL"]
            enclosure = rule.get("ENCLOSURE", [0, 0, 0, 0])
            offset = rule.get("OFFSET", [0, 0, 0, 0])
            origin_x, origin_y = rule.get("ORIGIN", [0, 0])
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            for side, layer in enumerate(rule["layers"]):
                grow_x, grow_y = enclosure[2 * side:2 * side + 2]
                shift_x, shift_y = offset[2 * side] + origin_x, offset[2 * side + 1] + origin_y
                rects.setdefault(layer, []).append(
                    (shift_x - (span_x + 1) // 2 - grow_x, shift_y - (span_y + 1) // 2 - grow_y,
                     shift_x + (span_x + 1) // 2 + grow_x, shift_y + (span_y + 1) // 2 + grow_y))
        metal = {layer for layer in layers if METAL.match(layer) or layer == "Pad"}
        known = None if polygon else {layer: rects[layer] for layer in metal if layer in rects}
        vias[words[1]] = {"layers": metal, "rects": known}
    return vias


def via_layers(name, vias, where):
    if name in vias:
        return vias[name]["layers"]
    match = TECH_VIA.match(name)
    if match:
        upper = "Pad" if match.group(2) == "Pad" else f"M{match.group(2)}"
        return {f"M{match.group(1)}", upper}
    raise ParseError(f"{where}: unknown via {name}")


def read_pins(lines, where, declared):
    pins = {}
    for number, words in statements(lines, "PINS", where):
        at = f"{where}:{number}"
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{at}: cannot parse the pin '{' '.join(words[:6])}'")
        pin = {"name": words[1], "net": None, "special": False, "direction": None, "use": "SIGNAL", "rects": [],
               "line": number}
        ports, shapes, index = [], None, 2
        while index < len(words) - 1:
            if words[index] != "+":
                raise ParseError(f"{at}: cannot parse the pin {pin['name']} at '{words[index]}'")
            keyword = words[index + 1]
            if keyword == "NET":
                pin["net"] = words[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                pin["special"] = True
                index += 2
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword == "PORT":
                shapes = []
                ports.append({"shapes": shapes, "place": None})
                index += 2
            elif keyword == "LAYER":
                if shapes is None:
                    shapes = []
                    ports.append({"shapes": shapes, "place": None})
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                low, index = point(words, index, at)
                high, index = point(words, index, at)
                shapes.append((layer, normal(*low, *high)))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                if not ports:
                    raise ParseError(f"{at}: pin {pin['name']} is placed before it has a shape")
                place, index = point(words, index + 2, at)
                if words[index] not in ORIENTS:
                    raise ParseError(f"{at}: pin {pin['name']} has no orientation")
                ports[-1]["place"] = (place, words[index])
                index += 1
            else:
                raise ParseError(f"{at}: cannot parse the pin {pin['name']} at '+ {keyword}'")
        for port in ports:
            if port["place"] is None:
                raise ParseError(f"{at}: pin {pin['name']} has a port that is not placed")
            place, orientation = port["place"]
            pin["rects"] += [(layer, orient(rect, place, orientation)) for layer, rect in port["shapes"]]
        if pin["name"] in pins:
            raise ParseError(f"{at}: pin {pin['name']} appears twice")
        pins[pin["name"]] = pin
    if len(pins) != declared:
        raise ParseError(f"{where}: PINS declares {declared} pins and lists {len(pins)}")
    return pins


def read_wiring(words, index, at, vias, special, layers, net):
    """Read one wiring statement from words[index] (ROUTED, NEW, ...) to the next '+' or ';'.

    For a special net, the wires, rectangles and placed vias are kept in net for their geometry.
    """
    layer = words[index + 1]
    index += 2
    width = None
    if special:
        width = to_int(words[index], at)
        index += 1
        while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
    else:
        if words[index] == "TAPER":
            index += 1
        elif words[index] == "TAPERRULE":
            index += 2
        if words[index] == "STYLE":
            index += 2
    layers.add(layer)
    previous = None
    while True:
        word = words[index]
        if word == "(":
            current, index = point(words, index, at, previous)
            if special and previous is not None and width is not None:
                net["stripes"].append((layer, previous, current, width))
            previous = current
        elif word == "RECT":
            corners, index = index + 1, index + 7
            if words[corners] != "(" or words[corners + 5] != ")":
                raise ParseError(f"{at}: cannot parse the RECT at '{' '.join(words[corners:corners + 6])}'")
            values = [to_int(value, at) for value in words[corners + 1:corners + 5]]
            if special:
                if previous is None:
                    raise ParseError(f"{at}: RECT on {layer} before any point")
                net["rects"].append((layer, normal(values[0] + previous[0], values[1] + previous[1],
                                                   values[2] + previous[0], values[3] + previous[1])))
        elif word == "VIRTUAL":
            previous, index = point(words, index + 1, at, previous)
        elif word == "MASK":
            index += 2
        elif word in ("+", ";", "NEW"):
            if previous is None:
                raise ParseError(f"{at}: wiring on {layer} without a point")
            return index
        else:
            layers.update(via_layers(word, vias, at))
            if previous is None:
                raise ParseError(f"{at}: via {word} before any point")
            index += 1
            orientation, array = "N", (1, 1, 0, 0)
            if words[index] in ORIENTS:
                orientation = words[index]
                index += 1
            if special and words[index] == "DO":
                if words[index + 2] != "BY" or words[index + 4] != "STEP":
                    raise ParseError(f"{at}: cannot parse the via array at '{' '.join(words[index:index + 7])}'")
                array = tuple(to_int(words[index + offset], at) for offset in (1, 3, 5, 6))
                index += 7
            if special:
                net["vias"].append((word, previous, orientation, array))
    return index


def read_nets(lines, section, where, declared, vias):
    """Read the routing layers of every net, and the wires, rectangles and vias of the special nets."""
    special = section == "SPECIALNETS"
    layers, nets = set(), {}
    for number, words in statements(lines, section, where):
        at = f"{where}:{number}"
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"{at}: cannot parse the net '{' '.join(words[:6])}'")
        net = {"use": "SIGNAL", "stripes": [], "rects": [], "vias": []}
        index = 2
        while words[index] == "(":
            close = words.index(")", index)
            index = close + 1
        while index < len(words) - 1:
            word = words[index]
            keyword = words[index + 1] if word == "+" else word
            if keyword in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                start = index + 1 if word == "+" else index
                index = read_wiring(words, start, at, vias, special, layers, net)
            elif word == "+" and keyword == "SHIELD" and special:
                index = read_wiring(words, index + 2, at, vias, special, layers, net)
            elif word == "+" and keyword == "USE":
                net["use"] = words[index + 2]
                index += 3
            elif word == "+" and keyword in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                                             "ESTCAP", "VOLTAGE", "SHIELDNET"):
                index += 3
            elif word == "+" and keyword == "RECT" and special:
                layer = words[index + 2]
                layers.add(layer)
                low, index = point(words, index + 3, at)
                high, index = point(words, index, at)
                net["rects"].append((layer, normal(*low, *high)))
            else:
                raise ParseError(f"{at}: cannot parse the net {words[1]} at '{' '.join(words[index:index + 3])}'")
        nets[words[1]] = net
    if len(nets) != declared:
        raise ParseError(f"{where}: {section} declares {declared} nets and lists {len(nets)}")
    return nets, layers


def read_def(path):
    """Read the outline, vias, pins, special nets and routed layers of a DEF."""
    design = {"name": None, "unit": None, "die": None, "pins": None, "nets": {}, "layers": set(),
              "signal_layers": set(), "vias": {}}
    vias = {}
    with open(path) as stream:
        lines = enumerate(stream, 1)
        words, start = [], None
        for number, line in lines:
            parts = line.split()
            if not parts or parts[0].startswith("#"):
                continue

            # Skip sections the check does not read
            if not words and parts[0] in SKIPPED_SECTIONS:
                for _, skipped in lines:
                    if skipped.split()[:2] == ["END", parts[0]]:
                        break
                else:
                    raise ParseError(f"{path}: section {parts[0]} has no END")
                continue
            if start is None:
                start = number
            words += parts
            if words[-1] != ";" and words != ["END", "DESIGN"]:
                continue
            at = f"{path}:{start}"
            statement, words, start = words, [], None
            keyword = statement[0]

            # Header and sections
            if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS") and len(statement) == 3:
                pass
            elif keyword == "DESIGN" and len(statement) == 3:
                design["name"] = statement[1]
            elif statement[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(statement) == 5:
                design["unit"] = to_int(statement[3], at)
            elif keyword == "DIEAREA":
                corners, index = [], 1
                while statement[index] == "(":
                    corner, index = point(statement, index, at)
                    corners.append(corner)
                xs = sorted({x for x, _ in corners})
                ys = sorted({y for _, y in corners})
                if statement[index] != ";" or len(xs) != 2 or len(ys) != 2 or len(corners) not in (2, 4):
                    raise ParseError(f"{at}: DIEAREA is not a rectangle")
                design["die"] = (xs[0], ys[0], xs[1], ys[1])
            elif keyword in SKIPPED_STATEMENTS:
                pass
            elif keyword == "VIAS" and len(statement) == 3:
                vias = design["vias"] = read_vias(lines, path)
            elif keyword == "PINS" and len(statement) == 3:
                design["pins"] = read_pins(lines, path, to_int(statement[1], at))
            elif keyword in ("SPECIALNETS", "NETS") and len(statement) == 3:
                nets, layers = read_nets(lines, keyword, path, to_int(statement[1], at), vias)
                design["layers"] |= layers
                if keyword == "SPECIALNETS":
                    design["nets"] = nets
                else:
                    design["signal_layers"] = layers
            elif statement == ["END", "DESIGN"]:
                break
            else:
                raise ParseError(f"{at}: cannot parse '{' '.join(statement)[:80]}'")
        else:
            raise ParseError(f"{path}: no END DESIGN")
    for field in ("name", "unit", "die", "pins"):
        if design[field] is None:
            raise ParseError(f"{path}: no {field.upper() if field != 'name' else 'DESIGN'} found")
    return design


def special_shapes(design, where):
    """Turn the special nets' wires, rectangles and vias into rectangles on each layer.

    Special wires end flush at their points, unlike the routed nets, which extend by half their width. A via of the
    technology has no metal given in the DEF, so its layers are returned as holding shapes of unknown extent.
    """
    wires, shapes, unknown = {}, {}, {}
    for name, net in design["nets"].items():
        for layer, (x1, y1), (x2, y2), width in net["stripes"]:
            half = width // 2
            if x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            elif y1 == y2:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                raise ParseError(f"{where}: net {name} has a diagonal wire on {layer}")
            wires.setdefault(name, []).append((layer, rect))
            shapes.setdefault(layer, []).append(rect)
        for layer, rect in net["rects"]:
            shapes.setdefault(layer, []).append(rect)

        # Place the metal of each via, and of a via array by its bounding box
        for via, place, orientation, (count_x, count_y, step_x, step_y) in net["vias"]:
            rects = design["vias"].get(via, {}).get("rects")
            if rects is None:
                for layer in via_layers(via, design["vias"], where):
                    unknown.setdefault(layer, set()).add(via)
                continue
            reach_x, reach_y = (count_x - 1) * step_x, (count_y - 1) * step_y
            for layer, boxes in rects.items():
                for box in boxes:
                    x1, y1, x2, y2 = orient(box, place, orientation)
                    shapes.setdefault(layer, []).append((x1 + min(0, reach_x), y1 + min(0, reach_y),
                                                         x2 + max(0, reach_x), y2 + max(0, reach_y)))
    return wires, shapes, unknown


# Pin order

def read_pin_order(path, metals):
    """Read edge, layer and port lines, and the direction along each edge from the header."""
    order, directions, columns = [], {}, False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if not text:
                continue
            if text.startswith("#"):
                if re.match(r"#\s*edge\s+layer\s+port\b", text):
                    columns = True
                for edge, start, end in re.findall(r"\b(west|east|south|north):\s*(\w+)\s+to\s+(\w+)", text):
                    if {start, end} not in ({"north", "south"}, {"west", "east"}):
                        raise ParseError(f"{where}: cannot read the direction '{edge}: {start} to {end}'")
                    directions[edge] = (start, end)
                continue
            words = text.split()
            if len(words) != 3 or words[0] not in EDGES or words[1] not in metals:
                raise ParseError(f"{where}: cannot parse '{text}'")
            order.append((words[0], words[1], words[2], number))
    if not columns:
        raise ParseError(f"{path}: no header line naming the columns edge, layer and port")
    for edge in sorted({entry[0] for entry in order} - set(directions)):
        raise ParseError(f"{path}: the header gives no direction along the {edge} edge")
    return order, directions


# GDS

def read_layer_map(path):
    """Read the DEF layer map of the layout tool's technology file: layer name to GDS layer and datatype."""
    text = Path(path).read_text()
    match = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not match:
        raise ParseError(f"{path}: no layer map for DEF")
    mapping = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
        mapping[name] = (int(layer), int(datatype))
    if not mapping:
        raise ParseError(f"{path}: the layer map is empty")
    return mapping


def read_gds(path, mapping, unit):
    """Read the top cell's outline, pin boxes by net property and labels, in DEF units."""
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ParseError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    scale = Decimal(str(layout.dbu)) * unit

    def units(value, what):
        converted = Decimal(value) * scale
        if converted != converted.to_integral_value():
            raise ParseError(f"{path}: {what} at {value} GDS units is off the {Decimal(1) / unit} um grid")
        return int(converted)

    def box(rect, what):
        return (units(rect.left, what), units(rect.bottom, what), units(rect.right, what), units(rect.top, what))

    def drawn(name):
        """Return the top cell's shapes on a layer through the hierarchy, and the GDS units in a DEF unit."""
        if name not in mapping:
            raise ParseError(f"the layer map has no GDS layer for {name}")
        per_unit = 1 / scale
        if per_unit != per_unit.to_integral_value():
            raise ParseError(f"{path}: a DEF unit is not a whole number of GDS units")
        index = layout.find_layer(*mapping[name])
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        return region, int(per_unit)

    gds = {"top": top.name, "extent": box(top.bbox(), "the extent"), "outline": [], "pins": {}, "labels": {},
           "drawn": drawn}
    if "DIEAREA" in mapping:
        index = layout.find_layer(*mapping["DIEAREA"])
        if index is not None:
            for shape in top.shapes(index).each():
                gds["outline"].append(box(shape.bbox(), "the outline"))
    for name, (number, datatype) in mapping.items():
        kind = name.rsplit(".", 1)
        if len(kind) != 2 or kind[1] not in ("PIN", "LABEL") or not METAL.match(kind[0]):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if kind[1] == "LABEL":
                if not shape.is_text():
                    raise ParseError(f"{path}: a shape other than text on {name}")
                text = shape.text
                position = (units(text.x, "a label"), units(text.y, "a label"))
                gds["labels"].setdefault(text.string, []).append((kind[0], position))
                continue
            if not (shape.is_box() or shape.is_polygon() and shape.polygon.is_box()):
                raise ParseError(f"{path}: a pin shape on {name} that is not a rectangle: {shape}")
            net = shape.property(1)
            if net is None:
                raise ParseError(f"{path}: a pin shape on {name} without a net name: {shape}")
            gds["pins"].setdefault(str(net), []).append((kind[0], box(shape.bbox(), f"the pin {net}")))
    return gds


# Comparison

def edge_of(rects, die):
    """Name the one die edge that the pin's rectangles touch."""
    touched = set()
    for _, (x1, y1, x2, y2) in rects:
        if x1 == die[0]:
            touched.add("west")
        if x2 == die[2]:
            touched.add("east")
        if y1 == die[1]:
            touched.add("south")
        if y2 == die[3]:
            touched.add("north")
    return touched.pop() if len(touched) == 1 else ",".join(sorted(touched)) or "none"


def shapes_text(rects, unit):
    return ", ".join(f"{layer} {rect_text(rect, unit)}" for layer, rect in sorted(rects))


def compare(lef, design, gds, order, directions, stripes_by_net, special, unknown, problems):
    unit = design["unit"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    def report(kind, message):
        problems.setdefault(kind, []).append(message)

    # Outline
    say(f"outline: LEF {microns(lef['size'][0], unit)} x {microns(lef['size'][1], unit)} um, DEF die "
        f"{rect_text(die, unit)}, GDS {gds['top']} {rect_text(gds['extent'], unit)}")
    if lef["macro"] != design["name"] or gds["top"] != design["name"]:
        report("outline", f"names differ: LEF MACRO {lef['macro']}, DEF DESIGN {design['name']}, GDS top {gds['top']}")
    if lef["size"] != (width, height):
        report("outline", f"LEF SIZE {rect_text(lef['size'], unit)} and DEF die {rect_text(die, unit)} differ")
    if die[:2] != (0, 0) or lef["origin"] != (0, 0):
        report("outline", f"the die starts at {rect_text(die[:2], unit)} and the LEF ORIGIN is "
                          f"{rect_text(lef['origin'], unit)}, not at 0 0")
    if lef["foreign"] is None or lef["foreign"] != (gds["top"], 0, 0):
        report("outline", f"LEF FOREIGN {lef['foreign']} does not name the GDS top {gds['top']} at 0 0")
    if gds["outline"] != [die]:
        report("outline", f"GDS outline layer holds {[rect_text(rect, unit) for rect in gds['outline']]}, "
                          f"DEF die {rect_text(die, unit)}")
    if gds["extent"] != die:
        report("outline", f"GDS top extent {rect_text(gds['extent'], unit)} is not the die {rect_text(die, unit)}")

    # Pin names in every source
    # The pin order names the signal pins alone, so the supplies count as listed in it.
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supplies |= {name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    ordered = {}
    for edge, layer, name, number in order:
        if name in ordered:
            report("pins", f"{name} appears twice in the pin order")
        ordered[name] = (edge, layer, number)
    sources = {"LEF": set(lef["pins"]), "DEF": set(design["pins"]), "GDS pin shapes": set(gds["pins"]),
               "GDS labels": set(gds["labels"]), "pin order": set(ordered) | supplies}
    every = set().union(*sources.values())
    for source, names in sources.items():
        for name in sorted(every - names):
            report("pins", f"{name} is missing from the {source}")

    # Each signal pin
    along = {edge: [] for edge in EDGES}
    checked = 0
    for name in sorted(every - supplies):
        lef_pin, def_pin = lef["pins"].get(name), design["pins"].get(name)
        if lef_pin is None or def_pin is None:
            continue
        checked += 1
        lef_rects = sorted(lef_pin["rects"])
        def_rects = sorted(def_pin["rects"])
        gds_rects = sorted(gds["pins"].get(name, []))
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            report("pins", f"{name}: LEF {lef_pin['direction']} {lef_pin['use']}, "
                           f"DEF {def_pin['direction']} {def_pin['use']}")
        if lef_rects != def_rects:
            report("pins", f"{name}: LEF {shapes_text(lef_rects, unit)} and DEF {shapes_text(def_rects, unit)} differ")
        if gds_rects and def_rects != gds_rects:
            report("pins", f"{name}: DEF {shapes_text(def_rects, unit)} and GDS {shapes_text(gds_rects, unit)} differ")
        for layer, (x, y) in gds["labels"].get(name, []):
            if not any(layer == other and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for other, rect in gds_rects):
                report("pins", f"{name}: GDS label on {layer} at {rect_text((x, y), unit)} lies on no pin shape of "
                               f"its own on that layer")
        if not lef_rects:
            report("pins", f"{name}: no LEF port shape")
            continue
        for _, rect in lef_rects:
            if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
                report("pins", f"{name}: LEF shape {rect_text(rect, unit)} leaves the die")
        edge = edge_of(lef_rects, die)
        layers = sorted({layer for layer, _ in lef_rects})
        if name in ordered:
            want_edge, want_layer, number = ordered[name]
            if edge != want_edge or layers != [want_layer]:
                report("pins", f"{name}: LEF puts it on the {edge} edge on {'/'.join(layers)}, the pin order "
                               f"on the {want_edge} edge on {want_layer}")
            if edge in along:
                x = sum(rect[0] + rect[2] for _, rect in lef_rects) / (2 * len(lef_rects))
                y = sum(rect[1] + rect[3] for _, rect in lef_rects) / (2 * len(lef_rects))
                along[edge].append((number, name, x, y))
    say(f"signal pins: {checked} compared in name, direction, layer, rectangle and edge, "
        + ", ".join(f"{edge} {len(pins)}" for edge, pins in along.items() if pins))

    # Order along each edge
    for edge, pins in along.items():
        if not pins:
            continue
        start, end = directions[edge]
        axis = 3 if edge in ("west", "east") else 2
        sign = 1 if end in ("north", "east") else -1
        pins.sort()
        for before, after in zip(pins, pins[1:]):
            if sign * (after[axis] - before[axis]) <= 0:
                report("order", f"{edge} edge: {after[1]} follows {before[1]} in the pin order but is not further "
                                f"{end} of it")
        say(f"order: {len(pins)} pins on the {edge} edge, {start} to {end}")

    # Supplies
    for name in sorted(supplies):
        lef_pin, def_pin = lef["pins"].get(name), design["pins"].get(name)
        if lef_pin is None or def_pin is None:
            continue
        lef_rects = sorted(lef_pin["rects"])
        def_rects = sorted(def_pin["rects"])
        gds_rects = sorted(gds["pins"].get(name, []))
        stripes = sorted(stripes_by_net.get(name, []))
        layers = sorted({layer for layer, _ in lef_rects})
        if lef_pin["use"] != def_pin["use"] or lef_pin["direction"] != def_pin["direction"]:
            report("supplies", f"{name}: LEF {lef_pin['direction']} {lef_pin['use']}, "
                               f"DEF {def_pin['direction']} {def_pin['use']}")
        if not def_pin["special"] or def_pin["net"] not in design["nets"]:
            report("supplies", f"{name}: the DEF pin is not a special pin of a special net")
        if layers != ["M9"]:
            report("supplies", f"{name}: LEF shapes on {', '.join(layers) or 'no layer'}, not M9 alone")
        for source, rects in (("DEF pin", def_rects), ("DEF special net M9 stripes", stripes), ("GDS", gds_rects)):
            missing = sorted(set(lef_rects) - set(rects))
            extra = sorted(set(rects) - set(lef_rects))
            if missing:
                report("supplies", f"{name}: {source} lacks LEF {shapes_text(missing, unit)}")
            if extra:
                report("supplies", f"{name}: {source} has {shapes_text(extra, unit)} that the LEF lacks")
        for layer, (x, y) in gds["labels"].get(name, []):
            if not any(layer == other and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for other, rect in gds_rects):
                report("supplies", f"{name}: GDS label on {layer} at {rect_text((x, y), unit)} lies on no pin shape")
        say(f"supply {name}: {lef_pin['use']}, {len(lef_rects)} LEF rectangles on {'/'.join(layers)}, DEF pin "
            f"{len(def_rects)}, M9 stripes {len(stripes)}, GDS {len(gds_rects)}")

    # Obstructions on every routed layer
    # A layer that holds pins of the abstract alone may stay open, so that the chip can connect to the pins there and
    # route between them. Every other layer must be obstructed over the die, but for its pins.
    used = sorted((layer for layer in design["layers"] if METAL.match(layer)), key=lambda layer: int(layer[1:]))
    die_region = db.Region(db.Box(*die))
    openings, whole, pins_alone = [], [], []
    for layer in used:
        covered = db.Region()
        for rect in lef["obs"].get(layer, []):
            covered.insert(db.Box(*rect))
        pins = db.Region()
        for pin in lef["pins"].values():
            for other, rect in pin["rects"]:
                if other == layer:
                    pins.insert(db.Box(*rect))
        if not covered.is_empty() and not (covered - die_region).is_empty():
            report("obstructions", f"{layer}: LEF OBS reaches outside the die")

        # Find the shapes that are not pins of the abstract
        others = []
        if layer in design["signal_layers"]:
            others.append("routed nets")
        if layer in unknown:
            others.append(f"vias of unknown metal ({' '.join(sorted(unknown[layer]))})")
        if not others:
            wires = db.Region()
            for rect in special.get(layer, []):
                wires.insert(db.Box(*rect))
            if not (wires - pins).is_empty():
                others.append("special net shapes off the pins")
            drawn, per_unit = gds["drawn"](layer)
            if not (drawn - pins.transformed(db.ICplxTrans(per_unit))).is_empty():
                others.append("GDS shapes off the pins")

        # Check the layer by its rule
        if others:
            bare = die_region - covered
            if bare.is_empty():
                whole.append(layer)
            elif (bare - pins).is_empty():
                openings.append(layer)
            else:
                uncovered = (bare - pins).merged()
                report("obstructions", f"{layer}: LEF OBS leaves {uncovered.count()} area(s) of the die open, such "
                                       f"as {rect_text(box_of(uncovered), unit)}, on a layer with "
                                       f"{' and '.join(others)}")
        else:
            blocked = (covered & pins).merged()
            if blocked.is_empty():
                pins_alone.append(layer if covered.is_empty() else f"{layer} (with OBS off the pins)")
            else:
                report("obstructions", f"{layer}: LEF OBS covers {blocked.count()} pin area(s), such as "
                                       f"{rect_text(box_of(blocked), unit)}, on a layer that holds pins alone")
    extra = sorted(set(lef["obs"]) - set(used))
    say("obstructions (the die under OBS but for the pins on a layer with other shapes, no OBS on a pin on a layer "
        f"of pins alone): routed layers {' '.join(used)}, OBS over the whole die on {' '.join(whole) or 'none'}"
        + (f", over all but the pins on {' '.join(openings)}" if openings else "")
        + (f", pins alone on {' '.join(pins_alone)}" if pins_alone else "")
        + (f", also OBS on {' '.join(extra)}" if extra else ""))
    if not used:
        report("obstructions", "the DEF routes on no metal layer")


def compare_pins(lef, reference, unit, problems):
    """Hold the abstract's outline and pins to those of another part's abstract, exactly."""
    def report(message):
        problems.setdefault("same pins", []).append(message)

    for key in ("macro", "size", "origin", "foreign", "class"):
        if lef[key] != reference[key]:
            report(f"{key} is {lef[key]}, the reference has {reference[key]}")
    for name in sorted(set(lef["pins"]) | set(reference["pins"])):
        if name not in lef["pins"]:
            report(f"{name} is missing from the abstract")
            continue
        if name not in reference["pins"]:
            report(f"{name} is not in the reference")
            continue
        pin, other = lef["pins"][name], reference["pins"][name]
        for key in ("direction", "use"):
            if pin.get(key) != other.get(key):
                report(f"{name}: {key} {pin.get(key)}, the reference {other.get(key)}")
        if sorted(pin["rects"]) != sorted(other["rects"]):
            report(f"{name}: {shapes_text(pin['rects'], unit)} and the reference's "
                   f"{shapes_text(other['rects'], unit)} differ")


def box_of(region):
    first = next(iter(region.each()))
    rect = first.bbox()
    return (rect.left, rect.bottom, rect.right, rect.top)


def main():
    build_dir = Path(os.environ.get("BUILD_DIR", ROOT / "build" / "cfr"))
    platform_dir = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                       / "platforms" / "asap7"))
    parser = argparse.ArgumentParser(description="Compare the block abstract with the final DEF, GDS and pin order.")
    parser.add_argument("--lef", type=Path, default=build_dir / "cfr.lef")
    parser.add_argument("--def", dest="def_path", type=Path, default=build_dir / "9_final.def")
    parser.add_argument("--gds", type=Path, default=build_dir / "9_final.gds")
    parser.add_argument("--pin-order", type=Path, default=ROOT / "flow" / "pin_order.txt")
    parser.add_argument("--layer-map", type=Path, default=platform_dir / "KLayout" / "asap7.lyt")
    parser.add_argument("--same-pins-as", type=Path,
                        help="abstract of another part whose outline and pins this one must keep exactly")
    args = parser.parse_args()
    start = time.time()

    # Read the four sources
    problems = {}
    try:
        for path in (args.lef, args.def_path, args.gds, args.pin_order, args.layer_map):
            if not path.is_file():
                raise ParseError(f"{path} does not exist")
        design = read_def(args.def_path)
        unit = design["unit"]
        say(f"DEF {args.def_path}: {design['name']}, {len(design['pins'])} pins, {len(design['nets'])} special nets, "
            f"routing on {' '.join(sorted(design['layers']))} ({time.time() - start:.1f} s)")
        lef = read_lef(args.lef, unit)
        say(f"LEF {args.lef}: {lef['macro']}, {len(lef['pins'])} pins, OBS on {len(lef['obs'])} layers")
        mapping = read_layer_map(args.layer_map)
        gds = read_gds(args.gds, mapping, unit)
        say(f"GDS {args.gds}: top {gds['top']}, pin shapes of {len(gds['pins'])} nets, labels of "
            f"{len(gds['labels'])} ({time.time() - start:.1f} s)")
        metals = {name for name in mapping if METAL.match(name)} | {layer for layer in design["layers"]
                                                                     if METAL.match(layer)}
        order, directions = read_pin_order(args.pin_order, metals)
        say(f"pin order {args.pin_order}: {len(order)} pins, "
            + ", ".join(f"{edge} {start_side} to {end}" for edge, (start_side, end) in sorted(directions.items())))

        # Turn the special nets into rectangles, and keep their M9 wires for the supply pins
        wires, special, unknown = special_shapes(design, args.def_path)
        stripes = {name: [shape for shape in shapes if shape[0] == "M9"] for name, shapes in wires.items()}

        compare(lef, design, gds, order, directions, stripes, special, unknown, problems)

        # Hold the pins to those of the other part
        if args.same_pins_as:
            if not args.same_pins_as.is_file():
                raise ParseError(f"{args.same_pins_as} does not exist")
            reference = read_lef(args.same_pins_as, unit)
            say(f"reference LEF {args.same_pins_as}: {reference['macro']}, {len(reference['pins'])} pins")
            compare_pins(lef, reference, unit, problems)
    except (ParseError, OSError, RuntimeError) as error:
        say(f"FAIL cannot run: {error}")
        return 1
    except (IndexError, ValueError) as error:
        say(f"FAIL cannot run: a statement ends early or holds a bad value ({error})")
        return 1

    # Verdict
    elapsed = time.time() - start
    if problems:
        for kind, messages in problems.items():
            for message in messages[:LIMIT]:
                say(f"{kind}: {message}")
            if len(messages) > LIMIT:
                say(f"{kind}: and {len(messages) - LIMIT} more")
        total = sum(len(messages) for messages in problems.values())
        summary = ", ".join(f"{kind} {len(messages)}" for kind, messages in problems.items())
        say(f"FAIL {total} differences ({summary}), exact to 1 database unit ({microns(1, unit)} um), "
            f"in {elapsed:.0f} s")
        return 1
    same = f", outline and pins equal to {args.same_pins_as}'s" if args.same_pins_as else ""
    say(f"PASS outline, {len(lef['pins'])} pins, supplies and obstructions agree{same}, exact to 1 database unit "
        f"({microns(1, unit)} um), in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
