#!/usr/bin/env python3
"""Spare assignment of the STOPPED-event ECO"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
INVERTING = re.compile(r"^INV")
LIMITS = {"read_mux_depth": 6, "read_decode_depth": 4}


def fail(message):
    print(f"plan-eco: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"plan-eco: {message}", flush=True)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def layout_name(name):
    """The database's form of a netlist name: brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def register_base(name):
    cut = name.find("$")
    return name[:cut] if cut >= 0 else None


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.cells[plain(name)] = (master, pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            base = register_base(name)
            if base and master.startswith(("SDF", "DFF")) and "_clone" not in name:
                if base in self.registers:
                    fail(f"two registers are named {base}")
                self.registers[base] = name

    def register(self, base):
        if base not in self.registers:
            fail(f"no register {base} in the start netlist")
        return self.registers[base]

    def output_net(self, name):
        master, pins = self.cells[name]
        for pin in OUTPUT_PINS:
            if pin in pins:
                return pins[pin]
        return None

    def tree(self, register):
        """Nets of a register's buffer and inverter tree, as {net: true polarity}, from its QN"""
        start = self.cells[register][1]["QN"]
        found = {start: False}
        todo = [start]
        while todo:
            net = todo.pop()
            for name, pin in self.loads[net]:
                master = self.cells[name][0]
                if pin == "A" and PASS_THROUGH.match(master):
                    out = self.output_net(name)
                    if out and out not in found:
                        found[out] = found[net] ^ bool(INVERTING.match(master))
                        todo.append(out)
        return found

    def cone_registers(self, net, depth):
        """Registers in the fan-in of a net, up to a number of cell levels"""
        seen = set()
        registers = set()
        todo = [(net, 0)]
        while todo:
            net, level = todo.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            if master.startswith(("SDF", "DFF")):
                registers.add(register_base(name) or name)
                continue
            if level >= depth:
                continue
            for pin, source in pins.items():
                if pin not in OUTPUT_PINS:
                    todo.append((source, level + 1))
        return registers


def read_def_places(path):
    places = {}
    units = 1000
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                            int(match.group(4)) / units)
    return places


def read_spares(path):
    spares = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["cell"]:
            _, name, master, group, role, x, y, orient, clock = words
            spares[name] = {"master": master, "group": group, "role": role, "clock": clock}
    if not spares:
        fail(f"{path} lists no spare cell")
    return spares


def read_patch(path):
    """The patch module: ports and cells"""
    text = Path(path).read_text()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module in {path}")
    ports = {}
    for entry in header.group(2).split(","):
        words = entry.split()
        if words:
            ports[words[-1]] = words[0]
    body = text[header.end():]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        cells[name] = (master, dict(CONNECTION.findall(connections)))
    return ports, cells


def read_taps(path):
    taps = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            fail(f"tap line not understood: {line}")
        taps[words[0]] = tuple(words[1:])
    return taps


