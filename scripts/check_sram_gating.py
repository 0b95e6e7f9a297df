#!/usr/bin/env python3
"""Check from a sign-off run's workload activity that each SRAM sees a clock edge only in its enabled cycles.

    check_sram_gating.py --signoff build/signoff/cfr_low_power [--tolerance 0.005]

For each SRAM the rising edges at its clock pin (half the pin's toggles over the workload) must equal its enabled
cycles (the chip enable's share of the time at 1, times the core_clk cycles), within the tolerance as a share of all
cycles. An SRAM clocked every cycle, as in release 1.1, fails by its disabled share.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import read_activity  # noqa: E402


def fail(message):
    print("check_sram_gating: FAIL %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--tolerance", type=float, default=0.005, help="share of the workload's cycles")
    args = parser.parse_args()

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
    srams = sorted(name[:-len(".ce_in")] for name in activity if name.endswith(".u_macro.ce_in"))
    if len(srams) != 9:
        fail("found %d SRAM chip enables in the activity, not 9" % len(srams))

    print("check_sram_gating: %s, %.0f core_clk cycles" % (args.signoff, cycles))
    print("%-26s %9s %9s %9s" % ("SRAM", "enabled", "edges", "excess"))
    problems = []
    for name in srams:
        if name + ".clk" not in activity:
            fail("no activity for %s.clk" % name)
        enabled = activity[name + ".ce_in"][1] * cycles
        edges = activity[name + ".clk"][0] * workload_ns * 1e-9 / 2
        excess = edges - enabled
        print("%-26s %9.0f %9.0f %+9.0f" % (name, enabled, edges, excess))
        if abs(excess) > args.tolerance * cycles:
            problems.append("%s sees %.0f clock edges in %.0f enabled cycles" % (name, edges, enabled))
    for problem in problems:
        print("check_sram_gating: FAIL %s" % problem)
    if problems:
        return 1
    print("check_sram_gating: PASS, every SRAM sees a clock edge in its enabled cycles alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
