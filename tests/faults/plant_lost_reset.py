#!/usr/bin/env python3
"""Lost reset on the flip-flop of one output, for the reset check."""
# deliberate test bug: the flip-flop that drives the chosen output is made to hold its power-up state

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = ("BUF", "HB", "INV")
FLIP_FLOPS = ("SDFH", "SDFL", "DFFH", "DFFL")


def name_text(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    print(f"plant: reading {args.netlist}")

    # Index every instance by the nets it drives
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        instances[name] = (cell, connections, match)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    print(f"plant: {len(instances)} instances")

    # Walk back from the port through buffers and inverters to its flip-flop
    net = args.port
    path = []
    flop = None
    for _ in range(16):
        name = drivers.get(net)
        if name is None:
            break
        cell, connections, _match = instances[name]
        path.append(f"{cell} {name}")
        if cell.startswith(FLIP_FLOPS):
            flop = name
            break
        if not cell.startswith(BUFFERS) or "A" not in connections:
            break
        net = connections["A"]
    if flop is None:
        print(f"plant: FAIL no flip-flop drives {args.port} through buffers and inverters: {' <- '.join(path)}")
        return 1
    cell, connections, match = instances[flop]
    if "D" not in connections or "QN" not in connections:
        print(f"plant: FAIL {cell} {flop} has no D and QN pins")
        return 1
    print(f"plant: {args.port} <- {' <- '.join(path)}")

    # Feed the flip-flop its own state, so that the reset never reaches it
    start, end = match.span()
    body = match.group(0)
    d_connection = f".D({connections['D']}"
    body, count = re.subn(re.escape(d_connection) + r"\s*\)", ".D(planted_hold)", body)
    if count != 1:
        print(f"plant: FAIL cannot find the D connection of {flop}")
        return 1
    hold = f" wire planted_hold;\n assign planted_hold = ~{name_text(connections['QN'])};\n"
    text = text[:start] + hold + body + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"plant: {flop} now takes ~QN in place of {connections['D']}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
