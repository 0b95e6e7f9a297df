#!/usr/bin/env python3
"""Check that a layout's SRAM macros stand where a reference layout's do."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings  # noqa: E402

PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CELL = re.compile(r"_ASAP7_75t_\w+$")


def read_macros(path, masters):
    """Return {instance: (master, x, y, orientation)} of the components of the macro masters."""
    macros = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not inside or len(words) < 3 or words[0] != "-" or CELL.search(words[2]):
                continue
            name, master = words[1], words[2]
            if master not in masters:
                raise ValueError(f"{path}: {name} is a {master}, neither a cell nor a macro of the settings")
            match = PLACEMENT.search(line)
            if not match:
                raise ValueError(f"{path}: the macro {name} has no placement on its line")
            _, x, y, orient = match.groups()
            macros[name] = (master, int(x), int(y), orient)
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reference", required=True)
    flow_settings.add_argument(parser)
    args = parser.parse_args()

    # Read both layouts
    try:
        masters = set(flow_settings.read(args.settings, ("macro_masters",))["macro_masters"])
        mine = read_macros(args.layout, masters)
        theirs = read_macros(args.reference, masters)
    except (OSError, ValueError, flow_settings.SettingsError) as error:
        print("check_macro_places: FAIL %s" % error)
        return 1
    print("check_macro_places: %d macros in %s, %d in %s" % (len(mine), args.layout, len(theirs), args.reference))
    if not theirs:
        print("check_macro_places: FAIL no macro in %s" % args.reference)
        return 1

    # Compare master, place and orientation
    moved = [name for name in sorted(set(mine) | set(theirs)) if mine.get(name) != theirs.get(name)]
    for name in moved:
        print("check_macro_places: %s is %s, %s in the reference" % (name, mine.get(name), theirs.get(name)))
    if moved:
        print("check_macro_places: FAIL %d macros differ" % len(moved))
        return 1
    print("check_macro_places: PASS, every macro as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
