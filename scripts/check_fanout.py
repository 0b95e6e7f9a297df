#!/usr/bin/env python3
"""Register fanout check."""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF)")
DEFAULT_UNITS = ("u_transform", "u_sequencer")
DEFAULT_LIMIT = 32
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|" + IDENTIFIER + r"|[^\s()]+)?\s*\)\s*(?:,|$)")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
KEYWORDS = {"wire", "reg", "supply0", "supply1", "tri"}


def plain(name):
    """Drop the escape of an identifier and the space before a bit select."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def cell_lefs(lef_dir, masters):
    """Return the platform's standard cell LEFs and the LEF of each macro master of the layout settings."""
    paths = sorted(Path(lef_dir).glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not paths:
        raise OSError(f"no cell LEF in {lef_dir}")
    for master in masters:
        path = Path(lef_dir) / f"{master}.lef"
        if not path.is_file():
            raise OSError(f"no LEF {path} for the macro master {master}")
        paths.append(path)
    return paths


def read_directions(lef_paths):
    """Return {master: {pin: direction}} from LEF files."""
    directions = {}
    for path in lef_paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and pin and words[:2] == ["END", pin]:
                pin = None
            elif master and words[:2] == ["END", master]:
                master = None
    return directions


def expand_ports(words):
    """Return the bit names of a port declaration such as 'output [3:0] data'."""
    match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", words, re.S)
    if not match:
        raise ValueError(f"unparsed declaration: {words[:80]}")
    direction, high, low, names = match.groups()
    bits = []
    for name in names.split(","):
        name = plain(name)
        if high is None:
            bits.append(name)
        else:
            step = 1 if int(low) <= int(high) else -1
            bits += [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
    return direction, bits


def read_connections(text, name):
    """Return {pin: net} of one instance, with each bit of a concatenation on its own pin."""
    connections = {}
    position = 0
    while position < len(text):
        match = CONNECTION.match(text, position)
        if not match:
            raise ValueError(f"unparsed connection in {name}: {text[position:position + 60].strip()}")
        pin, net = match.groups()
        position = match.end()
        if net is None:
            continue
        if net.startswith("{"):
            bits = re.findall(IDENTIFIER + r"|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", net[1:-1])
            if len(bits) != net.count(",") + 1:
                raise ValueError(f"unparsed concatenation on {name}/{pin}")
            for index, bit in enumerate(reversed(bits)):
                if not CONSTANT.match(bit):
                    connections[f"{pin}[{index}]"] = plain(bit)
        elif not CONSTANT.match(net):
            if not re.fullmatch(IDENTIFIER, net):
                raise ValueError(f"unparsed net on {name}/{pin}: {net}")
            connections[pin] = plain(net)
    return connections


def read_netlist(path):
    """Return the instances {name: (master, {pin: net})}, the output ports and the net aliases."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    if len(re.findall(r"\bmodule\s", text)) != 1:
        raise ValueError("the netlist is not one flat module")
    body = text[text.index(";", text.index("module")) + 1:]
    body = body[:body.rindex("endmodule")]
    instances, outputs, aliases = {}, set(), []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            direction, bits = expand_ports(statement)
            if direction != "input":
                outputs.update(bits)
            continue
        if keyword in KEYWORDS:
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")", statement)
            if not match:
                raise ValueError(f"unparsed assignment: {statement[:80]}")
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        instances[plain(name)] = (master, read_connections(pins, plain(name)))
    return instances, outputs, aliases


class Netlist:
    """Loads of each net, with buffers and inverters followed."""

    def __init__(self, instances, outputs, aliases, directions):
        self.instances = instances
        self.directions = directions
        self.parent = {}
        for left, right in aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.loads = defaultdict(list)
        self.ports = defaultdict(int)
        missing = set()
        for name, (master, connections) in instances.items():
            pins = directions.get(master)
            if pins is None:
                missing.add(master)
                continue
            for pin, net in connections.items():
                if pins.get(pin) is None:
                    raise ValueError(f"{master} has no pin {pin}")
                if pins[pin] == "INPUT":
                    self.loads[self.find(net)].append((name, pin))
        if missing:
            raise ValueError(f"masters without a LEF view: {sorted(missing)[:5]}")
        for port in outputs:
            self.ports[self.find(port)] += 1

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def outputs(self, name):
        master, connections = self.instances[name]
        return [net for pin, net in connections.items() if self.directions[master].get(pin) == "OUTPUT"]

    def endpoints(self, name):
        """Count the endpoints that an instance drives, and the buffers and inverters passed on the way."""
        count, passed = 0, 0
        pending = [self.find(net) for net in self.outputs(name)]
        seen = set(pending)
        while pending:
            net = pending.pop()
            count += self.ports[net]
            for load, pin in self.loads[net]:
                master = self.instances[load][0]
                if PASS_THROUGH.match(master):
                    passed += 1
                    for output in self.outputs(load):
                        output = self.find(output)
                        if output not in seen:
                            seen.add(output)
                            pending.append(output)
                else:
                    count += 1
        return count, passed


def main():
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
    parser = argparse.ArgumentParser(description="Bound the endpoints that each register of some units drives.")
    parser.add_argument("netlist", type=Path, help="flat Verilog netlist of the placed or routed design")
    parser.add_argument("--units", nargs="+", default=list(DEFAULT_UNITS), help="instance prefixes to check")
    parser.add_argument("--limit", type=int, default=DEFAULT_LIMIT, help="most endpoints for one register")
    parser.add_argument("--lef-dir", type=Path, default=platform / "lef")
    parser.add_argument("--worst", type=int, default=10, help="registers to list")
    flow_settings.add_argument(parser)
    args = parser.parse_args()

    # Read the netlist and the pin directions of the cells and the part's macros
    try:
        masters = flow_settings.read(args.settings, ("macro_masters",))["macro_masters"]
        lefs = cell_lefs(args.lef_dir, masters)
        print(f"check_fanout: reading {args.netlist} and {len(lefs)} LEF files, macros {', '.join(masters)}")
        netlist = Netlist(*read_netlist(args.netlist), read_directions(lefs))
    except (OSError, ValueError, UnicodeDecodeError, flow_settings.SettingsError) as error:
        print(f"check_fanout: FAIL cannot read the inputs: {error}")
        return 1

    # Count each register's endpoints
    pattern = re.compile(r"^(" + "|".join(re.escape(unit) for unit in args.units) + r")([./]|$)")
    results = []
    for name, (master, _) in netlist.instances.items():
        if REGISTER.match(master) and pattern.match(name):
            results.append((*netlist.endpoints(name), name))
    if not results:
        print(f"check_fanout: FAIL no register found under {', '.join(args.units)}")
        return 1
    results.sort(key=lambda result: (-result[0], result[2]))
    by_unit = defaultdict(int)
    for _, _, name in results:
        by_unit[pattern.match(name).group(1)] += 1
    print("check_fanout: registers checked: " + ", ".join(f"{count} in {unit}" for unit, count in by_unit.items()))

    # Report the worst registers
    print(f"{'Endpoints':>9} {'Buffers':>7}  Register")
    for count, passed, name in results[:args.worst]:
        print(f"{count:9d} {passed:7d}  {name}")
    over = [result for result in results if result[0] > args.limit]
    if over:
        print(f"check_fanout: FAIL {len(over)} registers drive more than {args.limit} endpoints, "
              f"worst {over[0][2]} with {over[0][0]}")
        return 1
    print(f"check_fanout: PASS the worst register drives {results[0][0]} endpoints, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
