#!/usr/bin/env python3
"""Spare cell field check."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings  # noqa: E402
from check_fanout import cell_lefs, expand_ports, plain, read_connections  # noqa: E402

REACH = 14.0
CLUSTER_SIDE = 20.0
CLUSTER_FLOPS = 16
FLAVOUR = "_ASAP7_75t_L"
GATES = {"inv": ("INVx2", 2), "buf": ("BUFx2", 1), "nand": ("NAND2xp5", 2), "nor": ("NOR2xp33", 2),
         "aoi": ("AOI22xp5", 1), "oai": ("OAI22xp5", 1), "xor": ("XOR2xp5", 1), "ao": ("AO22x1", 1)}
MASTERS = {"ff": "SDFHx1" + FLAVOUR, "tie": "TIELOx1" + FLAVOUR, "tie_ff": "TIELOx1" + FLAVOUR,
           **{role: name + FLAVOUR for role, (name, _) in GATES.items()}}
GATE_MIX = {role: count for role, (_, count) in GATES.items()}
ORDINARY_MIX = Counter({"ff": 1, "tie": 1, **GATE_MIX})
CLUSTER_MIX = Counter({"ff": CLUSTER_FLOPS, "tie": 1, "tie_ff": 1, **GATE_MIX})
KINDS = ("grid", "strip", "fill", "cluster")
CLUSTERS = {"c0": "cfg_clk", "c1": "core_clk"}
CLOCKS = ("core_clk", "cfg_clk")
CHAIN_CLOCKS = {**{chain: "core_clk" for chain in range(7)}, 7: "cfg_clk"}
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | ROTATED
REGISTER = re.compile(r"^(SDF|DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
EXAMPLES = 3

Group = namedtuple("Group", "kind x y clock core cfg")
Cell = namedtuple("Cell", "master group role x y orient clock")
Component = namedtuple("Component", "master status x y orient")
Master = namedtuple("Master", "width height block pins")
Used = namedtuple("Used", "master group role function pins")
Cut = namedtuple("Cut", "instance pin before after")


class InputError(Exception):
    pass


def say(message):
    print(f"check_spares: {message}", flush=True)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def describe(pin):
    instance, name = pin
    return f"port {name}" if instance is None else f"{instance}/{name}"


# Inputs

def read_record(path):
    groups, cells = {}, {}
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the record: {error}") from None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "group" and len(words) == 8:
                name, kind, x, y, clock, core, cfg = words[1:]
                if kind in KINDS and clock in CLOCKS and name not in groups:
                    groups[name] = Group(kind, float(x), float(y), clock, int(core), int(cfg))
                    continue
            elif words[0] == "cell" and len(words) == 9:
                name, master, group, role, x, y, orient, clock = words[1:]
                clocks = CLOCKS if role == "ff" else ("-",)
                if (name.startswith("spare_") and role in MASTERS and orient in ORIENTS and clock in clocks
                        and name not in cells):
                    cells[name] = Cell(master, group, role, int(x), int(y), orient, clock)
                    continue
        except ValueError:
            pass
        raise InputError(f"{path}:{number}: cannot read line: {line.strip()[:100]}")
    if not groups or not cells:
        raise InputError(f"{path} holds no groups or no cells")
    orphans = sorted(name for name, cell in cells.items() if cell.group not in groups)
    if orphans:
        raise InputError(f"{path}: {len(orphans)} cells name a group without a group line, e.g. {orphans[0]}")
    return groups, cells


def read_eco_record(path):
    used, cuts = {}, []
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the ECO record: {error}") from None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "used" and len(words) >= 7 and words[1] not in used:
            pins = {}
            for word in words[6:]:
                pin, _, net = word.partition("=")
                if not pin or not net or pin in pins:
                    break
                pins[pin] = net
            else:
                used[words[1]] = Used(*words[2:6], pins)
                continue
        elif words[0] == "cut" and len(words) == 5:
            cuts.append(Cut(*words[1:]))
            continue
        raise InputError(f"{path}:{number}: cannot read line: {line.strip()[:100]}")
    if not used and not cuts:
        raise InputError(f"{path} names no used spare and no cut pin")
    return used, cuts


def eco_problems(used, cells):
    """Compare each used spare with its line in the insertion record, as {instance: problem}."""
    problems = {}
    for name, entry in sorted(used.items()):
        cell = cells.get(name)
        if cell is None:
            problems[name] = f"{name} is not a recorded spare"
        elif (entry.master, entry.group, entry.role) != (cell.master, cell.group, cell.role):
            problems[name] = (f"{name} is {entry.master} {entry.group} {entry.role} in the ECO record, "
                              f"{cell.master} {cell.group} {cell.role} in the insertion record")
        elif cell.role not in GATES and cell.role != "ff":
            problems[name] = f"{name} is a {cell.role} cell, which is not taken into use"
    return problems


def read_lefs(folder, settings=None):
    """Read the cell LEFs of a folder, with the LEF of each macro master of the part's settings, or every
    fakeram LEF of the folder where no settings file is given."""
    folder = Path(folder)
    if settings is None:
        paths = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(folder.glob("fakeram*.lef"))
    else:
        try:
            masters = flow_settings.read(settings, ("macro_masters",))["macro_masters"]
            paths = cell_lefs(folder, masters)
        except (OSError, flow_settings.SettingsError) as error:
            raise InputError(str(error))
    if not paths:
        raise InputError(f"no cell LEF in {folder}")
    masters = {}
    for path in paths:
        name = pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin, width, height, block, pins = words[1], None, 0.0, 0.0, False, {}
            elif name is None:
                continue
            elif pin is None and words[0] == "CLASS":
                block = words[1] == "BLOCK"
            elif pin is None and words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif pin is None and words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words == ["END", pin]:
                if direction and use not in ("POWER", "GROUND"):
                    pins[pin] = direction
                pin = None
            elif words == ["END", name]:
                masters[name] = Master(width, height, block, pins)
                name = None
    return masters, paths


def read_def(path):
    """Return the units, the components and the connections of every net that reaches a spare_ instance."""
    units, declared = None, None
    components, nets = {}, []
    section, tokens = None, []
    connections = inside = None
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read the DEF: {error}") from None
    with stream:
        for line in stream:
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    section, declared = "COMPONENTS", int(words[1])
                elif words[:1] == ["NETS"]:
                    section = "NETS"
                continue

            # Read a component, one statement to a semicolon
            if section == "COMPONENTS":
                words = line.split()
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                tokens += words
                if not tokens or not tokens[-1].endswith(";"):
                    continue
                statement, tokens = tokens, []
                if statement[-1] != ";":
                    statement[-1:] = [statement[-1][:-1], ";"]
                if len(statement) < 4 or statement[0] != "-":
                    raise InputError(f"cannot read component: {' '.join(statement)[:100]}")
                name, master = unescape(statement[1]), statement[2]
                status = x = y = orient = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(statement):
                        status, x, y, orient = word, int(statement[index + 2]), int(statement[index + 3]), \
                            statement[index + 5]
                    elif word == "UNPLACED":
                        status = word
                components[name] = Component(master, status, x, y, orient)
                continue

            # Read a net's pins, up to its first + or ;
            stripped = line.lstrip()
            if stripped.startswith("END NETS"):
                section = None
                continue
            if stripped.startswith("- "):
                words = stripped.split()[2:]
                connections, inside = [], None
                nets.append(connections)
            elif connections is None:
                continue
            else:
                words = stripped.split()
            for word in words:
                if inside is not None:
                    if word == ")":
                        if len(inside) >= 2:
                            instance = None if inside[0] == "PIN" else unescape(inside[0])
                            connections.append((instance, unescape(inside[1])))
                        inside = None
                    else:
                        inside.append(word)
                elif word == "(":
                    inside = []
                elif word in ("+", ";") or word.endswith(";"):
                    connections = None
                    break
    if units is None or declared is None:
        raise InputError(f"{path} has no UNITS or no COMPONENTS")
    if declared != len(components):
        raise InputError(f"{path} declares {declared} components and holds {len(components)}")
    spare_nets = [net for net in nets if any(instance and instance.startswith("spare_") for instance, _ in net)]
    return units, components, spare_nets


def read_verilog(path):
    """Return the instances {name: (master, {pin: net})}, the input and output ports and the net aliases."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the netlist: {error}") from None
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if len(re.findall(r"\bmodule\s", text)) != 1:
        raise InputError(f"{path} is not one flat module")
    body = text[text.index(";", text.index("module")) + 1:]
    body = body[:body.rindex("endmodule")]
    instances, inputs, outputs, aliases = {}, set(), set(), []
    try:
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                direction, bits = expand_ports(statement)
                if direction != "output":
                    inputs.update(bits)
                if direction != "input":
                    outputs.update(bits)
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                match = re.fullmatch(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)", statement)
                if not match:
                    raise ValueError(f"unparsed assignment: {statement[:80]}")
                aliases.append((plain(match.group(1)), plain(match.group(2))))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise ValueError(f"unparsed statement: {statement[:80]}")
                master, name, pins = match.groups()
                instances[plain(name)] = (master, read_connections(pins, plain(name)))
    except ValueError as error:
        raise InputError(f"{path}: {error}") from None
    if not instances:
        raise InputError(f"{path} holds no instances")
    return instances, inputs, outputs, aliases


