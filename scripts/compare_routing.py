#!/usr/bin/env python3
"""Routing of two layouts compared net by net"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VIA_LAYERS = re.compile(r"^VIA(\d)(\d)$")


def fail(message):
    print(f"compare_routing: FAIL, {message}", flush=True)
    sys.exit(1)


def read_nets(path, section):
    """{net: (pins, shapes)} of a DEF's NETS or SPECIALNETS section, shapes as (kind, layer, text)"""
    text = Path(path).read_text()
    start = re.search(rf"^{section} \d+ ;$", text, re.M)
    end = re.search(rf"^END {section}$", text, re.M)
    if start is None or end is None:
        fail(f"{path} has no {section} section")
    nets = {}
    for entry in text[start.end():end.start()].split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head, _, routing = entry.partition("+ ROUTED")
        if not routing:
            head, _, routing = entry.partition("+ FIXED")
        name = head.split()[1]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        shapes = set()
        for segment in re.split(r"\bNEW\b", routing):
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            body = " ".join(words[1:])
            via = re.search(r"\)\s*(\w+)\s*$", body)
            if via and not via.group(1).startswith("RECT"):
                shapes.add(("via", via.group(1), body))
            else:
                shapes.add(("wire", layer, body))
        nets[name] = (pins, frozenset(shapes))
    return nets


def layers_of(shape):
    kind, name, _ = shape
    if kind == "wire":
        return [name]
    match = VIA_LAYERS.match(name)
    if match:
        lower, upper = match.groups()
        return [f"M{lower}", f"V{lower}", f"M{upper}"]
    return [name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    print(f"compare_routing: {args.before} against {args.after}", flush=True)
    before = read_nets(args.before, "NETS")
    after = read_nets(args.after, "NETS")
    supplies_equal = read_nets(args.before, "SPECIALNETS") == read_nets(args.after, "SPECIALNETS")
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rerouted = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    repinned = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    changed_layers = Counter()
    for name in rerouted + added + removed:
        old = before[name][1] if name in before else frozenset()
        new = after[name][1] if name in after else frozenset()
        for shape in old ^ new:
            for layer in layers_of(shape):
                changed_layers[layer] += 1
    unchanged_pins_rerouted = [name for name in rerouted if name not in repinned]

    lines = [
        f"Routing of {args.after} against {args.before}",
        "",
        f"nets before: {len(before)}, after: {len(after)}",
        f"nets added: {len(added)}",
        f"nets removed: {len(removed)}",
        f"nets whose pins changed: {len(repinned)}",
        f"nets rerouted (wires or vias changed): {len(rerouted)}, of them with the same pins: "
        f"{len(unchanged_pins_rerouted)}",
        f"nets rerouted or added: {len(rerouted) + len(added)}",
        f"supply nets and their straps unchanged: {'yes' if supplies_equal else 'no'}",
        "shapes added or removed by layer: "
        + (", ".join(f"{layer} {count}" for layer, count in sorted(changed_layers.items())) or "none"),
        "",
        "nets added:",
        *[f"  {name}" for name in added],
        "nets rerouted:",
        *[f"  {name}{'' if name in repinned else ' (same pins)'}" for name in rerouted],
    ]
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines[2:10]:
        print(f"compare_routing: {line}", flush=True)


if __name__ == "__main__":
    main()
