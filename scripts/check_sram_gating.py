#!/usr/bin/env python3
"""SRAM clock gating check"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings  # noqa: E402
from power_breakdown import read_activity  # noqa: E402


def fail(message):
    print("check_sram_gating: FAIL %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check from a sign-off run's workload activity that each SRAM clock "
                                     "pin sees an edge only in the cycles in which its own enable is high.")
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--tolerance", type=float, default=0.005, help="share of the workload's cycles")
    flow_settings.add_argument(parser)
    args = parser.parse_args()

    # Read the part's macros, the workload length and the activity
    try:
        macros = flow_settings.macros(args.settings)
    except flow_settings.SettingsError as error:
        fail(str(error))
    report = os.path.join(args.signoff, "report.json")
    activity_path = os.path.join(args.signoff, "activity", "activity.tcl")
    for path in (report, activity_path):
        if not os.path.isfile(path):
            fail("no %s" % path)
    with open(report) as stream:
        workload_ns = json.load(stream).get("figures", {}).get("workload_ns")
    if not isinstance(workload_ns, (int, float)) or workload_ns <= 0:
        fail("%s has no figure workload_ns" % report)
    activity = read_activity(activity_path)
    if "core_clk" not in activity:
        fail("no activity for core_clk")
    cycles = workload_ns * 1e-9 * activity["core_clk"][0] / 2

    # Find the one instance of each role, and list its clock pins with their enables
    pins_of = {}
    for name in activity:
        instance, _, pin = name.rpartition(".")
        if instance:
            pins_of.setdefault(instance, set()).add(pin)
    gated = []
    for role in macros.roles:
        found = sorted(instance for instance in pins_of if role.pattern.search(instance))
        if len(found) != 1:
            fail("role %s (%s) matches %d instances in the activity%s" % (
                role.name, role.master, len(found), ": " + ", ".join(found[:3]) if found else ""))
        if any(instance == found[0] for instance, _, _ in gated):
            fail("role %s matches %s, which another role matches too" % (role.name, found[0]))
        gated += [(found[0], clock, enable) for clock, enable in macros.clocks[role.master]]

    # Fail on an instance with an SRAM enable pin that no role names, since its gate would go unchecked
    enables = {enable for pairs in macros.clocks.values() for _, enable in pairs}
    claimed = {instance for instance, _, _ in gated}
    stray = sorted(instance for instance, pins in pins_of.items() if pins & enables and instance not in claimed)
    if stray:
        fail("%d instances with an SRAM enable pin belong to no macro role, such as %s" % (
            len(stray), ", ".join(stray[:3])))

    print("check_sram_gating: %s, %.0f core_clk cycles, %d SRAMs with %d gated clock pins" % (
        args.signoff, cycles, len(claimed), len(gated)))
    print("%-32s %-7s %9s %9s %9s" % ("SRAM clock pin", "enable", "enabled", "edges", "excess"))

    # Compare each pin's rising edges with its enable's cycles, within a share of all cycles
    # An SRAM clocked every cycle, as in release 1.1, fails by its disabled share.
    problems = []
    for instance, clock, enable in sorted(gated, key=lambda entry: entry[0]):
        for pin in (clock, enable):
            if "%s.%s" % (instance, pin) not in activity:
                fail("no activity for %s.%s" % (instance, pin))
        enabled = activity["%s.%s" % (instance, enable)][1] * cycles
        edges = activity["%s.%s" % (instance, clock)][0] * workload_ns * 1e-9 / 2
        excess = edges - enabled
        print("%-32s %-7s %9.0f %9.0f %+9.0f" % ("%s.%s" % (instance, clock), enable, enabled, edges, excess))
        if abs(excess) > args.tolerance * cycles:
            problems.append("%s sees %.0f clock edges at %s in %.0f cycles with %s high" % (
                instance, edges, clock, enabled, enable))
    for problem in problems:
        print("check_sram_gating: FAIL %s" % problem)
    if problems:
        return 1
    print("check_sram_gating: PASS, each of the %d gated clock pins sees an edge in its enabled cycles alone"
          % len(gated))
    return 0


if __name__ == "__main__":
    sys.exit(main())
