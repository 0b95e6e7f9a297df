#!/usr/bin/env python3
"""Scan chain trace for the shift bench."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import flow_settings  # noqa: E402
from check_fanout import cell_lefs, read_directions, read_netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def read_chains(path):
    """Return {chain: (length, inversions)} from the chain list that the flow writes."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            if len(words) < 7:
                raise ValueError(f"unparsed chain line: {line}")
            chains[int(words[1])] = (int(words[3]), int(words[6]))
    if not chains:
        raise ValueError(f"{path} lists no chain")
    return chains


def trace(instances, drivers, chain):
    """Walk from scan_out back to scan_in, returning the flip-flops and inversions, or a reason."""
    net = f"scan_out[{chain}]"
    flops, inversions, seen = 0, 0, set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            return None, None, f"loop at net {net}"
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None, None, f"net {net} has no driver"
        name, pin = driver
        master, connections = instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops += 1
            inversions += 1
            net = connections.get("SI")
        elif BUFFER.match(master):
            net = connections.get("A")
        elif INVERTER.match(master):
            inversions += 1
            net = connections.get("A")
        else:
            return None, None, f"net {net} is driven by {name} ({master}/{pin})"
        if net is None:
            return None, None, f"{name} has an open input"
    return flops, inversions, None


def main():
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
    parser = argparse.ArgumentParser(description="Trace the scan chains and write the shift bench's plusargs.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path, help="chain list with lengths")
    parser.add_argument("plusargs", type=Path, help="file to write")
    parser.add_argument("--lef-dir", type=Path, default=platform / "lef")
    parser.add_argument("--settings", default=os.environ.get("FLOW_SETTINGS", ""), metavar="FILE",
                        help="the part's settings file (default: FLOW_SETTINGS, which the Makefile exports)")
    args = parser.parse_args()

    print(f"scan_shift: tracing the chains of {args.netlist}")
    try:
        masters = flow_settings.read(args.settings, ("macro_masters",))["macro_masters"]
        planned = read_chains(args.chains)
        instances, _, aliases = read_netlist(args.netlist)
        directions = read_directions(cell_lefs(args.lef_dir, masters))
    except (OSError, ValueError, flow_settings.SettingsError) as error:
        print(f"scan_shift: FAIL cannot read the inputs: {error}")
        return 1
    if aliases:
        print("scan_shift: FAIL the netlist has assignments, which the trace does not follow")
        return 1

    # Map each net to the cell output that drives it
    drivers = {}
    for name, (master, connections) in instances.items():
        pins = directions.get(master)
        if pins is None:
            print(f"scan_shift: FAIL {master} has no LEF view")
            return 1
        for pin, net in connections.items():
            if pins.get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    # Take each length from the chain list and its polarity from the trace
    failed = 0
    words = []
    for chain, (length, listed) in sorted(planned.items()):
        flops, inversions, problem = trace(instances, drivers, chain)
        if problem is None and flops != length:
            problem = f"{flops} flip-flops traced, {length} listed"
        if problem is not None:
            print(f"scan_shift: FAIL chain {chain}: {problem}")
            failed += 1
            inversions = listed
        else:
            print(f"scan_shift: chain {chain}: {flops} flip-flops, {inversions} inversions traced")
        words += [f"+length_{chain}={length}", f"+invert_{chain}={inversions % 2}"]
    args.plusargs.write_text("\n".join(words) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
