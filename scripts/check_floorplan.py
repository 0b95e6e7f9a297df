#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


# Settings

def tcl_words(text):
    """Split Tcl text into words, keeping braced groups whole."""
    words, word, depth, index = [], "", 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            word += text[index:index + 2]
            index += 2
            continue
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            elif not word:
                words.append("")
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
        index += 1
    if word:
        words.append(word)
    return words


# Source flow/settings.tcl and the part's own file in tclsh, as the flow does, and print each variable on a line
SETTINGS_READER = r"""
set platform_dir [lindex $argv 0]
source [lindex $argv 1]
if {[lindex $argv 2] ne ""} {
    source [lindex $argv 2]
}
foreach name [info vars] {
    if {[array exists $name] || [string match tcl_* $name] || $name in {argv argv0 argc env}} continue
    puts "$name\t[string map {\n { } \t { }} [set $name]]"
}
"""


def read_settings(part, platform):
    """Return {name: Tcl value} of the layout settings after flow/settings.tcl and the part's own file."""
    if part and not Path(part).is_file():
        raise ValueError(f"no settings file {part}")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "read.tcl"
        script.write_text(SETTINGS_READER)
        result = subprocess.run(["tclsh", str(script), str(platform), str(ROOT / "flow" / "settings.tcl"),
                                 str(part)], capture_output=True, text=True, timeout=60, check=False)
    if result.returncode != 0:
        raise ValueError(f"tclsh could not read the settings: {result.stderr.strip()[:200]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, tab, value = line.partition("\t")
        if not tab:
            raise ValueError(f"unparsed settings line: {line[:80]}")
        settings[name] = value
    return settings


# Library views

def read_lef(paths):
    """Return {master: (width, height, {pin: direction})} from LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0.0, 0.0, {}]
            elif name and words[0] == "SIZE" and pin is None:
                masters[name][0], masters[name][1] = float(words[1]), float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name][2][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


# Layout

def def_statements(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        section, buffer = None, []
        for line in stream:
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                    continue
                if words[0] in ("DIEAREA", "UNITS"):
                    yield words[0], words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            buffer += words
            if text.endswith(";"):
                yield section, buffer
                buffer = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set),
              "soft_blockages": [], "units": 1000}
    for section, words in def_statements(path):
        if section == "UNITS":
            layout["units"] = int(words[3])
        elif section == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["die"] = numbers
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                 orient=words[index + 5])
            layout["components"][name] = entry
        elif section == "PINS":
            name = words[1]
            entry = {"net": None, "direction": None, "layer": None, "x": None, "y": None, "rect": None}
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "DIRECTION":
                    entry["direction"] = words[index + 1]
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[index + 1]
                    entry["rect"] = [int(words[index + 3]), int(words[index + 4]),
                                     int(words[index + 7]), int(words[index + 8])]
                elif word in ("PLACED", "FIXED") and entry["x"] is None:
                    entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
            layout["pins"][name] = entry
        elif section == "NETS":
            name = words[1]
            connections, layers = [], set()
            index = 2
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                    continue
                if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layers.add(words[index + 1])
                index += 1
            layout["nets"][name] = {"connections": connections, "layers": layers}
        elif section == "SPECIALNETS":
            name = words[1]
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    layout["special_layers"][name].add(words[index + 1])
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words and "SOFT" in words:
                numbers = [int(word) for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
                layout["soft_blockages"].append(numbers[:4])
    return layout


def scaled(layout, value):
    return value / layout["units"]


class Checker:
    """Collect the findings of each named check."""

    def __init__(self):
        self.results = {}
        self.current = None

    def start(self, name):
        self.current = name
        self.results.setdefault(name, [])

    def expect(self, condition, message):
        if not condition:
            self.results[self.current].append(message)
            print(f"check_floorplan: FAIL {self.current}: {message}")
        return condition


def component_box(entry, masters, units):
    width, height = masters[entry["master"]][:2]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0, y0 = entry["x"] / units, entry["y"] / units
    return x0, y0, x0 + width, y0 + height


# Checks

def check_outline(check, layout, report, settings):
    check.start("outline")
    low, high = (float(value) for value in tcl_words(settings["aspect_range"]))
    x0, y0, x1, y1 = report["core"]
    aspect = (y1 - y0) / (x1 - x0)
    check.expect(len(layout["die"]) == 4, "the die is not a rectangle")
    check.expect(low <= aspect <= high, f"core aspect {aspect:.3f} lies outside {low} to {high}")
    start = (report["cell_area_um2"] + report["macro_area_um2"]) / ((x1 - x0) * (y1 - y0))
    target = float(settings["target_utilization"])
    check.expect(abs(start - target) <= 0.005, f"starting utilization {start:.4f} is not {target}")
    print(f"check_floorplan: core {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f}, "
          f"starting utilization {100 * start:.1f} %")


def check_utilization(check, layout, report, masters, settings):
    check.start("utilization")
    x0, y0, x1, y1 = report["core"]
    used = 0.0
    for entry in layout["components"].values():
        width, height = masters[entry["master"]][:2]
        if not entry["master"].startswith(("FILLER", "DECAP")):
            used += width * height
    utilization = used / ((x1 - x0) * (y1 - y0))
    limit = float(settings["max_placed_utilization"])
    check.expect(utilization <= limit, f"placed utilization {utilization:.3f} is over {limit}")
    print(f"check_floorplan: placed utilization {100 * utilization:.1f} % (limit {100 * limit:.0f} %)")


def check_macros(check, layout, report, masters, settings):
    check.start("macros")
    roles = dict(zip(*[iter(tcl_words(settings["macro_roles"]))] * 2))
    halo = float(settings["macro_halo"])
    least = float(settings["min_channel"])
    core = report["core"]
    units = layout["units"]
    macros = {name: entry for name, entry in layout["components"].items()
              if entry["master"] in {tcl_words(role)[0] for role in roles.values()}}
    boxes = {}
    for role, text in roles.items():
        master, pattern, orientation = tcl_words(text)
        found = [name for name, entry in macros.items()
                 if entry["master"] == master and re.search(pattern, name.replace("\\", ""))]
        if not check.expect(len(found) == 1, f"{len(found)} macros match {role}"):
            continue
        entry = macros[found[0]]
        check.expect(ORIENTATIONS.get(entry["orient"]) == orientation,
                     f"{role} is {ORIENTATIONS.get(entry['orient'])}, not {orientation}")
        check.expect(entry["status"] in ("FIXED", "FIRM"), f"{role} is not fixed")
        box = component_box(entry, masters, units)
        boxes[role] = (box, orientation)
        check.expect(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and
                     box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3, f"{role} lies outside the core")
    check.expect(len(macros) == len(roles), f"the layout has {len(macros)} macros for {len(roles)} roles")

    # Overlaps and pin channels
    for role, ((x0, y0, x1, y1), orientation) in boxes.items():
        for other, ((u0, v0, u1, v1), _) in boxes.items():
            if other != role:
                check.expect(not (x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1), f"{role} overlaps {other}")
        east = orientation == "MY"
        free = core[2] - x1 if east else x0 - core[0]
        for other, ((u0, v0, u1, v1), _) in boxes.items():
            if other == role or v1 <= y0 or v0 >= y1:
                continue
            if east and u0 >= x1:
                free = min(free, u0 - x1)
            elif not east and u1 <= x0:
                free = min(free, x0 - u1)
        gradient_roles = tcl_words(settings.get("gradient_roles", "tone_table"))
        needed = float(settings["gradient_channel"]) if role in gradient_roles else least
        check.expect(free >= needed - 0.2, f"{role} has a pin channel of {free:.2f} um, under {needed}")

    # Keep-outs: no cell within a halo, and a soft blockage in every channel under the least width
    check.start("keep-outs")
    halo_boxes = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for (x0, y0, x1, y1), _ in boxes.values()]
    intruders = []
    for name, entry in layout["components"].items():
        if entry["master"] not in masters or masters[entry["master"]][0] > 5.0 or entry["x"] is None:
            continue
        x0, y0, x1, y1 = component_box(entry, masters, units)
        for u0, v0, u1, v1 in halo_boxes:
            if x0 < u1 - 1e-3 and u0 + 1e-3 < x1 and y0 < v1 - 1e-3 and v0 + 1e-3 < y1:
                intruders.append(name)
                break
    check.expect(not intruders, f"{len(intruders)} cells lie in macro halos, such as {intruders[:3]}")
    soft = [[scaled(layout, value) for value in box] for box in layout["soft_blockages"]]
    for role, ((x0, y0, x1, y1), _) in boxes.items():
        for other, ((u0, v0, u1, v1), _) in boxes.items():
            if other == role:
                continue
            if 2 * halo < u0 - x1 < least and min(y1, v1) > max(y0, v0):
                gap = (x1, max(y0, v0), u0, min(y1, v1))
            elif 2 * halo < v0 - y1 < least and min(x1, u1) > max(x0, u0):
                gap = (max(x0, u0), y1, min(x1, u1), v0)
            else:
                continue
            middle = ((gap[0] + gap[2]) / 2, (gap[1] + gap[3]) / 2)
            covered = any(b[0] <= middle[0] <= b[2] and b[1] <= middle[1] <= b[3] for b in soft)
            check.expect(covered, f"the channel between {role} and {other} has no soft blockage")
    print(f"check_floorplan: {len(boxes)} macros placed, {len(soft)} soft blockages")


def check_pins(check, layout, pin_order):
    check.start("pins")
    die = [scaled(layout, value) for value in layout["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    order = defaultdict(list)
    for line in Path(pin_order).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        edge, layer, name = line.split()
        order[edge].append((layer, name))
    signal_pins = {name for name, pin in layout["pins"].items() if pin.get("use") not in ("POWER", "GROUND")}
    listed = {name for entries in order.values() for _, name in entries}
    check.expect(signal_pins == listed, f"ports and pin order differ: {sorted(signal_pins ^ listed)[:6]}")
    for edge, entries in order.items():
        positions = []
        for layer, name in entries:
            pin = layout["pins"].get(name)
            if pin is None or pin["x"] is None:
                check.expect(False, f"{name} is not placed")
                continue
            check.expect(pin["layer"] == layer, f"{name} is on {pin['layer']}, not {layer}")
            x0 = scaled(layout, pin["x"] + pin["rect"][0])
            x1 = scaled(layout, pin["x"] + pin["rect"][2])
            y0 = scaled(layout, pin["y"] + pin["rect"][1])
            y1 = scaled(layout, pin["y"] + pin["rect"][3])
            if edge == "west":
                check.expect(abs(x0 - die[0]) < 1e-3, f"{name} is not on the west edge")
                positions.append((y0 + y1) / 2)
            else:
                check.expect(abs(y1 - die[3]) < 1e-3, f"{name} is not on the north edge")
                positions.append((x0 + x1) / 2)
        if edge == "west":
            check.expect(all(a > b for a, b in zip(positions, positions[1:])), "west pins are out of order")
            halves = {name: position for (_, name), position in zip(entries, positions)}
            check.expect(all(y > height / 2 for name, y in halves.items() if name.startswith("s_axis_")),
                         "an input stream pin lies in the south half")
            check.expect(all(y < height / 2 for name, y in halves.items() if name.startswith("m_axis_")),
                         "an output stream pin lies in the north half")
        else:
            check.expect(all(a < b for a, b in zip(positions, positions[1:])), f"{edge} pins are out of order")
        print(f"check_floorplan: {len(positions)} pins on the {edge} edge")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                           "scan_in": words[4], "scan_out": words[5], "flops": []})
        else:
            chains[-1]["flops"].append(words[0])
    return chains


def check_chains(check, layout, masters, chains, settings):
    check.start("scan chains")
    core_chains = int(settings["scan_chains_core"])
    cfg_chains = int(settings["scan_chains_cfg"])
    clocks = [chain["clock"] for chain in chains]
    check.expect(clocks.count("core_clk") == core_chains and clocks.count("cfg_clk") == cfg_chains
                 and len(chains) == core_chains + cfg_chains, f"chains by clock are {clocks}")
    core_lengths = [len(chain["flops"]) for chain in chains if chain["clock"] == "core_clk"]
    if core_lengths:
        check.expect(max(core_lengths) - min(core_lengths) <= 1, f"core_clk chains are unbalanced: {core_lengths}")

    # Connections by pin, and each net's driver
    net_of = {}
    driver_of = {}
    for net, entry in layout["nets"].items():
        for component, pin in entry["connections"]:
            net_of[(component, pin)] = net
            if component == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
            else:
                master = layout["components"].get(component, {}).get("master")
                if master in masters and masters[master][2].get(pin) == "OUTPUT":
                    driver_of[net] = (component, pin)
    for name, pin in layout["pins"].items():
        if pin["net"] and pin.get("direction") == "INPUT":
            net_of[("PIN", name)] = pin["net"]
            driver_of.setdefault(pin["net"], ("PIN", name))

    def source(net, through_gates):
        """Follow a net back through buffers and inverters (and clock gates) to a port or a cell output."""
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = layout["components"][driver[0]]["master"]
            if PASS_THROUGH.match(master):
                pin = next(p for p, d in masters[master][2].items() if d == "INPUT")
            elif through_gates and master.startswith("ICG"):
                pin = "CLK"
            else:
                return driver
            net = net_of.get((driver[0], pin))
            if net is None:
                return None
        return None

    scan_flops = {name for name, entry in layout["components"].items() if entry["master"].startswith("SDF")}
    seen = set()
    for chain in chains:
        flops = chain["flops"]
        check.expect(len(flops) == chain["length"], f"chain {chain['index']} lists {len(flops)} of {chain['length']}")
        mixed = []
        previous = ("PIN", chain["scan_in"])
        for flop in flops:
            if not check.expect(flop in scan_flops, f"chain {chain['index']}: {flop} is no scan flip-flop"):
                break
            check.expect(flop not in seen, f"{flop} is in two chains")
            seen.add(flop)
            clock = source(net_of.get((flop, "CLK")), True)
            if clock != ("PIN", chain["clock"]):
                mixed.append(flop)
            shifted_from = source(net_of.get((flop, "SI")), False)
            expected = previous if previous[0] == "PIN" else (previous[0], "QN")
            check.expect(shifted_from == expected, f"chain {chain['index']}: {flop}/SI comes from {shifted_from}")
            previous = (flop, "QN")
        check.expect(not mixed, f"chain {chain['index']} on {chain['clock']} holds flip-flops of other clocks, "
                                f"such as {mixed[:3]}")
        out_net = layout["pins"].get(chain["scan_out"], {}).get("net")
        reaches = out_net and source(out_net, False) == (previous[0], "QN")
        check.expect(bool(reaches), f"chain {chain['index']} does not end on {chain['scan_out']}")
    check.expect(seen == scan_flops, f"{len(scan_flops - seen)} scan flip-flops are in no chain")
    print(f"check_floorplan: {len(chains)} chains, lengths {[len(chain['flops']) for chain in chains]}")


def check_layers(check, layout, settings):
    check.start("routing layers")
    low, high = settings["signal_layers"].split("-")
    number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
    check.expect(number(low) >= 1 and number(high) == 7, f"signal layers are {settings['signal_layers']}, not within M1-M7 up to M7")
    high_pins = [name for name, pin in layout["pins"].items()
                 if pin.get("use") not in ("POWER", "GROUND") and number(pin["layer"] or "M0") > 7]
    check.expect(not high_pins, f"signal pins above M7: {high_pins[:3]}")
    high_nets = [name for name, net in layout["nets"].items() if any(number(layer) > 7 for layer in net["layers"])]
    check.expect(not high_nets, f"signal wires above M7: {high_nets[:3]}")
    supplies = {name for name, layers in layout["special_layers"].items() if {"M8", "M9"} & layers}
    check.expect(supplies <= {"VDD", "VSS"}, f"special nets other than the supplies on M8 and M9: {supplies}")
    print(f"check_floorplan: signals on {settings['signal_layers']}, M8 and M9 carry {sorted(supplies)}")


def main():
    build = Path(os.environ.get("BUILD_DIR", ROOT / "build" / "cfr"))
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan and scan plan.")
    parser.add_argument("--def", dest="def_file", default=build / "5_place.def", type=Path)
    parser.add_argument("--report", default=build / "reports" / "floorplan.json", type=Path)
    parser.add_argument("--chains", default=build / "reports" / "scan_chains_stitched.txt", type=Path)
    parser.add_argument("--settings", default="",
                        help="the part's settings file, as FLOW_SETTINGS names it; empty for flow/settings.tcl alone")
    parser.add_argument("--pin-order", default=ROOT / "flow" / "pin_order.txt", type=Path)
    parser.add_argument("--lef-dir", default=platform / "lef", type=Path)
    args = parser.parse_args()

    check = Checker()
    check.start("inputs")
    try:
        settings = read_settings(args.settings, platform)
        vts = tcl_words(settings["cell_vts"])
        lefs = [args.lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
        lefs += [args.lef_dir / f"{macro}.lef" for macro in tcl_words(settings["macro_masters"])]
        print(f"check_floorplan: reading {args.def_file}")
        masters = read_lef(lefs)
        layout = read_def(args.def_file)
        report = json.loads(args.report.read_text())
        chains = read_chains(args.chains)
    except (OSError, KeyError, ValueError, IndexError, subprocess.SubprocessError) as error:
        print(f"check_floorplan: FAIL cannot read the inputs: {error}")
        return 1

    unknown = sorted({entry["master"] for entry in layout["components"].values()} - set(masters))
    check.expect(not unknown, f"masters without a LEF view: {unknown[:3]}")
    if unknown:
        return 1
    check_outline(check, layout, report, settings)
    check_utilization(check, layout, report, masters, settings)
    check_macros(check, layout, report, masters, settings)
    check_pins(check, layout, args.pin_order)
    check_chains(check, layout, masters, chains, settings)
    check_layers(check, layout, settings)
    failed = [name for name, findings in check.results.items() if findings]
    for name, findings in check.results.items():
        print(f"check_floorplan: {name}: {'FAIL' if findings else 'PASS'}")
    print(f"check_floorplan: {len(check.results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
