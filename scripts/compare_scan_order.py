#!/usr/bin/env python3
"""Scan order of two netlists compared"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = ("Y", "QN", "Q")


def fail(message):
    print(f"compare_scan_order: FAIL, {message}", flush=True)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def scan_sources(path):
    """{scan flip-flop: the flip-flop or port whose output reaches its SI through buffers and inverters}"""
    cells = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(body)})
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    sources = {}
    for name, (master, pins) in cells.items():
        if not master.startswith("SDF") or "SI" not in pins:
            continue
        net = pins["SI"]
        for _ in range(100):
            source = driver.get(net)
            if source is None or not PASS_THROUGH.match(cells[source][0]):
                break
            net = cells[source][1].get("A", "")
        sources[name] = source if source is not None else f"port {net}"
    if not sources:
        fail(f"{path} has no scan flip-flop")
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist of the start layout")
    parser.add_argument("--after", required=True, help="netlist of the changed layout")
    args = parser.parse_args()

    print(f"compare_scan_order: {args.after} against {args.before}", flush=True)
    before = scan_sources(args.before)
    after = scan_sources(args.after)
    missing = sorted(set(before) ^ set(after))
    moved = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    for name in missing[:10]:
        print(f"compare_scan_order: {name} is a scan flip-flop of one netlist only", flush=True)
    for name in moved[:10]:
        print(f"compare_scan_order: {name} takes SI from {after[name]}, from {before[name]} before", flush=True)
    if missing or moved:
        fail(f"{len(missing)} scan flip-flops in one netlist only, {len(moved)} with another scan source")
    print(f"compare_scan_order: PASS {len(after)} scan flip-flops take SI from the same source as before",
          flush=True)


if __name__ == "__main__":
    main()
