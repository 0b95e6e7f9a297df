#!/usr/bin/env python3
"""Signed-off power by unit, group and SRAM read-data cone."""

import argparse
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings  # noqa: E402


def fail(message):
    print("power_groups: FAIL %s" % message)
    sys.exit(1)


def progress(message):
    print("power_groups: %s" % message, flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_libraries(paths):
    """Return {cell: (pin directions, sequential, macro)} from the Liberty files the power run read."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("no Liberty file %s" % path)
        text = read_text(path)
        macro = os.path.basename(path).startswith("macro")
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                direction = re.compile(r"direction\s*:\s*\"?(\w+)").search(body, pin.end())
                if direction:
                    pins.setdefault(pin.group(1), direction.group(1))
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            cells[match.group(1)] = (pins, sequential, macro)
    return cells


def read_netlist(path):
    """Return ({instance: (cell, {pin: [nets]})}, [ports]) from a flat Verilog netlist."""
    if not os.path.isfile(path):
        fail("no netlist %s" % path)
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    token = r"(\\\S+|[\w$]+)"
    statement = re.compile(r"\s*" + token + r"\s+" + token + r"\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")
    for part in text.split(";"):
        head = part.lstrip()
        if not head or head.split(None, 1)[0] in ("module", "endmodule", "input", "output", "inout", "wire",
                                                    "assign", "reg", "supply0", "supply1"):
            if head.startswith("assign"):
                fail("netlist has an assign statement, which this script does not merge: %s" % head[:80])
            continue
        match = statement.match(part)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip()
            if net.startswith("{"):
                nets = [item.strip().lstrip("\\") for item in net[1:-1].split(",") if item.strip()]
            elif net:
                nets = [net.lstrip("\\")]
            else:
                nets = []
            pins[pin] = nets
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_instances(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in %s: %s" % (path, header))
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("cannot read line of %s: %s" % (path, line.strip()[:80]))
            rows[fields[0]] = (fields[1],) + tuple(float(value) * 1e3 for value in fields[2:])
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            if line.startswith('set "::so::activity('):
                match = pattern.match(line.strip())
                if not match:
                    fail("cannot read line of %s: %s" % (path, line.strip()[:80]))
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if len(parts) > 2 and parts[1].startswith("u_") and parts[0] in ("u_peak", "u_gradient", "u_transform"):
        return parts[0] + "." + parts[1]
    return parts[0]


def kind_of(name):
    if unit_of(name):
        return "own"
    return re.sub(r"[\d_]+$", "", name.split(".")[0]) or "other"


class Run:
    def __init__(self, label, signoff, netlist, macros):
        self.label = label
        progress("%s: reading %s and %s" % (label, signoff, netlist))
        with open(os.path.join(signoff, "report.json")) as stream:
            self.figures = json.load(stream).get("figures", {})
        for figure in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                       "macro_power_mw", "leakage_power_mw"):
            if not isinstance(self.figures.get(figure), (int, float)):
                fail("%s has no figure %s" % (signoff, figure))
        script = read_text(os.path.join(signoff, "power", "power.tcl"))
        libraries = re.search(r"set ::so::libs \[list (.*?)\]\n", script)
        if not libraries:
            fail("cannot find the Liberty list in %s/power/power.tcl" % signoff)
        self.cells = read_libraries(re.findall(r'"([^"]+)"', libraries.group(1)))
        progress("%s: %d Liberty cells" % (label, len(self.cells)))
        self.netlist = read_netlist(netlist)
        progress("%s: %d netlist instances" % (label, len(self.netlist)))
        self.power = read_instances(os.path.join(signoff, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
        progress("%s: %d instances with power, %d pins with activity" % (
            label, len(self.power), len(self.activity)))
        missing = [name for name in self.power if name not in self.netlist and self.power[name][4] > 0]
        if missing:
            fail("%s: %d power instances not in the netlist, e.g. %s" % (label, len(missing), missing[:3]))
        self.macros = macros
        self.connect()
        self.classify()
        self.assign_units()

    def direction(self, cell, pin):
        pins = self.cells.get(cell, ({},))[0]
        return pins.get(pin) or pins.get(pin.split("[")[0])

    def connect(self):
        self.drivers, self.loads, self.outputs, self.inputs = {}, {}, {}, {}
        for name, (cell, pins) in self.netlist.items():
            if cell not in self.cells:
                continue
            outs, ins = [], []
            for pin, nets in pins.items():
                direction = self.direction(cell, pin)
                if direction is None:
                    fail("%s: no direction for %s/%s" % (self.label, cell, pin))
                for bit, net in enumerate(nets):
                    pin_name = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - bit)
                    if direction == "output":
                        self.drivers[net] = (name, pin_name)
                        outs.append((pin_name, net))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
                        ins.append((pin_name, net))
            self.outputs[name] = outs
            self.inputs[name] = ins

    def classify(self):
        # Trace the clock nets from the clock ports through every cell that is not a register or an SRAM.
        clock_nets = {"core_clk", "cfg_clk"}
        frontier = list(clock_nets)
        while frontier:
            net = frontier.pop()
            for name, pin in self.loads.get(net, []):
                cell = self.netlist[name][0]
                pins, sequential, macro = self.cells[cell]
                if macro or (sequential and "ICG" not in cell):
                    continue
                for _, out in self.outputs[name]:
                    if out not in clock_nets:
                        clock_nets.add(out)
                        frontier.append(out)
        self.clock_nets = clock_nets
        self.group = {}
        for name, row in self.power.items():
            cell = row[0]
            pins, sequential, macro = self.cells.get(cell, ({}, False, False))
            if cell in self.macros or macro:
                group = "macro"
            elif all(net in clock_nets for _, net in self.outputs.get(name, [])):
                group = "clock"
            elif sequential:
                group = "sequential"
            else:
                group = "combinational"
            self.group[name] = group
        sums = {}
        for name, group in self.group.items():
            sums[group] = sums.get(group, 0.0) + self.power[name][4]
        # Sign-off adds the fixed macro power to the figures alone, not to instances.tsv.
        self.fixed = self.figures["power_mw"] - sum(sums.values())
        sums["macro"] = sums.get("macro", 0.0) + self.fixed
        for group in ("macro", "clock", "sequential", "combinational"):
            figure = self.figures[group + "_power_mw"]
            if abs(sums.get(group, 0.0) - figure) > 0.005 * max(figure, 1.0):
                fail("%s: %s group sums to %.3f mW, sign-off gives %.3f mW" % (
                    self.label, group, sums.get(group, 0.0), figure))
        progress("%s: groups agree with report.json (fixed macro power %.2f mW): %s" % (
            self.label, self.fixed, ", ".join("%s %.3f" % (group, sums[group]) for group in sorted(sums))))

    def assign_units(self):
        self.unit = {name: unit_of(name) for name in self.power}
        # Give each added cell (repair, hold, ECO, remap) the unit of its loads, else of its drivers.
        for sweep in range(20):
            changed = 0
            for name, unit in self.unit.items():
                if unit:
                    continue
                votes = {}
                for _, net in self.outputs.get(name, []):
                    for load, _ in self.loads.get(net, []):
                        if self.unit.get(load):
                            votes[self.unit[load]] = votes.get(self.unit[load], 0) + 1
                if not votes:
                    for _, net in self.inputs.get(name, []):
                        driver = self.drivers.get(net)
                        if driver and self.unit.get(driver[0]) and net not in self.clock_nets:
                            votes[self.unit[driver[0]]] = votes.get(self.unit[driver[0]], 0) + 1
                if votes:
                    self.unit[name] = max(sorted(votes), key=votes.get)
                    changed += 1
            if not changed:
                break
        for name, unit in self.unit.items():
            if not unit:
                self.unit[name] = "top level"
        left = sum(1 for name in self.unit if self.unit[name] == "top level" and self.power[name][4] > 0)
        progress("%s: units given to added cells in %d sweeps, %d powered cells left at top level" % (
            self.label, sweep + 1, left))

    def toggles(self, name):
        return sum(self.activity.get("%s.%s" % (name, pin), (0.0,))[0] for pin, _ in self.outputs.get(name, []))

    def stages(self, nets, count):
        """Return [(logic cells, registers)] for each register stage fed by the nets, each cell in its first stage."""
        result, seen, taken = [], set(nets), set()
        frontier = list(nets)
        for stage in range(count):
            cells, registers = set(), set()
            while frontier:
                net = frontier.pop()
                for name, _ in self.loads.get(net, []):
                    if name in taken:
                        continue
                    group = self.group.get(name)
                    if group == "sequential":
                        registers.add(name)
                        taken.add(name)
                        continue
                    if group != "combinational":
                        continue
                    cells.add(name)
                    taken.add(name)
                    for _, out in self.outputs.get(name, []):
                        if out not in seen:
                            seen.add(out)
                            frontier.append(out)
            result.append((cells, registers))
            for name in registers:
                for _, out in self.outputs.get(name, []):
                    if out not in seen:
                        seen.add(out)
                        frontier.append(out)
        return result


def split(before, after, cells_before, cells_after):
    """Split a change of power into activity (toggles at the old energy per toggle) and the rest."""
    power_before = sum(before.power[name][4] for name in cells_before)
    power_after = sum(after.power[name][4] for name in cells_after)
    toggles_before = sum(before.toggles(name) for name in cells_before)
    toggles_after = sum(after.toggles(name) for name in cells_after)
    activity = power_before / toggles_before * (toggles_after - toggles_before) if toggles_before else 0.0
    return power_before, power_after, toggles_before, toggles_after, activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "SIGNOFF", "NETLIST"),
                        help="a sign-off folder and its layout's final netlist; the first is the reference")
    parser.add_argument("--macros", help="SRAM masters, comma-separated (default: those of the settings)")
    parser.add_argument("--settings", action="append", metavar="FILE",
                        help="the settings file of a run's part, given once for each part; empty for "
                        "flow/settings.tcl alone (default: flow/settings.tcl alone)")
    parser.add_argument("--stages", type=int, default=3, help="register stages of read-data fan-out to follow")
    parser.add_argument("--sram", action="append", help="follow the read data of this SRAM alone (default: all)")
    args = parser.parse_args()
    if len(args.run) != 2:
        fail("give exactly two runs")
    if args.macros:
        macros = set(args.macros.split(","))
    else:
        macros = set()
        for settings in args.settings or [""]:
            try:
                macros.update(flow_settings.read(settings, ("macro_masters",))["macro_masters"])
            except flow_settings.SettingsError as error:
                fail(str(error))
    progress("SRAM masters: %s" % ", ".join(sorted(macros)))
    before, after = (Run(label, signoff, netlist, macros) for label, signoff, netlist in args.run)

    # Print the sign-off groups
    print()
    print("%-34s %9s %9s %9s" % ("sign-off group (mW)", before.label, after.label, "change"))
    for group in ("macro", "clock", "sequential", "combinational", "leakage"):
        key = group + "_power_mw"
        print("%-34s %9.3f %9.3f %9.3f" % (group, before.figures[key], after.figures[key],
                                             after.figures[key] - before.figures[key]))
    logic_before = before.figures["sequential_power_mw"] + before.figures["combinational_power_mw"]
    logic_after = after.figures["sequential_power_mw"] + after.figures["combinational_power_mw"]
    print("%-34s %9.3f %9.3f %9.3f" % ("logic (sequential+combinational)", logic_before, logic_after,
                                         logic_after - logic_before))
    print("%-34s %9.3f %9.3f %9.3f" % ("power_mw", before.figures["power_mw"], after.figures["power_mw"],
                                         after.figures["power_mw"] - before.figures["power_mw"]))

    # Print the logic by unit
    print()
    print("logic by unit (sequential and combinational groups, mW; added = repair, hold, ECO and remap cells)")
    print("%-24s %8s %8s %8s %8s %8s %8s %8s %8s" % (
        "unit", "seq", "comb", "added", before.label, "seq", "comb", "added", after.label) + "   change")
    units = sorted(set(before.unit.values()) | set(after.unit.values()))
    table = []
    for unit in units:
        row = []
        for run in (before, after):
            sums = {"sequential": 0.0, "combinational": 0.0, "added": 0.0}
            for name, group in run.group.items():
                if run.unit[name] != unit or group not in ("sequential", "combinational"):
                    continue
                sums[group] += run.power[name][4]
                if kind_of(name) != "own":
                    sums["added"] += run.power[name][4]
            row.append(sums)
        table.append((unit, row))
    totals = [[0.0] * 4, [0.0] * 4]
    for unit, row in sorted(table, key=lambda item: (item[1][1]["sequential"] + item[1][1]["combinational"])
                            - (item[1][0]["sequential"] + item[1][0]["combinational"])):
        cells = []
        for index, sums in enumerate(row):
            total = sums["sequential"] + sums["combinational"]
            cells += [sums["sequential"], sums["combinational"], sums["added"], total]
            for column, value in enumerate((sums["sequential"], sums["combinational"], sums["added"], total)):
                totals[index][column] += value
        if max(abs(value) for value in cells) < 0.0005:
            continue
        print("%-24s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" % (
            (unit,) + tuple(cells) + (cells[7] - cells[3],)))
    print("%-24s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" % (
        ("all logic",) + tuple(totals[0]) + tuple(totals[1]) + (totals[1][3] - totals[0][3],)))

    # Print the SRAM read data
    print()
    print("SRAM read data: mean toggles per bit and cycle, and read-data net power (the SRAM's switching power, mW)")
    cycle_rate = before.activity["core_clk"][0] / 2
    print("%-26s %8s %8s %8s %8s" % ("SRAM", before.label, after.label, before.label, after.label))
    # An SRAM of one run alone, as where the two parts hold different memories, is shown with dashes
    srams = sorted({name for run in (before, after) for name, row in run.power.items() if row[0] in macros})
    nets = {}
    for run in (before, after):
        if not any(name in run.power for name in srams):
            fail("%s has no SRAM of the masters %s" % (run.label, ", ".join(sorted(macros))))
    for sram in srams:
        figures = []
        for run in (before, after):
            if sram not in run.power:
                figures.append(("%8s" % "-", "%8s" % "-"))
                continue
            pins = run.outputs.get(sram, [])
            rates = [run.activity.get("%s.%s" % (sram, pin), (None,))[0] for pin, _ in pins]
            if not pins or None in rates:
                fail("%s: no activity for the read data of %s" % (run.label, sram))
            if not args.sram or sram in args.sram:
                nets.setdefault(run.label, []).extend(net for _, net in pins)
            figures.append(("%8.3f" % (sum(rates) / len(rates) / cycle_rate), "%8.3f" % run.power[sram][2]))
        print("%-26s %s %s %s %s" % (sram, figures[0][0], figures[1][0], figures[0][1], figures[1][1]))

    # Print the read-data fan-out by register stage
    print()
    print("fan-out of %s read data by register stage" % (", ".join(args.sram) if args.sram else "the SRAMs'"))
    print("(logic up to a register, then that register's outputs); toggles in G/s at the cells' outputs, power in mW;")
    print("'by tgl' is the change at the old power per toggle")
    print("%-5s %-13s %6s %6s %8s %8s %8s %8s %8s %8s" % (
        "stage", "cells", "count", "count", "toggles", "toggles", before.label, after.label, "change", "by tgl"))
    for run in (before, after):
        if run.label not in nets:
            fail("%s holds none of the SRAMs to follow" % run.label)
    stages_before = before.stages(nets[before.label], args.stages)
    stages_after = after.stages(nets[after.label], args.stages)
    cone_before, cone_after = set(), set()
    total = [0.0] * 4
    for stage in range(args.stages):
        for index, label in ((0, "logic"), (1, "registers")):
            cells_before, cells_after = stages_before[stage][index], stages_after[stage][index]
            cone_before |= cells_before
            cone_after |= cells_after
            result = split(before, after, cells_before, cells_after)
            # Leave registers unsplit, because their clock pin dominates and holds no output toggle.
            by_toggles = "%8.3f" % result[4] if index == 0 else "%8s" % "n/a"
            print("%-5d %-13s %6d %6d %8.2f %8.2f %8.3f %8.3f %8.3f %s" % (
                stage, label, len(cells_before), len(cells_after), result[2] * 1e-9, result[3] * 1e-9, result[0],
                result[1], result[1] - result[0], by_toggles))
            for column, value in enumerate((result[0], result[1], result[1] - result[0], result[4] * (index == 0))):
                total[column] += value
    print("%-5s %-13s %6d %6d %8s %8s %8.3f %8.3f %8.3f %8.3f" % (
        "all", "", len(cone_before), len(cone_after), "", "", *total))

    # Print the change outside the fan-out
    print()
    print("logic change outside that fan-out")
    print("%-34s %8s %8s %8s %8s %8s %8s" % ("cells", "toggles", "toggles", before.label, after.label, "change",
                                            "by tgl"))
    for group in ("sequential", "combinational"):
        cells_before = {name for name, value in before.group.items() if value == group} - cone_before
        cells_after = {name for name, value in after.group.items() if value == group} - cone_after
        result = split(before, after, cells_before, cells_after)
        by_toggles = "%8.3f" % result[4] if group == "combinational" else "%8s" % "n/a"
        print("%-34s %8.2f %8.2f %8.3f %8.3f %8.3f %s" % (
            group, result[2] * 1e-9, result[3] * 1e-9, result[0], result[1], result[1] - result[0], by_toggles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