def read_chains(path):
    """Return {chain: (clock, scan_in, scan_out, [flip-flops])} and the problems of the list itself."""
    chains, problems, current = {}, [], None
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the chain list: {error}") from None
    lengths = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) >= 4 and words[1].isdigit() and words[3].isdigit():
            current = int(words[1])
            scan_in = words[4] if len(words) > 4 else f"scan_in[{current}]"
            scan_out = words[5] if len(words) > 5 else f"scan_out[{current}]"
            chains[current] = (words[2], scan_in, scan_out, [])
            lengths[current] = int(words[3])
        elif line[:1].isspace() and len(words) == 1 and current is not None:
            chains[current][3].append(unescape(words[0]))
        else:
            raise InputError(f"{path}:{number}: cannot read line: {line.strip()[:100]}")
    if not chains:
        raise InputError(f"{path} holds no chains")
    for chain, (clock, _, _, flops) in sorted(chains.items()):
        if lengths[chain] != len(flops):
            problems.append(f"chain {chain} declares {lengths[chain]} flip-flops and lists {len(flops)}")
        if CHAIN_CLOCKS.get(chain) != clock:
            problems.append(f"chain {chain} is on {clock}, not {CHAIN_CLOCKS.get(chain, 'a known clock')}")
    return chains, problems


# Netlist connectivity