def term_groups(master, pin):
    """Pins in the same product term as a pin, for AND and AND-OR cells"""
    if re.match(r"^AND\d", master):
        return None
    if re.match(r"^AOI?\d", master):
        return pin[0]
    fail(f"no product-term rule for {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="start netlist, 1.6's final")
    parser.add_argument("--def", dest="def_path", required=True, help="start DEF")
    parser.add_argument("--spares", required=True, help="spare_cells.txt of 1.6")
    parser.add_argument("--patch", required=True, help="the patch in spare cell types")
    parser.add_argument("--taps", required=True, help="where the patch's ports join the layout")
    parser.add_argument("--edits", required=True, help="Tcl table of the connections to make")
    parser.add_argument("--record", required=True, help="record of the used spares")
    parser.add_argument("--names", required=True, help="the used flip-flops with the registers that they implement")
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    places = read_def_places(args.def_path)
    spares = read_spares(args.spares)
    ports, cells = read_patch(args.patch)
    taps = read_taps(args.taps)
    say(f"{len(netlist.cells)} cells, {len(spares)} spares, patch of {len(cells)} cells and {len(ports)} ports")
    for port in ports:
        if port not in taps:
            fail(f"port {port} of the patch has no tap")

    # The ECO stands beside the register cluster
    cluster = [places[name] for name, spare in spares.items() if spare["group"] in ("c0", "c1")]
    if not cluster:
        fail("the spare record has no register cluster c0 or c1")
    centre = (sum(x for x, _ in cluster) / len(cluster), sum(y for _, y in cluster) / len(cluster))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def driver_place(net):
        if net not in netlist.driver:
            fail(f"net {net} has no driver")
        return places[netlist.driver[net][0]]

    def nearest_in_tree(register, polarity):
        tree = netlist.tree(register)
        candidates = [net for net, value in tree.items() if value == polarity]
        if not candidates:
            fail(f"{register} has no {'true' if polarity else 'inverted'} net in its tree")
        return min(candidates, key=lambda net: (distance(driver_place(net), centre), len(netlist.loads[net]), net))

    # Resolve each tap to a net of the start layout
    port_net = {}
    port_place = {}
    cuts = []
    notes = []
    for port, (kind, target, polarity) in taps.items():
        if kind == "clock":
            continue
        if kind == "tree":
            register = netlist.register(target)
            net = nearest_in_tree(register, polarity == "true")
            port_net[port] = net
            port_place[port] = driver_place(net)
            notes.append(f"{port}: {net}, {polarity} copy of {target} in its tree, driven at {driver_place(net)}")
        elif kind == "load_enable":
            # the enable of a register's load multiplexer: the partner of the register's own value in the hold term
            register = netlist.register(target)
            own = {net for net, value in netlist.tree(register).items() if value}
            master, pins = netlist.cells[netlist.driver[netlist.cells[register][1]["D"]][0]]
            hold = [pin for pin, net in pins.items() if pin not in OUTPUT_PINS and net in own]
            if len(hold) != 1:
                fail(f"{target}: the load multiplexer {master} reads the register's value on {len(hold)} pins")
            group = term_groups(master, hold[0])
            partners = [pin for pin in pins if pin not in OUTPUT_PINS and pin != hold[0] and pin[0] == group]
            if len(partners) != 1:
                fail(f"{target}: the hold term of {master} has {len(partners)} other pins")
            enable_n = pins[partners[0]]
            inverter, _ = netlist.driver[enable_n]
            if not INVERTING.match(netlist.cells[inverter][0]):
                fail(f"{target}: the hold enable {enable_n} comes from no inverter")
            enable = netlist.cells[inverter][1]["A"]
            net = enable if polarity == "true" else enable_n
            port_net[port] = net
            port_place[port] = driver_place(net)
            notes.append(f"{port}: {net}, load enable of {target} ({polarity})")
        elif kind == "read_decode":
            # the address decode that the read multiplexer pairs with the register's value for read data bit N
            register = netlist.register(target)
            bit = re.search(r"\[(\d+)\]$", target)
            bit = bit.group(1) if bit else "0"
            read_register = netlist.register(f"u_registers.s_axil_rdata[{bit}]")
            read_d = netlist.cells[read_register][1]["D"]
            found = []
            for net, value in netlist.tree(register).items():
                if not value:
                    continue
                for name, pin in netlist.loads[net]:
                    master, pins = netlist.cells[name]
                    out = netlist.output_net(name)
                    if not re.match(r"^(AO|AND)", master) or out is None:
                        continue
                    # does this cell's output reach the read data register within a few levels?
                    reach = {out}
                    for _ in range(LIMITS["read_decode_depth"]):
                        reach |= {netlist.output_net(load) for n in list(reach) for load, _ in netlist.loads[n]
                                  if netlist.output_net(load) and not netlist.cells[load][0].startswith("SDF")}
                    if read_d not in reach:
                        continue
                    group = term_groups(master, pin)
                    partners = [p for p in pins if p not in OUTPUT_PINS and p != pin
                                and (group is None or p[0] == group) and pins[p] != net]
                    found.append((name, pin, [pins[p] for p in partners]))
            if len(found) != 1 or len(found[0][2]) != 1:
                fail(f"{target}: read multiplexer terms found {found}")
            net = found[0][2][0]
            port_net[port] = net
            port_place[port] = driver_place(net)
            notes.append(f"{port}: {net}, read decode paired with {target} in {found[0][0]}")
        elif kind == "d":
            register = netlist.register(target)
            net = netlist.cells[register][1]["D"]
            port_net[port] = net
            port_place[port] = driver_place(net)
            notes.append(f"{port}: {net}, next state of {target}")
        elif kind == "dnew":
            register = netlist.register(target)
            cuts.append((register, "D", netlist.cells[register][1]["D"], port))
            port_place[port] = places[register]
        elif kind == "read_mux":
            # the read multiplexer's output for one bit: the net nearest the read data register's D whose
            # fan-in holds a register setting of that bit, but neither the table data nor the read data itself
            register = netlist.register(target)
            bit = re.search(r"\[(\d+)\]$", target).group(1)
            source = f"u_registers.threshold[{bit}]"
            avoid = {f"u_registers.table_rdata[{bit}]", target}
            todo = [netlist.cells[register][1]["D"]]
            chosen = None
            for _ in range(LIMITS["read_mux_depth"]):
                following = []
                for net in todo:
                    cone = netlist.cone_registers(net, 12)
                    if source in cone and not cone & avoid:
                        chosen = net
                        break
                    name, _ = netlist.driver[net]
                    following += [n for p, n in netlist.cells[name][1].items() if p not in OUTPUT_PINS]
                if chosen:
                    break
                todo = following
            if chosen is None:
                fail(f"{target}: no read multiplexer output found")
            if len(netlist.loads[chosen]) != 1:
                fail(f"{target}: the read multiplexer output {chosen} has {len(netlist.loads[chosen])} loads")
            port_net[port] = chosen
            port_place[port] = driver_place(chosen)
            notes.append(f"{port}: {chosen}, read multiplexer output of bit {bit}, read by "
                         f"{netlist.loads[chosen][0][0]}/{netlist.loads[chosen][0][1]}")
        elif kind == "read_cut":
            before = [p for p, (k, t, _) in taps.items() if k == "read_mux" and t == target]
            if len(before) != 1:
                fail(f"{port}: no read_mux tap for {target}")
            cuts.append(("read_mux", before[0], None, port))
        else:
            fail(f"tap kind {kind} not known")
    for entry in list(cuts):
        if entry[0] == "read_mux":
            cuts.remove(entry)
            net = port_net[entry[1]]
            name, pin = netlist.loads[net][0]
            cuts.append((name, pin, net, entry[3]))
            port_place[entry[3]] = places[name]
    for note in notes:
        say(note)

    # Wires of the patch: a tap's net, a flip-flop's QN net of the layout, or a new net
    flops = {name: cell for name, cell in cells.items() if cell[0].startswith("SDF")}
    gates = {name: cell for name, cell in cells.items() if not cell[0].startswith("SDF")}
    clock_of = {}
    for name, (master, pins) in flops.items():
        clock = taps[pins["CLK"]][1]
        clock_of[name] = clock

    # Assign: flip-flops from the register cluster of their clock, gates the nearest free spare of their type to
    # the pins that they join, repeated until the choice settles
    by_master = defaultdict(list)
    for name, spare in spares.items():
        if spare["role"] not in ("tie", "tie_ff"):
            by_master[spare["master"]].append(name)
    choice = {name: None for name in cells}
    place_of = {name: centre for name in cells}

    def wire_places(wire, exclude):
        points = []
        if wire in port_place:
            points.append(port_place[wire])
        for other, (master, pins) in cells.items():
            if other != exclude and wire in pins.values():
                points.append(place_of[other])
        return points

    order = list(flops) + list(gates)
    for round_number in range(6):
        taken = set()
        changed = 0
        for name in order:
            master, pins = cells[name]
            points = []
            for pin, wire in pins.items():
                if pin in ("CLK", "SE", "SI"):
                    continue
                points += wire_places(wire, name)
            target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
                if points else centre
            candidates = [spare for spare in by_master.get(master, []) if spare not in taken]
            if name in flops:
                group = "c0" if clock_of[name] == "cfg_clk" else "c1"
                candidates = [spare for spare in candidates if spares[spare]["group"] == group
                              and spares[spare]["clock"] == clock_of[name]]
            if not candidates:
                fail(f"no free spare {master} for {name}")
            best = min(candidates, key=lambda spare: (distance(places[spare], target), spare))
            taken.add(best)
            if choice[name] != best:
                changed += 1
            choice[name] = best
            place_of[name] = places[best]
        say(f"assignment round {round_number + 1}: {changed} choices changed")
        if changed == 0:
            break
    else:
        fail("the assignment did not settle in six rounds")

    # Nets: each wire to a layout net, or a new one
    wire_net = dict(port_net)
    new_nets = []
    for name, (master, pins) in flops.items():
        qn = netlist.cells[choice[name]][1].get("QN")
        if not qn:
            fail(f"spare {choice[name]} has no QN net")
        wire_net[pins["QN"]] = qn
    for name, (master, pins) in cells.items():
        for pin, wire in pins.items():
            if wire not in wire_net and pin not in ("CLK",):
                wire_net[wire] = f"stop_event_{wire}"
                new_nets.append(wire_net[wire])

    # The edits and the record
    edits = []
    record = [
        "# Spares used by the STOPPED-event ECO, written by stop_event/plan_eco.py",
        "# used <instance> <master> <group> <role> <function> <pin>=<net> ...",
        "# cut <instance> <pin> <net before> <net after>",
    ]
    register_of = {"stopped_before_reg": "u_registers.stopped_before", "toggle_reg": "u_registers.clear_toggle[2]",
                   "clear_seen_reg": "u_registers.clear_seen[2]", "event_reg": "u_registers.events[2]",
                   "enable_reg": "u_registers.irq_enable[2]"}
    for name in order:
        master, pins = cells[name]
        spare = choice[name]
        connected = []
        for pin, wire in pins.items():
            if pin == "CLK":
                continue
            net = wire_net[wire]
            connected.append((pin, net))
            if not (name in flops and pin == "QN"):
                edits.append((spare, pin, net))
        function = register_of.get(name, f"stop_event_{name}") if name in flops else f"stop_event_{name}"
        if name in flops and name not in register_of:
            fail(f"flip-flop {name} has no register name")
        record.append(f"used {spare} {spares[spare]['master']} {spares[spare]['group']} {spares[spare]['role']} "
                      f"{function} " + " ".join(f"{pin}={net}" for pin, net in connected))
        say(f"{name:22s} -> {spare:22s} at ({places[spare][0]:.1f}, {places[spare][1]:.1f})")
    for instance, pin, before, port in cuts:
        after = wire_net[port]
        record.append(f"cut {instance} {pin} {before} {after}")
        edits.append((instance, pin, after))
        say(f"cut {instance}/{pin}: {before} -> {after}")

    with open(args.edits, "w") as stream:
        stream.write("# Connections of the STOPPED-event ECO, written by stop_event/plan_eco.py\n")
        stream.write("set new_nets {\n")
        for net in sorted(set(new_nets)):
            stream.write(f"    {{{layout_name(net)}}}\n")
        stream.write("}\nset connections {\n")
        for instance, pin, net in edits:
            stream.write(f"    {{{{{layout_name(instance)}}} {pin} {{{layout_name(net)}}}}}\n")
        stream.write("}\n")
    Path(args.record).write_text("\n".join(record) + "\n")
    Path(args.names).write_text("# Used spare flip-flops and their registers, written by stop_event/plan_eco.py\n"
                                + "".join(f"{choice[name]} {register_of[name]}\n" for name in flops))
    counts = defaultdict(int)
    for name in cells:
        counts[spares[choice[name]]["role"]] += 1
    say(f"wrote {args.edits} and {args.record}: {len(cells)} spares used ("
        + ", ".join(f"{count} {role}" for role, count in sorted(counts.items())) + f"), {len(cuts)} cuts, "
        f"{len(set(new_nets))} new nets")


if __name__ == "__main__":
    main()
