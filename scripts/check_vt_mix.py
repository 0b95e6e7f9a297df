#!/usr/bin/env python3
"""Threshold voltage mix check."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings  # noqa: E402

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def def_masters(path):
    """Return the master of every component in a DEF."""
    masters, inside, declared, statement = [], False, None, ""
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"unparsed component: {' '.join(words)[:80]}")
            masters.append(words[2])
    if not inside:
        raise ValueError("no COMPONENTS section")
    if statement.strip():
        raise ValueError("the COMPONENTS section is not closed")
    if declared != len(masters):
        raise ValueError(f"the DEF declares {declared} components and lists {len(masters)}")
    return masters


def verilog_masters(path):
    """Return the master of every cell instance in a flat Verilog netlist."""
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+\S+", text)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}")
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement.strip())
        if not match:
            raise ValueError(f"unparsed statement: {' '.join(words)[:80]}")
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour and bound the SLVT share.")
    parser.add_argument("layout", type=Path, help="placed or routed DEF, or a flat Verilog netlist")
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of the cells (default: max_slvt_share)")
    flow_settings.add_argument(parser)
    args = parser.parse_args()

    print(f"check_vt_mix: reading {args.layout}")
    reader = verilog_masters if args.layout.name.endswith((".v", ".v.gz")) else def_masters
    try:
        masters = Counter(reader(args.layout))
        settings = flow_settings.read(args.settings, ("macro_masters", "max_slvt_share"))
        macro_masters = set(settings["macro_masters"])
        limit = args.max_slvt if args.max_slvt is not None else float(settings["max_slvt_share"][0])
    except (OSError, ValueError, IndexError, UnicodeDecodeError, flow_settings.SettingsError) as error:
        print(f"check_vt_mix: FAIL cannot read the inputs: {error}")
        return 1

    # Sort the masters into flavours, physical cells and macros
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    unknown = []
    for master, count in masters.items():
        match = CELL.match(master)
        if PHYSICAL.match(master):
            physical[master] += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        elif master in macro_masters:
            macros[master] += count
        else:
            unknown.append(master)
    if unknown:
        print(f"check_vt_mix: FAIL masters of no known flavour and no macro of the settings: {sorted(unknown)[:5]}")
        return 1
    cells = sum(flavours.values())
    if cells == 0:
        print("check_vt_mix: FAIL no standard cells found")
        return 1

    # Report
    print(f"check_vt_mix: {cells} standard cells counted: logic, flip-flops, clock gates, buffers and tie cells, "
          "but no taps, fillers, decaps or macros")
    print(f"{'Flavour':10} {'Cells':>8} {'Share':>8}")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:10} {flavours[flavour]:8d} {100 * flavours[flavour] / cells:7.1f}%")
    for master, count in sorted(physical.items()):
        print(f"check_vt_mix: not counted: {count} {master}")
    for master, count in sorted(macros.items()):
        print(f"check_vt_mix: not counted: {count} {master} (macro)")
    share = flavours["SLVT"] / cells
    if share > limit:
        print(f"check_vt_mix: FAIL SLVT is {100 * share:.1f}% of the cells, over {100 * limit:.0f}%")
        return 1
    print(f"check_vt_mix: PASS SLVT is {100 * share:.1f}% of the cells, limit {100 * limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
