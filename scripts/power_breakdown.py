#!/usr/bin/env python3
"""Break a signed-off power figure down, and count each SRAM's enabled cycles in the workload.

Reads a sign-off run's folder (report.json, power/instances.tsv, power/macro*.lib and activity/activity.tcl), the
limits file that gives the fixed macro power, and the layout settings that name the SRAM masters and pair each clock
pin with its enable. Prints, for each SRAM clock pin, the share of workload cycles with its enable high, the cycles
that makes and the power of the pin, with the power of the SRAM's other pins and its leakage; then the breakdown of
the whole figure into fixed macro power, SRAM clock pins, SRAM data and address pins, leakage, the clock network and
the rest; then what gating each SRAM clock pin by its enable would save, with the clock gates costing what the
SRAM tap buffers cost now. Fails on any missing file, figure or SRAM entry.

    python3 scripts/power_breakdown.py --signoff build/signoff/cfr_step_scale --limits signoff/cfr.limits.toml
"""

import argparse
import glob
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_settings  # noqa: E402


def fail(message):
    print("power_breakdown: FAIL %s" % message)
    sys.exit(1)


def read_activity(path):
    """Return {pin: (toggles per second, share of time at 1)} from the sign-off activity file."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail("cannot read line of %s: %s" % (path, line.strip()[:80]))
            activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail("no activity entry in %s" % path)
    return activity


def read_instances(path):
    """Return {instance: (cell, internal, switching, leakage, total)} in W."""
    rows = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in %s: %s" % (path, header))
        for line in stream:
            fields = line.split("\t")
            if len(fields) != 6:
                fail("cannot read line of %s: %s" % (path, line.strip()[:80]))
            rows[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:])
    return rows


def clock_pin_energy(lib_paths, clocks):
    """Return {(macro, clock pin): energy per transition in pJ} from the macros' Liberty in the power folder."""
    energy = {}
    for path in lib_paths:
        with open(path) as stream:
            text = stream.read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            fail("cannot find the cell in %s" % path)
        for pin, _ in clocks.get(cell.group(1), []):
            pattern = r"pin\s*\(\s*" + re.escape(pin) + r"\s*\)\s*\{.*?rise_power[^{]*\{[^}]*values\s*\(\s*\"([^\"]*)\""
            clock = re.search(pattern, text, re.S)
            if not clock:
                fail("cannot find the power of clock pin %s in %s" % (pin, path))
            values = [float(value) for value in clock.group(1).split(",")]
            if max(values) - min(values) > 1e-9:
                fail("the power of %s/%s depends on the transition: %s" % (cell.group(1), pin, values))
            energy[(cell.group(1), pin)] = values[0]
    return energy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--gate-mw", type=float, default=None,
                        help="power of one SRAM clock gate in mW (default: the mean SRAM tap buffer's)")
    flow_settings.add_argument(parser)
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    for path in (report_path, os.path.join(args.signoff, "power", "instances.tsv"),
                 os.path.join(args.signoff, "activity", "activity.tcl")):
        if not os.path.isfile(path):
            fail("no %s" % path)
    with open(report_path) as stream:
        figures = json.load(stream).get("figures", {})
    for name in ("power_mw", "leakage_power_mw", "clock_power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail("report.json has no figure %s" % name)
    with open(args.limits, "rb") as stream:
        macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail("%s has no [power] macro_mw" % args.limits)
    try:
        macros = flow_settings.macros(args.settings)
    except flow_settings.SettingsError as error:
        fail(str(error))
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    instances = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    energy = clock_pin_energy(sorted(glob.glob(os.path.join(args.signoff, "power", "macro*.lib"))), macros.clocks)

    clock_toggles = activity.get("core_clk", (None,))[0]
    if not clock_toggles:
        fail("no activity for core_clk")
    cycles = figures["workload_ns"] * 1e-9 * clock_toggles / 2
    print("workload: %.0f ns, %.0f core_clk cycles (%s)" % (figures["workload_ns"], cycles, args.signoff))

    srams = sorted(name for name, row in instances.items() if row[0] in macros.clocks)
    if len(srams) != len(macros.roles):
        fail("found %d SRAM instances, not the %d of the macro roles: %s" % (len(srams), len(macros.roles), srams))
    unpriced = sorted({instances[name][0] for name in srams} - set(macro_mw))
    if unpriced:
        fail("%s has no [power] macro_mw for %s" % (args.limits, ", ".join(unpriced)))
    taps = [row for name, row in instances.items() if name.startswith("clkbuf_sram_")]
    gate_mw = args.gate_mw if args.gate_mw is not None else (
        sum(row[4] for row in taps) / len(taps) * 1e3 if taps else None)
    if gate_mw is None:
        fail("no SRAM tap buffer clkbuf_sram_* to price the gates by, and no --gate-mw")

    print()
    print("%-32s %-17s %8s %9s %8s %8s %8s %8s %8s" % (
        "SRAM clock pin", "macro", "enabled", "cycles", "fixed", "clk pin", "other", "leakage", "saving"))
    totals = {"fixed": 0.0, "clock": 0.0, "other": 0.0, "leakage": 0.0, "saving": 0.0, "enabled": 0.0}
    pins = 0
    for name in srams:
        cell, internal, switching, leakage, total = instances[name]
        rows = []
        for clock_pin, enable_pin in macros.clocks[cell]:
            enable = activity.get(name + "." + enable_pin)
            clock = activity.get(name + "." + clock_pin)
            if enable is None or clock is None:
                fail("no activity for %s.%s or %s.%s" % (name, enable_pin, name, clock_pin))
            if (cell, clock_pin) not in energy:
                fail("no clock pin power for %s/%s" % (cell, clock_pin))
            clock_mw = energy[(cell, clock_pin)] * 1e-12 * clock[0] * 1e3
            rows.append((name + "." + clock_pin, enable[1], clock_mw, clock_mw * (1 - enable[1])))

        # Give the SRAM's fixed power, other pins and leakage on the row of its first clock pin
        other_mw = (internal + switching) * 1e3 - sum(row[2] for row in rows)
        totals["fixed"] += macro_mw[cell]
        totals["other"] += other_mw
        totals["leakage"] += leakage * 1e3
        for index, (label, share, clock_mw, saving_mw) in enumerate(rows):
            totals["clock"] += clock_mw
            totals["saving"] += saving_mw
            totals["enabled"] += share
            pins += 1
            own = ("%8.2f" % macro_mw[cell], "%8.3f" % other_mw, "%8.3f" % (leakage * 1e3)) if index == 0 else \
                ("", "", "")
            print("%-32s %-17s %7.1f%% %9.0f %8s %8.3f %8s %8s %8.3f" % (
                label, cell, 100 * share, share * cycles, own[0], clock_mw, own[1], own[2], saving_mw))
    print("%-32s %-17s %7.1f%% %9.0f %8.2f %8.3f %8.3f %8.3f %8.3f" % (
        "all %d pins of %d SRAMs" % (pins, len(srams)), "", 100 * totals["enabled"] / pins, totals["enabled"] * cycles,
        totals["fixed"], totals["clock"], totals["other"], totals["leakage"], totals["saving"]))

    total = figures["power_mw"]
    rest = total - totals["fixed"] - totals["clock"] - totals["other"] - figures["leakage_power_mw"] \
        - figures["clock_power_mw"]
    print()
    print("breakdown of %.2f mW (sign-off figure power_mw):" % total)
    for label, value in (("fixed macro power ([power] macro_mw)", totals["fixed"]),
                         ("SRAM clock pins", totals["clock"]),
                         ("SRAM data and address pins", totals["other"]),
                         ("leakage, SRAMs and cells", figures["leakage_power_mw"]),
                         ("clock network (sign-off's clock group)", figures["clock_power_mw"]),
                         ("the rest: registers, logic and their wires", rest)):
        print("  %-44s %7.2f mW  %5.1f%%" % (label, value, 100 * value / total))
    print("  %-44s %7.2f mW" % ("SRAMs as sign-off charges them (macro_power_mw)", figures["macro_power_mw"]))

    estimate = total - totals["saving"]
    print()
    print("gating each SRAM clock pin by its enable: saves %.2f mW, leaves %.2f mW;" % (totals["saving"], estimate))
    print("with %d gates at %.4f mW each in place of the tap buffers: %.2f mW" % (
        pins, gate_mw, estimate - sum(row[4] for row in taps) * 1e3 + pins * gate_mw))
    return 0


if __name__ == "__main__":
    sys.exit(main())
