#!/usr/bin/env python3
"""Broken spare field in the final files, for the spare check."""
# deliberate test bug: one rule of the spare field is broken in place in the final DEF or netlist

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"plant: FAIL {message}")
    sys.exit(1)


def read_record(path):
    groups = {}
    cells = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "group":
            groups[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5])
        elif fields and fields[0] == "cell":
            cells.append(fields[1:])
    if not groups or not cells:
        fail(f"{path} lists no spare group")
    return groups, cells


def read_used(path):
    used = {}
    try:
        lines = open(path).read().splitlines() if path else []
    except OSError as error:
        fail(f"cannot read the ECO record: {error}")
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "used" and len(fields) >= 7:
            used[fields[1]] = (fields[4], dict(field.partition("=")[::2] for field in fields[6:]))
    return used


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S | re.M)
    if match is None:
        fail(f"no instance {name} in the netlist")
    return match


# Remove the groups of the longest strip line from the DEF
def remove_strip(args, groups):
    lines = defaultdict(list)
    for name, (kind, x, y, _) in groups.items():
        if kind == "strip":
            lines[("x", x)].append(name)
            lines[("y", y)].append(name)
    key, names = max(sorted(lines.items()), key=lambda item: len(item[1]))
    text = open(args.def_file).read()
    pattern = re.compile(r"^\s*- spare_(%s)_\S+ .*?;\n" % "|".join(names), re.M)
    text, removed = pattern.subn("", text)
    if removed == 0:
        fail("no strip group found in the DEF")
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", text,
                  count=1, flags=re.M)
    open(args.def_file, "w").write(text)
    print(f"plant: removed the {removed} cells of strip groups {', '.join(sorted(names))} on {key[0]} = {key[1]} um")


# Connect an unused spare NAND's output to the D net of the first functional register
def connect_output(args, cells, used):
    text = open(args.netlist).read()
    nand = next(cell[0] for cell in cells if cell[3] == "nand" and cell[0] not in used)
    register = re.search(r"^\s*SDFH\w+\s+(?!spare_)(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M)
    if register is None:
        fail("no functional register in the netlist")
    net = re.search(r"\.D\(([^()]*)\)", register.group(2)).group(1).strip()
    match = instance_span(text, nand)
    text = text[:match.end(1)] + f",\n    .Y({net})" + text[match.end(1):]
    open(args.netlist, "w").write(text)
    print(f"plant: {nand}/Y now drives {net}, the D net of {register.group(1)}")


# Put an ordinary group's unused spare flip-flop on the clock net of a cfg_clk cluster flip-flop
def swap_clock(args, cells, used):
    text = open(args.netlist).read()
    cfg_flop = next(cell[0] for cell in cells if cell[3] == "ff" and cell[7] == "cfg_clk" and cell[0] not in used)
    core_flop = next(cell[0] for cell in cells if cell[3] == "ff" and cell[7] == "core_clk" and "_c" not in cell[0]
                     and cell[0] not in used)
    cfg_net = re.search(r"\.CLK\(([^()]*)\)", instance_span(text, cfg_flop).group(1)).group(1)
    match = instance_span(text, core_flop)
    body = re.sub(r"\.CLK\([^()]*\)", f".CLK({cfg_net})", match.group(1), count=1)
    text = text[:match.start(1)] + body + text[match.end(1):]
    open(args.netlist, "w").write(text)
    print(f"plant: {core_flop}/CLK moved to {cfg_net.strip()}, the clock net of {cfg_flop}")


# Move one spare gate 5 um east in the DEF
def move_cell(args, cells):
    text = open(args.def_file).read()
    name = next(cell[0] for cell in cells if cell[3] == "ao")
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ (?:\+ SOURCE \S+ )?\+ FIXED \( )(\d+) (\d+)( \))",
                         re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + 5000} {match.group(3)}"
                              f"{match.group(4)}", text)
    if count != 1:
        fail(f"no fixed {name} in the DEF")
    open(args.def_file, "w").write(text)
    print(f"plant: moved {name} 5 um east")


# Put the first input of the first used spare gate on its group's tie net
def lift_input(args, cells, used):
    text = open(args.netlist).read()
    groups = {cell[0]: cell[2] for cell in cells}
    ties = {cell[2]: cell[0] for cell in cells if cell[3] == "tie"}
    gate = next((name for name, (role, pins) in used.items() if role != "ff" and set(pins) - {"Y"}), None)
    if gate is None or gate not in groups:
        fail("the ECO record names no used spare gate of the insertion record")
    group = groups[gate]
    tie = re.search(r"\.L\(([^()]*)\)", instance_span(text, ties[group]).group(1))
    if tie is None:
        fail(f"the tie cell {ties[group]} of group {group} drives no net")
    pin = sorted(set(used[gate][1]) - {"Y"})[0]
    match = instance_span(text, gate)
    old = re.search(r"\.%s\(([^()]*)\)" % pin, match.group(1))
    if old is None:
        fail(f"{gate}/{pin} is not connected in the netlist")
    body = match.group(1)[:old.start()] + f".{pin}({tie.group(1)})" + match.group(1)[old.end():]
    text = text[:match.start(1)] + body + text[match.end(1):]
    open(args.netlist, "w").write(text)
    print(f"plant: {gate}/{pin} moved from {old.group(1).strip()} to {tie.group(1).strip()}, the tie net of group "
          f"{group}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["strip", "output", "clock", "moved", "used"])
    parser.add_argument("--record", required=True)
    parser.add_argument("--eco-record")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    args = parser.parse_args()
    groups, cells = read_record(args.record)
    print(f"plant: {len(groups)} groups and {len(cells)} cells in {args.record}")
    used = read_used(args.eco_record)
    if args.eco_record:
        print(f"plant: {len(used)} used spares in {args.eco_record}")
    if args.kind in ("strip", "moved") and not args.def_file:
        fail("give --def")
    if args.kind in ("output", "clock", "used") and not args.netlist:
        fail("give --netlist")
    if args.kind == "used" and not args.eco_record:
        fail("give --eco-record")
    {"strip": lambda: remove_strip(args, groups), "output": lambda: connect_output(args, cells, used),
     "clock": lambda: swap_clock(args, cells, used), "moved": lambda: move_cell(args, cells),
     "used": lambda: lift_input(args, cells, used)}[args.kind]()


if __name__ == "__main__":
    main()
