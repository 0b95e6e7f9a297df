#!/usr/bin/env python3
"""Turn the synthesized patch netlist into a Tcl table for the splice stage

Reads the flat netlist of the patch modules and writes, as Tcl lists, its ports (name, direction, width) and its
cells (instance, master, and each pin with its net). Checks that every flip-flop of the patch has a register of the
same RTL name in the patched RTL's synthesis, and gives it that register's instance name, since the equivalence
check pairs registers by name. Anything it cannot
parse stops it.
"""

import argparse
import re
import sys
from pathlib import Path

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
PORT_DECL = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;\s*$")
CELL_START = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(" + IDENT + r")\s*\(\s*$")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")
FLOP_MASTER = re.compile(r"^(DFF|SDF)")


def fail(message):
    print(f"patch_netlist: FAIL, {message}")
    sys.exit(1)


def plain(name):
    """An identifier without its escape"""
    return name[1:] if name.startswith("\\") else name


def tcl_word(text):
    if re.search(r"[{}\\]", text):
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def parse(path):
    ports, cells = [], []
    lines = Path(path).read_text().splitlines()
    in_module = False
    in_header = False
    cell = None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("/*") or stripped.startswith("//"):
            continue
        if in_header:
            in_header = not stripped.endswith(");")
            continue
        if stripped.startswith("module "):
            if in_module:
                fail(f"line {number}: a second module; write the patch netlist flat")
            in_module = True
            in_header = not stripped.endswith(");")
            continue
        if not in_module:
            fail(f"line {number}: unexpected {stripped!r}")
        if stripped == "endmodule":
            in_module = False
            continue
        if cell is not None:
            if stripped == ");":
                cells.append(cell)
                cell = None
                continue
            match = PIN.match(line)
            if not match:
                fail(f"line {number}: unparsed pin {stripped!r}")
            net = match.group(2).strip()
            if not net:
                continue
            if not re.fullmatch(IDENT + r"(?:\[\d+\])?\s*", net):
                fail(f"line {number}: pin {match.group(1)} has a net that is not a plain name: {net!r}")
            cell["pins"].append((match.group(1), plain(net.strip())))
            continue
        match = PORT_DECL.match(line)
        if match:
            kind, msb, lsb, name = match.groups()
            if kind != "wire":
                width = int(msb) - int(lsb) + 1 if msb is not None else 1
                if msb is not None and int(lsb) != 0:
                    fail(f"line {number}: port {name} does not start at bit 0")
                ports.append((plain(name), kind, width))
            continue
        match = CELL_START.match(line)
        if match:
            cell = {"master": match.group(1), "name": plain(match.group(2)), "pins": []}
            continue
        fail(f"line {number}: unparsed {stripped!r}")
    if cell is not None or in_module:
        fail("the netlist ends inside a cell or a module")
    if not cells:
        fail("the patch netlist has no cells")
    return ports, cells


def base_name(name):
    """A register's RTL name: its instance name up to the first '$'"""
    return name.split("$", 1)[0]


def register_names(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(DFF\S*|SDF\S*)\s+(" + IDENT + r")\s*\(", line)
        if match:
            names.add(plain(match.group(2)))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the patch")
    parser.add_argument("--reference", required=True, help="the patched RTL's synthesis")
    parser.add_argument("--out", required=True, help="Tcl table to write")
    args = parser.parse_args()

    ports, cells = parse(args.netlist)
    reference = {}
    for name in register_names(args.reference):
        reference.setdefault(base_name(name), []).append(name)
    flops = [cell for cell in cells if FLOP_MASTER.match(cell["master"])]
    missing = [cell["name"] for cell in flops if len(reference.get(base_name(cell["name"]), [])) != 1]
    if missing:
        fail(f"{len(missing)} flip-flops of the patch have not exactly one register of that name in "
             f"{args.reference}, such as {missing[0]}")
    # take the reference's name whole, since the suffix after '$' follows how synthesis read the register
    for cell in flops:
        cell["name"] = reference[base_name(cell["name"])][0]

    out = ["# Generated by eco/patch_netlist.py from " + Path(args.netlist).name + "; do not edit",
           "set patch_ports {"]
    out += [f"    {{{tcl_word(name)} {kind} {width}}}" for name, kind, width in ports]
    out += ["}", "set patch_cells {"]
    for cell in cells:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in cell["pins"])
        out.append(f"    {{{tcl_word(cell['name'])} {cell['master']} {{{pins}}}}}")
    out += ["}", ""]
    Path(args.out).write_text("\n".join(out))
    print(f"patch_netlist: {len(cells)} cells, {len(flops)} flip-flops, {len(ports)} ports, written to {args.out}")


if __name__ == "__main__":
    main()
