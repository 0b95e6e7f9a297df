#!/usr/bin/env python3
"""Verdict on the log of one four-state run."""

import argparse
import re
import sys
from pathlib import Path

AGAIN = re.compile(r"^xprop: register (\S+) \((\d+) bits\) unknown in (\d+) cycles, from (-?\d+) to (-?\d+), "
                   r"(\d+) of them after it was known")
PORTS = re.compile(r"^xprop: ports checked in (\d+) cycles, (\d+) unknown$")
SRAM = re.compile(r"^xprop: SRAM (?P<macro>\S+) (?P<instance>\S+): (?P<reads>\d+) reads, (?P<writes>\d+) writes, "
                  r"(\d+) idle edges; unknown: (\d+) enables, (\d+) addresses, (\d+) written words "
                  r"\(first at cycle -?\d+\), (\d+) words read")
REGISTERS = re.compile(r"^xprop: (\d+) registers sampled in (\d+) cycles, (\d+) unknown after the resets, "
                       r"(\d+) of them again after they were known$")


def read_allowed(path):
    allowed = []
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            # Only * is a wildcard, since register names hold brackets
            pattern = re.compile(re.escape(words[0]).replace(r"\*", ".*") + "$")
            allowed.append((pattern, words[1].strip() if len(words) > 1 else ""))
    return allowed


def judge(log, allowed, macros):
    lines = Path(log).read_text(errors="replace").splitlines()
    faults = []

    # Bench verdict
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        faults.append("the testbench did not pass")

    # Ports
    ports = [PORTS.match(line) for line in lines if PORTS.match(line)]
    if not ports:
        faults.append("no port summary")
    elif int(ports[-1].group(1)) == 0:
        faults.append("no port was checked")
    elif int(ports[-1].group(2)) > 0:
        faults.append(f"{ports[-1].group(2)} unknown port values")

    # SRAM pins
    srams = [SRAM.match(line) for line in lines if SRAM.match(line)]
    if not srams:
        faults.append("no SRAM summary")
    for sram in srams:
        unknown = [int(sram.group(number)) for number in range(6, 10)]
        if any(unknown):
            faults.append(f"{sram['instance']}: {unknown[0]} unknown enables, {unknown[1]} unknown addresses, "
                          f"{unknown[2]} unknown words written, {unknown[3]} unknown words read")

    # Every macro of the part, and no other
    found = {sram["macro"] for sram in srams}
    for macro in macros:
        if macro not in found:
            faults.append(f"no SRAM summary of {macro}, a macro of the part")
    for macro in sorted(found - set(macros)):
        faults.append(f"SRAM summary of {macro}, which is not a macro of the part")

    # Registers
    summary = [REGISTERS.match(line) for line in lines if REGISTERS.match(line)]
    again = [match for match in (AGAIN.match(line) for line in lines) if match and int(match.group(6)) > 0]
    if not summary:
        faults.append("no register summary")
    for match in again:
        name = match.group(1)
        if not any(pattern.match(name) for pattern, _ in allowed):
            faults.append(f"register {name} unknown in {match.group(6)} cycles after it was known, "
                          f"last at cycle {match.group(5)}")

    figures = {
        "cycles": int(summary[-1].group(2)) if summary else 0,
        "registers": int(summary[-1].group(1)) if summary else 0,
        "unknown": int(summary[-1].group(3)) if summary else 0,
        "again": len(again),
        "srams": len(srams),
        "instances": {},
    }
    for sram in srams:
        name = sram["instance"].removesuffix(".xprop_sram")
        figures["instances"].setdefault(sram["macro"], []).append(f"{name} ({sram['reads']} reads, "
                                                                  f"{sram['writes']} writes)")
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--allowed", required=True, help="registers that may be unknown again, with reasons")
    parser.add_argument("--macro", action="append", required=True, help="SRAM type of the part, once a type")
    arguments = parser.parse_args()

    faults, figures = judge(arguments.log, read_allowed(arguments.allowed), arguments.macro)
    for macro, instances in sorted(figures["instances"].items()):
        print(f"xprop: {macro}: {', '.join(instances)}")
    for fault in faults:
        print(f"xprop: {fault}")
    if faults:
        print(f"xprop: FAIL {len(faults)} faults in {arguments.log}")
        return 1
    print(f"xprop: PASS {figures['cycles']} cycles, {figures['registers']} registers and {figures['srams']} SRAMs "
          f"sampled, {figures['unknown']} registers unknown after the resets, {figures['again']} of them again, "
          f"all listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