class Netlist:

    def __init__(self, path, masters):
        self.instances, inputs, outputs, aliases = read_verilog(path)
        self.masters = masters
        self.parent = {}
        for left, right in aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.members = defaultdict(list)
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        missing = set()
        for name, (master, connections) in self.instances.items():
            view = masters.get(master)
            if view is None:
                missing.add(master)
                continue
            for pin, net in connections.items():
                direction = view.pins.get(pin)
                if direction is None:
                    raise InputError(f"{master} has no signal pin {pin} (instance {name})")
                net = self.find(net)
                self.members[net].append((name, pin))
                if direction != "INPUT":
                    self.drivers[net].append((name, pin))
                if direction != "OUTPUT":
                    self.sinks[net].append((name, pin))
        if missing:
            raise InputError(f"masters without a LEF view: {', '.join(sorted(missing)[:5])}")
        for port in inputs:
            self.members[self.find(port)].append((None, port))
            self.drivers[self.find(port)].append((None, port))
        for port in outputs:
            self.members[self.find(port)].append((None, port))
            self.sinks[self.find(port)].append((None, port))
        self.clock_cache = {}

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def master(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def pins(self, instance, direction):
        master = self.master(instance)
        return [pin for pin, kind in self.masters[master].pins.items() if kind == direction]

    def others(self, instance, pin):
        net = self.net(instance, pin)
        return set() if net is None else set(self.members[net]) - {(instance, pin)}

    def sequential(self, instance):
        view = self.masters[self.master(instance)]
        return view.block or "CLK" in view.pins

    def clock(self, net, through_gates):
        """Trace a clock net back to its port, as (port, None), or (None, problem)."""
        key = (net, through_gates)
        if key in self.clock_cache:
            return self.clock_cache[key]
        self.clock_cache[key] = result = self.trace_clock(net, through_gates)
        return result

    def trace_clock(self, net, through_gates):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"net {net} with {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance is None:
                return pin, None
            master = self.master(instance)
            inputs = self.pins(instance, "INPUT")
            if CLOCK_GATE.match(master):
                if not through_gates:
                    return None, f"clock gate {instance}"
                net = self.net(instance, "CLK")
            elif PASS_THROUGH.match(master) and len(inputs) == 1:
                net = self.net(instance, inputs[0])
            else:
                return None, f"{master} {instance}"
        return None, "a loop or an open pin"

    def scan_enable_nets(self):
        """The nets that carry scan_en itself, behind buffers and pairs of inverters.

        Repair splits the scan_en tree with inverter pairs, so an SE net counts when an even number of inverters
        lies between it and the port."""
        start = (self.find("scan_en"), False)
        seen, pending = {start}, [start]
        while pending:
            net, inverted = pending.pop()
            for instance, _ in self.sinks[net]:
                if instance is None or not PASS_THROUGH.match(self.master(instance)):
                    continue
                flip = inverted != (not BUFFER.match(self.master(instance)))
                for pin in self.pins(instance, "OUTPUT"):
                    state = (self.net(instance, pin), flip)
                    if state[0] is not None and state not in seen:
                        seen.add(state)
                        pending.append(state)
        return {net for net, inverted in seen if not inverted}

    def forward(self, net, follow):
        """Return the sinks reached from a net, passing the cells that follow(instance) accepts."""
        sinks, seen, pending = set(), {net}, [net]
        while pending:
            for instance, pin in self.sinks[pending.pop()]:
                if instance is None or not follow(instance):
                    sinks.add((instance, pin))
                    continue
                for output in self.pins(instance, "OUTPUT"):
                    next_net = self.net(instance, output)
                    if next_net is not None and next_net not in seen:
                        seen.add(next_net)
                        pending.append(next_net)
        return sinks

    def backward(self, net):
        """Return the driver of a net behind buffers and inverters, or None."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance is None or not PASS_THROUGH.match(self.master(instance)):
                return drivers[0]
            inputs = self.pins(instance, "INPUT")
            net = self.net(instance, inputs[0]) if len(inputs) == 1 else None
        return None


# Findings

class Findings:

    def __init__(self):
        self.failures = {}

    def fail(self, rule, message):
        self.failures.setdefault(rule, []).append(message)

    def close(self, rule, summary):
        """Print a rule's verdict with its first failures."""
        problems = self.failures.get(rule, [])
        if not problems:
            say(f"{rule}: PASS {summary}")
            return
        say(f"{rule}: FAIL {plural(len(problems), 'problem')} ({summary})")
        for problem in problems[:10]:
            print(f"    {problem}")

    def finish(self):
        if not self.failures:
            say("PASS every rule holds")
            return 0
        parts = []
        for rule, problems in self.failures.items():
            examples = "; ".join(problems[:EXAMPLES]) + ("; ..." if len(problems) > EXAMPLES else "")
            parts.append(f"{rule} {len(problems)} ({examples})")
        say("FAIL " + ", ".join(parts))
        return 1


# Geometry

def box_of(component, masters, units):
    view = masters[component.master]
    width, height = (view.height, view.width) if component.orient in ROTATED else (view.width, view.height)
    x, y = component.x / units, component.y / units
    return x, y, x + width, y + height


def centre_of(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def distance_to(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def union(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


class BoxIndex:
    """Boxes binned by the reach, so that every box within reach of a point is in the point's bin."""

    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = defaultdict(list)
        for name, box in boxes.items():
            for column in range(math.floor((box[0] - REACH) / REACH), math.floor((box[2] + REACH) / REACH) + 1):
                for row in range(math.floor((box[1] - REACH) / REACH), math.floor((box[3] + REACH) / REACH) + 1):
                    self.bins[column, row].append(name)

    def nearest(self, x, y):
        candidates = self.bins.get((math.floor(x / REACH), math.floor(y / REACH)), [])
        best = min(((distance_to(self.boxes[name], x, y), name) for name in candidates), default=None)
        if best is None or best[0] > REACH:
            best = min((distance_to(box, x, y), name) for name, box in self.boxes.items())
        return best


# Layout rules

class Layout:

    def __init__(self, args):
        self.groups, self.cells = read_record(args.record)
        kinds = Counter(group.kind for group in self.groups.values())
        say(f"record {args.record}: {len(self.groups)} groups ("
            + ", ".join(f"{kinds[kind]} {kind}" for kind in KINDS) + f"), {len(self.cells)} cells")
        self.used, self.cuts = {}, []
        if args.eco_record:
            self.used, self.cuts = read_eco_record(args.eco_record)
            say(f"ECO record {args.eco_record}: {plural(len(self.used), 'used spare')}, "
                f"{plural(len(self.cuts), 'cut pin')}")
        self.masters, paths = read_lefs(args.lef_dir, args.settings)
        say(f"LEF: {len(self.masters)} masters from {len(paths)} files in {args.lef_dir}")
        self.units, self.components, self.spare_nets = read_def(args.def_path)
        unknown = sorted({component.master for component in self.components.values()} - set(self.masters))
        if unknown:
            raise InputError(f"DEF masters without a LEF view: {', '.join(unknown[:5])}")
        say(f"DEF {args.def_path}: {len(self.components)} components, {self.units} units to the um, "
            f"{len(self.spare_nets)} nets at spare cells")
        self.netlist = Netlist(args.netlist, self.masters)
        say(f"netlist {args.netlist}: {len(self.netlist.instances)} instances")
        self.chains, self.chain_problems = read_chains(args.chains)
        say(f"chain list {args.chains}: {len(self.chains)} chains, "
            f"{sum(len(chain[3]) for chain in self.chains.values())} flip-flops")
        self.findings = Findings()

        # Find the spare cells placed in the DEF and linked in the netlist with their recorded masters
        self.placed = {name: component for name, component in self.components.items()
                       if name in self.cells and component.master == self.cells[name].master
                       and component.status in ("PLACED", "FIXED", "COVER")}
        self.linked = {name for name, cell in self.cells.items()
                       if self.netlist.instances.get(name, ("",))[0] == cell.master}
        self.members = defaultdict(list)
        for name, cell in self.cells.items():
            self.members[cell.group].append(name)
        self.boxes = {}
        for group, names in self.members.items():
            boxes = [self.box(name) for name in names if name in self.placed]
            if boxes:
                self.boxes[group] = union(boxes)

        # Collect the functional registers with their clocks and centres
        self.registers = []
        for name, (master, _) in self.netlist.instances.items():
            if not REGISTER.match(master) or name in self.cells or name.startswith("spare_"):
                continue
            component = self.components.get(name)
            clock, _ = self.netlist.clock(self.netlist.net(name, "CLK"), through_gates=True)
            if component is not None and component.status in ("PLACED", "FIXED"):
                self.registers.append((name, clock, *centre_of(self.box(name))))
        say(f"{len(self.registers)} functional registers placed: " + ", ".join(
            f"{count} on {clock}" for clock, count in Counter(entry[1] for entry in self.registers).items()))

    def box(self, name):
        return box_of(self.components[name], self.masters, self.units)

    def fail(self, rule, message):
        self.findings.fail(rule, message)

    def tie_driver(self, instance, pin, roles):
        """Return a problem unless the pin's net is driven by a tie cell of the instance's own group."""
        net = self.netlist.net(instance, pin)
        if net is None:
            return f"{instance}/{pin} is open"
        drivers = self.netlist.drivers.get(net, [])
        group = self.cells[instance].group
        if len(drivers) == 1 and drivers[0][0] in self.cells:
            driver = self.cells[drivers[0][0]]
            if driver.group == group and driver.role in roles:
                return None
        return f"{instance}/{pin} is on net {net} from {', '.join(describe(pin) for pin in drivers) or 'nothing'}, " \
               f"not the {'/'.join(roles)} cell of group {group}"

    def tie_nets(self, group):
        nets = set()
        for name in self.members[group]:
            if self.cells[name].role in ("tie", "tie_ff") and name in self.linked:
                nets.update(self.netlist.net(name, pin) for pin in self.netlist.pins(name, "OUTPUT"))
        return nets - {None}

    def counts(self):
        rule = "counts"
        roles = defaultdict(Counter)
        for name, cell in self.cells.items():
            roles[cell.group][cell.role] += 1
            if cell.master != MASTERS[cell.role]:
                self.fail(rule, f"{name} is {cell.master}, role {cell.role} takes {MASTERS[cell.role]}")

        # Check the mix of each group
        expected = Counter()
        for group, entry in sorted(self.groups.items()):
            mix = CLUSTER_MIX if entry.kind == "cluster" else ORDINARY_MIX
            for role, count in mix.items():
                expected[MASTERS[role]] += count
            if roles[group] != mix:
                extra = roles[group] - mix
                short = mix - roles[group]
                self.fail(rule, f"group {group} ({entry.kind}) has " + ", ".join(
                    [f"{count} {role} too many" for role, count in sorted(extra.items())]
                    + [f"{count} {role} too few" for role, count in sorted(short.items())]))

        # Check the clocks of the register cluster
        clusters = sorted(group for group, entry in self.groups.items() if entry.kind == "cluster")
        for group in clusters:
            clocks = Counter(self.cells[name].clock for name in self.members[group] if self.cells[name].role == "ff")
            if len(clocks) != 1 or self.groups[group].clock not in clocks:
                self.fail(rule, f"cluster group {group} planned for {self.groups[group].clock} has flip-flops on "
                          + ", ".join(f"{count} {clock}" for clock, count in clocks.items()))
        found = {group: self.groups[group].clock for group in clusters}
        if found != CLUSTERS:
            self.fail(rule, "cluster groups " + (", ".join(f"{group} on {clock}" for group, clock in found.items())
                                                 or "missing") + ", not c0 on cfg_clk and c1 on core_clk")
        for name, cell in self.cells.items():
            group = self.groups[cell.group]
            if cell.role == "ff" and group.kind != "cluster" and cell.clock != group.clock:
                self.fail(rule, f"{name} is planned for {cell.clock}, its group {cell.group} for {group.clock}")

        # Find each spare in the DEF and the netlist
        for name, cell in sorted(self.cells.items()):
            if name not in self.components:
                self.fail(rule, f"{name} is not in the DEF")
            elif self.components[name].master != cell.master:
                self.fail(rule, f"{name} is {self.components[name].master} in the DEF, {cell.master} in the record")
            elif name not in self.placed:
                self.fail(rule, f"{name} is not placed in the DEF")
            if name not in self.netlist.instances:
                self.fail(rule, f"{name} is not in the netlist")
            elif name not in self.linked:
                self.fail(rule, f"{name} is {self.netlist.master(name)} in the netlist")
        for name in sorted(self.components):
            if name.startswith("spare_") and name not in self.cells:
                self.fail(rule, f"DEF instance {name} is not in the record")
        for name in sorted(self.netlist.instances):
            if name.startswith("spare_") and name not in self.cells:
                self.fail(rule, f"netlist instance {name} is not in the record")

        # Count the masters overall
        recorded = Counter(cell.master for cell in self.cells.values())
        in_def = Counter(component.master for name, component in self.components.items()
                         if name.startswith("spare_"))
        in_netlist = Counter(master for name, (master, _) in self.netlist.instances.items()
                             if name.startswith("spare_"))
        print(f"    {'master':<24} {'expected':>8} {'record':>8} {'DEF':>8} {'netlist':>8}")
        for master in sorted(set(expected) | set(recorded) | set(in_def) | set(in_netlist)):
            print(f"    {master:<24} {expected[master]:>8} {recorded[master]:>8} {in_def[master]:>8} "
                  f"{in_netlist[master]:>8}")
            if not expected[master] == recorded[master] == in_def[master] == in_netlist[master]:
                self.fail(rule, f"{master}: {expected[master]} expected, {recorded[master]} recorded, "
                          f"{in_def[master]} in the DEF, {in_netlist[master]} in the netlist")
        self.findings.close(rule, f"{len(self.groups)} groups, {len(self.cells)} cells")

    def reach(self):
        rule = "reach"
        if not self.boxes:
            self.fail(rule, "no group stands in the DEF")
            self.findings.close(rule, "no groups")
            return
        worst, beyond, count = self.farthest(self.boxes)
        self.reach_figure = worst[0]
        distance, name, group = worst
        if name is None:
            self.fail(rule, "no standard cell placed")
            self.findings.close(rule, "no cells")
            return
        x, y = centre_of(self.box(name))
        say(f"reach: {count} standard cells, the farthest is {name} ({self.components[name].master}) at "
            f"({x:.2f}, {y:.2f}) um, {distance:.2f} um from group {group} ({self.groups[group].kind})")
        for distance, name, group in sorted(beyond, reverse=True):
            self.fail(rule, f"{name} {distance:.2f} um from group {group}")
        self.findings.close(rule, f"largest distance {worst[0]:.2f} um, limit {REACH:.0f} um")

    def farthest(self, boxes):
        """Return the placed standard cell farthest from its nearest group, the cells beyond reach and the count."""
        index = BoxIndex(boxes)
        worst, beyond, count = (-1.0, None, None), [], 0
        for name, component in self.components.items():
            view = self.masters[component.master]
            if (component.status not in ("PLACED", "FIXED", "COVER") or view.block or LEFT_OUT.match(component.master)
                    or name in self.cells or name.startswith("spare_")):
                continue
            count += 1
            distance, group = index.nearest(*centre_of(self.box(name)))
            if distance > worst[0]:
                worst = (distance, name, group)
            if distance > REACH + 1e-9:
                beyond.append((distance, name, group))
        return worst, beyond, count

    def unused_reach(self):
        taken = {self.cells[name].group for name in self.used if name in self.cells}
        boxes = {group: box for group, box in self.boxes.items() if group not in taken}
        if not boxes:
            say("reach of the unused field: every group has a used cell")
            return
        (distance, name, group), _, _ = self.farthest(boxes)
        if name is None:
            return
        x, y = centre_of(self.box(name))
        say(f"reach of the unused field: {len(boxes)} of {len(self.boxes)} groups without a used cell, the farthest "
            f"cell is {name} at ({x:.2f}, {y:.2f}) um, {distance:.2f} um from group {group}")
        say(f"reach of the unused field: largest distance {distance:.2f} um (1.6: {self.reach_figure:.2f} um)")

    def cluster(self):
        rule = "cluster"
        clusters = sorted(group for group, entry in self.groups.items()
                          if entry.kind == "cluster" and group in self.boxes)
        if len(clusters) != 2:
            self.fail(rule, f"{len(clusters)} cluster groups stand in the DEF, not 2")
            self.findings.close(rule, "no cluster")
            return
        box = union([self.boxes[group] for group in clusters])
        width, height = box[2] - box[0], box[3] - box[1]
        if width > CLUSTER_SIDE + 1e-9 or height > CLUSTER_SIDE + 1e-9:
            self.fail(rule, f"groups {' and '.join(clusters)} span {width:.2f} x {height:.2f} um, "
                      f"more than {CLUSTER_SIDE:.0f} x {CLUSTER_SIDE:.0f} um")
        nearest = min(((distance_to(box, x, y), name) for name, clock, x, y in self.registers if clock == "cfg_clk"),
                      default=(math.inf, None))
        if nearest[0] > REACH + 1e-9:
            self.fail(rule, f"the nearest cfg_clk register ({nearest[1]}) is {nearest[0]:.2f} um from the cluster")
        say(f"cluster: groups {' and '.join(clusters)} span {width:.2f} x {height:.2f} um at "
            f"({box[0]:.2f}, {box[1]:.2f}) um, nearest cfg_clk register {nearest[1]} at {nearest[0]:.2f} um")
        self.findings.close(rule, f"{width:.2f} x {height:.2f} um, cfg_clk register at {nearest[0]:.2f} um")

    def logic(self):
        rule = "logic"
        checked = 0
        for name, cell in sorted(self.cells.items()):
            if cell.role not in GATES or name not in self.linked or name in self.used:
                continue
            checked += 1
            for pin in self.netlist.pins(name, "INPUT"):
                problem = self.tie_driver(name, pin, ("tie",))
                if problem:
                    self.fail(rule, problem)
            for pin in self.netlist.pins(name, "OUTPUT"):
                others = self.netlist.others(name, pin)
                if others:
                    self.fail(rule, f"{name}/{pin} drives " + ", ".join(describe(other) for other in sorted(
                        others, key=str)[:3]))
        in_use = sum(1 for name in self.used if name in self.linked and self.cells[name].role in GATES)
        self.findings.close(rule, f"{checked} logic spares tied and open" + (f", {in_use} in use" if in_use else ""))

        # Compare the netlist and the DEF on every spare pin
        rule = "nets"
        on_def = {}
        for connections in self.spare_nets:
            for pin in connections:
                on_def[pin] = set(connections) - {pin}
        compared = 0
        differences = defaultdict(list)
        for name in sorted(self.linked & set(self.placed)):
            for pin in self.masters[self.cells[name].master].pins:
                compared += 1
                netlist_side = frozenset(self.netlist.others(name, pin) | {(name, pin)})
                def_side = frozenset(on_def.get((name, pin), set()) | {(name, pin)})
                if netlist_side != def_side:
                    differences[netlist_side - def_side, def_side - netlist_side].append(f"{name}/{pin}")

        # Report a net that differs once, not once for each spare pin on it
        for (netlist_alone, def_alone), pins in differences.items():
            also = f" and {plural(len(pins) - 1, 'other spare pin')}" if len(pins) > 1 else ""
            self.fail(rule, f"{pins[0]}{also}: netlist alone "
                      f"{', '.join(sorted(map(describe, netlist_alone))[:2]) or '-'}, DEF alone "
                      f"{', '.join(sorted(map(describe, def_alone))[:2]) or '-'}")
        self.findings.close(rule, f"the netlist and the DEF agree on {compared} spare pins")

    def flops(self):
        rule = "flops"
        enable = self.netlist.scan_enable_nets()
        position = {}
        for chain, (_, _, _, flops) in self.chains.items():
            for index, flop in enumerate(flops):
                position[flop] = (chain, index)
        checked = 0
        for name, cell in sorted(self.cells.items()):
            if cell.role != "ff" or name not in self.linked:
                continue
            checked += 1
            group = self.groups[cell.group]

            # Check the tie, the enable and the clock
            problem = None if name in self.used else self.tie_driver(
                name, "D", ("tie_ff",) if group.kind == "cluster" else ("tie",))
            if problem:
                self.fail(rule, problem)
            if self.netlist.net(name, "SE") not in enable:
                self.fail(rule, f"{name}/SE is on {self.netlist.net(name, 'SE')}, not the scan_en net")
            clock, problem = self.netlist.clock(self.netlist.net(name, "CLK"), through_gates=False)
            if clock != cell.clock:
                self.fail(rule, f"{name}/CLK traces to {clock or problem}, planned {cell.clock}")
            if group.kind != "cluster":
                majority = "cfg_clk" if group.cfg > group.core else "core_clk"
                if group.clock != majority:
                    self.fail(rule, f"group {cell.group} is planned for {group.clock} with {group.core} core_clk "
                              f"and {group.cfg} cfg_clk registers in reach")

            # Check the neighbours in the chain
            if name not in position:
                self.fail(rule, f"{name} is in no scan chain")
                continue
            chain, index = position[name]
            chain_clock, scan_in, scan_out, flops = self.chains[chain]
            if chain_clock != cell.clock:
                self.fail(rule, f"{name} is in chain {chain} of {chain_clock}, planned {cell.clock}")
            previous = (flops[index - 1], "QN") if index else (None, scan_in)
            following = (flops[index + 1], "SI") if index + 1 < len(flops) else (None, scan_out)
            source = self.netlist.backward(self.netlist.net(name, "SI"))
            if source != previous:
                self.fail(rule, f"{name}/SI shifts from {describe(source) if source else 'no single driver'}, "
                          f"chain {chain} lists {describe(previous)}")
            net = self.netlist.net(name, "QN")
            sinks = set() if net is None else self.netlist.forward(
                net, lambda instance: PASS_THROUGH.match(self.netlist.master(instance)))
            if following not in sinks:
                self.fail(rule, f"{name}/QN does not reach {describe(following)}, next in chain {chain}")
        in_use = sum(1 for name in self.used if name in self.linked and self.cells[name].role == "ff")
        if in_use:
            self.findings.close(rule, f"{checked - in_use} spare flip-flops tied and {checked} enabled, clocked and "
                                      f"stitched, {in_use} in use")
        else:
            self.findings.close(rule, f"{checked} spare flip-flops tied, enabled, clocked and stitched")

        # Report the chain lengths
        rule = "chains"
        for problem in self.chain_problems:
            self.fail(rule, problem)
        for chain, (clock, _, _, flops) in sorted(self.chains.items()):
            spares = sum(1 for flop in flops if flop in self.cells)
            say(f"chain {chain} {clock}: {len(flops)} flip-flops, {spares} spare")
        core = [len(flops) for clock, _, _, flops in self.chains.values() if clock == "core_clk"]
        if core and max(core) - min(core) > 1:
            self.fail(rule, f"core_clk chains hold {min(core)} to {max(core)} flip-flops")
        self.findings.close(rule, f"{len(self.chains)} chains, core_clk lengths {min(core, default=0)} to "
                                  f"{max(core, default=0)}")

    def eco(self):
        rule = "used"
        problems = eco_problems(self.used, self.cells)
        for problem in problems.values():
            self.fail(rule, problem)
        roles = Counter()
        for name, entry in sorted(self.used.items()):
            if name in problems:
                continue
            cell = self.cells[name]
            if name not in self.linked:
                self.fail(rule, f"{name} is not in the netlist as {cell.master}")
                continue
            roles[cell.role] += 1

            # Check the listed pins against the netlist
            if cell.role == "ff":
                inputs, outputs = ["D"], ["QN"]
            else:
                inputs, outputs = self.netlist.pins(name, "INPUT"), self.netlist.pins(name, "OUTPUT")
            expected = set(inputs) | set(outputs)
            if set(entry.pins) != expected:
                self.fail(rule, f"{name} lists pins {' '.join(sorted(entry.pins))}, a used {cell.role} takes "
                          f"{' '.join(sorted(expected))}")
            ties = self.tie_nets(cell.group)
            for pin, listed in sorted(entry.pins.items()):
                if pin not in expected:
                    continue
                net = self.netlist.net(name, pin)
                if net is None:
                    self.fail(rule, f"{name}/{pin} is open, the ECO record lists {listed}")
                elif net != self.netlist.find(listed):
                    self.fail(rule, f"{name}/{pin} is on {net}, the ECO record lists {listed}")
                if net in ties and pin in inputs:
                    self.fail(rule, f"{name}/{pin} is still on the tie net {net} of group {cell.group}")

            # Check that the output drives new logic alone
            for pin in outputs:
                net = self.netlist.net(name, pin)
                if net is None:
                    continue
                if net in ties:
                    self.fail(rule, f"{name}/{pin} is on the tie net {net} of group {cell.group}")
                    continue
                others = [driver for driver in self.netlist.drivers.get(net, []) if driver != (name, pin)]
                if others:
                    self.fail(rule, f"{name}/{pin} shares net {net} with " + ", ".join(map(describe, others[:3])))
                if cell.role == "ff":
                    sinks = [sink for sink in self.netlist.forward(
                        net, lambda instance: PASS_THROUGH.match(self.netlist.master(instance)))
                        if not self.scan_sink(sink)]
                    if not sinks:
                        self.fail(rule, f"{name}/{pin} reaches only scan inputs and scan_out")
                elif not self.netlist.sinks.get(net):
                    self.fail(rule, f"{name}/{pin} drives nothing on {net}")
        mix = ", ".join(f"{roles[role]} {role}" for role in ("ff", *GATES) if roles[role])
        self.findings.close(rule, f"{plural(len(self.used), 'spare')} ({mix or 'none'})")

        # Check each existing pin that the ECO moved
        rule = "cuts"
        for cut in self.cuts:
            if cut.instance not in self.netlist.instances:
                self.fail(rule, f"{cut.instance} is not in the netlist")
                continue
            if cut.instance in self.cells and cut.instance not in self.used:
                self.fail(rule, f"{cut.instance}/{cut.pin} is cut, but no used line names the spare {cut.instance}")
            if cut.pin not in self.netlist.pins(cut.instance, "INPUT"):
                self.fail(rule, f"{cut.instance} ({self.netlist.master(cut.instance)}) has no input {cut.pin}")
                continue
            net = self.netlist.net(cut.instance, cut.pin)
            if net == self.netlist.find(cut.before):
                self.fail(rule, f"{cut.instance}/{cut.pin} is still on {cut.before}, the ECO record moves it to "
                          f"{cut.after}")
            elif net != self.netlist.find(cut.after):
                self.fail(rule, f"{cut.instance}/{cut.pin} is on {net or 'no net'}, the ECO record lists {cut.after}")
        self.findings.close(rule, f"{plural(len(self.cuts), 'pin')} moved to their new nets")

    def scan_sink(self, sink):
        instance, pin = sink
        if instance is None:
            return bool(re.fullmatch(r"scan_out\[\d+\]", pin))
        return pin == "SI" and bool(REGISTER.match(self.netlist.master(instance)))

    def places(self):
        rule = "places"
        for name, cell in sorted(self.cells.items()):
            component = self.placed.get(name)
            if component is None:
                continue
            if (component.x, component.y, component.orient) != (cell.x, cell.y, cell.orient):
                self.fail(rule, f"{name} at ({component.x}, {component.y}) {component.orient}, recorded "
                          f"({cell.x}, {cell.y}) {cell.orient}")
            if component.status != "FIXED":
                self.fail(rule, f"{name} is {component.status}")
        self.findings.close(rule, f"{len(self.placed)} spare cells fixed at their recorded places")

    def majority(self):
        bins = defaultdict(list)
        for _, clock, x, y in self.registers:
            bins[math.floor(x / REACH), math.floor(y / REACH)].append((clock, x, y))
        ordinary = differ = 0
        examples = []
        for group, entry in sorted(self.groups.items()):
            if entry.kind == "cluster":
                continue
            ordinary += 1
            counts = Counter()
            column, row = math.floor(entry.x / REACH), math.floor(entry.y / REACH)
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    for clock, x, y in bins.get((column + step_x, row + step_y), []):
                        if math.hypot(x - entry.x, y - entry.y) <= REACH:
                            counts[clock] += 1
            majority = "cfg_clk" if counts["cfg_clk"] > counts["core_clk"] else "core_clk"
            if majority != entry.clock:
                differ += 1
                examples.append(f"{group} planned {entry.clock} ({entry.core}/{entry.cfg}), final "
                                f"{counts['core_clk']}/{counts['cfg_clk']}")
        say(f"majority clock on the final layout differs from the record in {differ} of {ordinary} ordinary groups"
            + (": " + "; ".join(examples[:5]) if examples else ""))


def check_layout(args):
    layout = Layout(args)
    layout.counts()
    layout.reach()
    if args.eco_record:
        layout.unused_reach()
    layout.cluster()
    layout.logic()
    layout.flops()
    if args.eco_record:
        layout.eco()
    layout.places()
    layout.majority()
    return layout.findings.finish()


# Functional mode

def check_unobservable(args):
    groups, cells = read_record(args.record)
    say(f"record {args.record}: {len(groups)} groups, {len(cells)} cells")
    used = {}
    if args.eco_record:
        used, cuts = read_eco_record(args.eco_record)
        say(f"ECO record {args.eco_record}: {plural(len(used), 'used spare')}, {plural(len(cuts), 'cut pin')}")
    masters, paths = read_lefs(args.lef_dir, args.settings)
    say(f"LEF: {len(masters)} masters from {len(paths)} files in {args.lef_dir}")
    netlist = Netlist(args.netlist, masters)
    say(f"netlist {args.netlist}: {len(netlist.instances)} instances")
    synthesized = read_verilog(args.synth)[0]
    say(f"synthesized netlist {args.synth}: {len(synthesized)} instances")
    findings = Findings()
    spare_flops = sorted(name for name, cell in cells.items() if cell.role == "ff")

    # Match the registers by name
    rule = "registers"
    matched = clones = 0
    originals = {}
    for name, (master, _) in sorted(netlist.instances.items()):
        if not REGISTER.match(master) or name in cells:
            continue
        original = re.sub(r"_clone\d+$", "", name)
        if REGISTER.match(synthesized.get(original, ("",))[0]):
            matched += 1
            clones += original != name
            originals[original] = name
        else:
            findings.fail(rule, f"{name} ({master}) is not a synthesized register nor a recorded spare")

    # Match each used spare flip-flop by the register it becomes
    taken = 0
    problems = eco_problems(used, cells)
    for problem in problems.values():
        findings.fail(rule, problem)
    references = defaultdict(list)
    for name, (master, _) in synthesized.items():
        if REGISTER.match(master):
            references[name.split("$")[0]].append(name)
    for name, entry in sorted(used.items()):
        if name in problems or entry.role != "ff":
            continue
        found = references.get(entry.function, [])
        if len(found) != 1:
            findings.fail(rule, f"used spare {name} takes {entry.function}, which "
                          + (f"names {len(found)} synthesized registers" if found
                             else "is no register of the synthesized netlist"))
        elif found[0] in originals:
            findings.fail(rule, f"used spare {name} takes {found[0]}, which {originals[found[0]]} takes already")
        else:
            originals[found[0]] = name
            taken += 1
    for name in spare_flops:
        if name not in netlist.instances:
            findings.fail(rule, f"spare {name} is not in the netlist")
        elif netlist.master(name) != cells[name].master:
            findings.fail(rule, f"spare {name} is {netlist.master(name)} in the netlist")
    lost = sum(1 for name, (master, _) in synthesized.items() if REGISTER.match(master) and name not in originals)
    copies = f"{clones} copies" + (f", {plural(taken, 'used spare flip-flop')}" if used else "")
    say(f"{matched} registers matched to the synthesized netlist ({copies}), {lost} synthesized registers not in the "
        f"netlist")
    findings.close(rule, f"{matched} registers matched, {len(spare_flops)} spares"
                   + (f", {taken} of them in use" if used else ""))

    # Follow each spare flip-flop's output to its sinks
    rule = "observable"
    enable = netlist.scan_enable_nets()
    unobservable = observed = 0
    unused = [name for name in spare_flops if name not in used]
    for name in spare_flops:
        if name not in netlist.instances:
            continue
        net = netlist.net(name, "QN")
        sinks = set() if net is None else netlist.forward(net, lambda instance: not netlist.sequential(instance))
        bad = []
        for instance, pin in sorted(sinks, key=str):
            if instance is None:
                if not re.fullmatch(r"scan_out\[\d+\]", pin):
                    bad.append(f"port {pin}")
            elif not (REGISTER.match(netlist.master(instance)) and netlist.master(instance).startswith("SDF")
                      and pin == "SI" and netlist.net(instance, "SE") in enable):
                bad.append(f"{instance}/{pin} ({netlist.master(instance)})")

        # Expect a used flip-flop to reach its new logic, to catch a netlist from before the ECO
        if name in used:
            if bad:
                observed += 1
            else:
                findings.fail(rule, f"used spare {name}/QN reaches only scan inputs and scan_out")
        elif bad:
            findings.fail(rule, f"{name}/QN reaches {', '.join(bad[:3])}" + (" ..." if len(bad) > 3 else ""))
        else:
            unobservable += 1
    kind = "unused spare" if used else "spare"
    say(f"{unobservable} of {len(unused)} {kind} flip-flops reach only scan inputs and scan_out"
        + (f", {observed} of {len(spare_flops) - len(unused)} used ones reach their new logic" if used else ""))
    findings.close(rule, f"{unobservable} {kind} flip-flops unobservable with scan_en low")

    # Check that the logic spares drive nothing
    rule = "outputs"
    checked = 0
    for name, cell in sorted(cells.items()):
        if cell.role not in GATES or name not in netlist.instances or name in used:
            continue
        checked += 1
        for pin in netlist.pins(name, "OUTPUT"):
            others = netlist.others(name, pin)
            if others:
                findings.fail(rule, f"{name}/{pin} drives " + ", ".join(map(describe, sorted(others, key=str)[:3])))
    in_use = sum(1 for name in used if name in cells and cells[name].role in GATES)
    findings.close(rule, f"{checked} logic spares with open outputs" + (f", {in_use} in use" if in_use else ""))
    return findings.finish()


def main():
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
    parser = argparse.ArgumentParser(description="Check the spare cell field against its insertion record.")
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout", help="the field on the final layout")
    layout.add_argument("--record", required=True, type=Path, help="spare_cells.txt of the layout stage")
    layout.add_argument("--def", dest="def_path", required=True, type=Path, help="final DEF")
    layout.add_argument("--netlist", required=True, type=Path, help="final netlist")
    layout.add_argument("--chains", required=True, type=Path, help="scan chain list")
    layout.add_argument("--eco-record", type=Path, help="eco_spares.txt of a metal-only ECO")
    layout.add_argument("--lef-dir", type=Path, default=platform / "lef")
    layout.add_argument("--settings", metavar="FILE", help="the part's settings file, whose macro masters' LEFs are "
                        "read; empty for flow/settings.tcl alone (default: every fakeram LEF of --lef-dir)")
    functional = commands.add_parser("unobservable", help="the spare flip-flops hidden in functional mode")
    functional.add_argument("--record", required=True, type=Path, help="spare_cells.txt of the layout stage")
    functional.add_argument("--netlist", required=True, type=Path, help="final netlist")
    functional.add_argument("--synth", required=True, type=Path, help="synthesized netlist")
    functional.add_argument("--eco-record", type=Path, help="eco_spares.txt of a metal-only ECO")
    functional.add_argument("--lef-dir", type=Path, default=platform / "lef")
    functional.add_argument("--settings", metavar="FILE", help="as for layout")
    args = parser.parse_args()
    try:
        return check_layout(args) if args.command == "layout" else check_unobservable(args)
    except InputError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
