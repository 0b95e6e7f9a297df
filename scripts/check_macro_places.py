#!/usr/bin/env python3
"""Check that a layout's SRAM macros stand where a reference layout's do."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*)\s.*\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_macros(path):
    macros = {}
    with open(path) as stream:
        for line in stream:
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                macros[name] = (master, int(x), int(y), orient)
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()

    # Read both layouts
    try:
        mine = read_macros(args.layout)
        theirs = read_macros(args.reference)
    except OSError as error:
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
