#!/usr/bin/env python3
"""SRAM clock arrivals, hold cells, register skew and the exchange offset of a part beside a reference part."""

import argparse
import re
import sys

import flow_settings
from sram_reference import read_report

GROUP = re.compile(r"^(all registers|exchange registers)\s+(core_clk|cfg_clk)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)"
                   r"\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")


def fail(message):
    print("sram_report: FAIL %s" % message)
    sys.exit(1)


def read_groups(path):
    """Return {(group, clock): (mean, skew)} from a clock report."""
    groups = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = GROUP.match(line.strip())
                if match:
                    groups[(match.group(1), match.group(2))] = (float(match.group(5)), float(match.group(7)))
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    for key in [("all registers", "core_clk"), ("exchange registers", "core_clk"), ("exchange registers", "cfg_clk")]:
        if key not in groups:
            fail("%s has no %s line for %s" % (path, key[0], key[1]))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="the part's functional clock report at SS")
    parser.add_argument("--ff", required=True, help="the part's functional clock report at FF")
    parser.add_argument("--reference-ss", required=True)
    parser.add_argument("--reference-ff", required=True)
    parser.add_argument("--label", default="reference")
    parser.add_argument("--settings", default="", help="the part's settings file, as FLOW_SETTINGS names it")
    parser.add_argument("--reference-settings", default="", help="the reference part's settings file")
    parser.add_argument("--partial", action="store_true",
                        help="compare the SRAM clock pins that both parts have, and list the others alone")
    args = parser.parse_args()

    # Count each part's SRAM clock pins from its macro roles and their masters' clock pins
    counts = []
    for settings in (args.settings, args.reference_settings):
        try:
            macros = flow_settings.macros(settings)
        except flow_settings.SettingsError as error:
            fail(str(error))
        counts.append(sum(len(macros.clocks[role.master]) for role in macros.roles))

    # Read both parts
    part = {"ss": read_report(args.ss, counts[0]), "ff": read_report(args.ff, counts[0])}
    reference = {"ss": read_report(args.reference_ss, counts[1]), "ff": read_report(args.reference_ff, counts[1])}
    if set(part["ss"]) != set(reference["ss"]) and not args.partial:
        fail("the two parts name different SRAMs")
    print("sram_report: %s and %s against %s" % (args.ss, args.ff, args.label))

    # SRAM arrivals and hold cells
    print("%-26s %8s %8s %8s %8s %8s %8s %6s %6s" % ("SRAM", "SS", args.label[:8], "moved", "FF",
                                                  args.label[:8], "moved", "hold", "ref"))
    for sram in sorted(part["ss"]):
        ss, hold = part["ss"][sram]
        ff = part["ff"][sram][0]
        if sram not in reference["ss"]:
            print("%-26s %8.1f %8s %8s %8.1f %8s %8s %6d %6s" % (sram, ss, "-", "-", ff, "-", "-", hold, "-"))
            continue
        ref_ss, ref_hold = reference["ss"][sram]
        ref_ff = reference["ff"][sram][0]
        print("%-26s %8.1f %8.1f %+8.1f %8.1f %8.1f %+8.1f %6d %6d" % (sram, ss, ref_ss, ss - ref_ss, ff, ref_ff,
                                                                     ff - ref_ff, hold, ref_hold))

    for sram in sorted(set(reference["ss"]) - set(part["ss"])):
        print("%-26s %8s %8.1f %8s %8s %8.1f %8s %6s %6d" % (sram, "-", reference["ss"][sram][0], "-", "-",
                                                          reference["ff"][sram][0], "-", "-", reference["ss"][sram][1]))

    # Register skew and the exchange offset at each corner
    for corner, part_path, reference_path in [("ss", args.ss, args.reference_ss), ("ff", args.ff, args.reference_ff)]:
        mine = read_groups(part_path)
        theirs = read_groups(reference_path)
        skew = mine[("all registers", "core_clk")][1]
        ref_skew = theirs[("all registers", "core_clk")][1]
        offset = mine[("exchange registers", "core_clk")][0] - mine[("exchange registers", "cfg_clk")][0]
        ref_offset = theirs[("exchange registers", "core_clk")][0] - theirs[("exchange registers", "cfg_clk")][0]
        print("sram_report: %s core_clk register skew %.1f ps (%s %.1f); at the exchange registers core_clk's mean "
              "less cfg_clk's %.1f ps (%s %.1f)" % (corner, skew, args.label, ref_skew, offset, args.label, ref_offset))
    print("sram_report: done")


if __name__ == "__main__":
    main()
