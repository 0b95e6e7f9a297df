#!/usr/bin/env python3
"""Layout settings reader"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BASE = ROOT / "flow" / "settings.tcl"
PLATFORM = os.environ.get("PLATFORM_DIR") or str(
    Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")

Macros = namedtuple("Macros", "masters clocks roles")
Role = namedtuple("Role", "name master pattern")

# Source the settings as the flow does, then print each element of each variable on a line of its own, followed
# by the words of that element where it is a list itself
READER = r"""
set platform_dir [lindex $argv 0]
set flow_dir [file dirname [lindex $argv 1]]
source [lindex $argv 1]
if {[lindex $argv 2] ne ""} {
    source [lindex $argv 2]
}
foreach name [lrange $argv 3 end] {
    if {![info exists $name]} {
        puts "unset $name"
        continue
    }
    if {[catch {llength [set $name]} count]} {
        puts stderr "$name is not a Tcl list"
        exit 3
    }
    puts "variable $name $count"
    foreach element [set $name] {
        puts "element [string map {\\ \\\\ \n \\n} $element]"
        if {![catch {llength $element}]} {
            foreach word $element {
                puts "word [string map {\\ \\\\ \n \\n} $word]"
            }
        }
    }
}
"""


class SettingsError(Exception):
    pass


class Element(str):
    """One element of a settings list, with its own words where it is a Tcl list."""
    words = None


def unescape(text):
    return re.sub(r"\\(.)", lambda match: "\n" if match.group(1) == "n" else match.group(1), text)


def add_argument(parser):
    parser.add_argument("--settings", default="", metavar="FILE",
                        help="the part's settings file, as FLOW_SETTINGS names it; empty for flow/settings.tcl alone")


def read(part="", names=(), platform_dir=PLATFORM, optional=()):
    """Return {name: [elements]} of the named variables after flow/settings.tcl and the part's own file.

    A variable of optional that the settings do not set is left out; any other raises SettingsError.
    """
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        raise SettingsError("tclsh is not installed, so the layout settings cannot be read")
    if part and not Path(part).is_file():
        raise SettingsError(f"no settings file {part}")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "read.tcl"
        script.write_text(READER)
        command = [tclsh, str(script), str(platform_dir), str(BASE), str(part), *names, *optional]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60, check=False)
        except subprocess.TimeoutExpired:
            raise SettingsError(f"tclsh did not finish reading {part or BASE}")
    if result.returncode != 0:
        message = result.stderr.strip().splitlines()
        raise SettingsError(f"{part or BASE}: {message[0] if message else f'tclsh exit {result.returncode}'}")

    # Rebuild each list from the printed lines
    values, name = {}, None
    for line in result.stdout.splitlines():
        kind, _, text = line.partition(" ")
        if kind == "unset" and text in names:
            raise SettingsError(f"{part or BASE}: {text} is not set")
        if kind == "unset" and text in optional:
            name = None
        elif kind == "variable" and len(text.split()) == 2:
            name = text.split()[0]
            values[name] = []
        elif kind == "element" and name is not None:
            values[name].append(Element(unescape(text)))
            values[name][-1].words = []
        elif kind == "word" and name is not None and values[name]:
            values[name][-1].words.append(unescape(text))
        else:
            raise SettingsError(f"unparsed line from tclsh: {line[:80]}")
    for name in names:
        if name not in values:
            raise SettingsError(f"tclsh gave no value for {name}")
    return values


def macros(part="", platform_dir=PLATFORM):
    """Return the macro masters, the clock and enable pins of each master, and the roles of the macro instances."""
    values = read(part, ("macro_masters", "macro_roles"), platform_dir, optional=("macro_clocks",))
    label = part or BASE
    masters = values["macro_masters"]
    if not masters:
        raise SettingsError(f"{label}: macro_masters is empty")
    if len(set(masters)) != len(masters):
        raise SettingsError(f"{label}: macro_masters names a master twice")

    # Pair each clock pin with its enable
    # A master that macro_clocks does not name has one clock, clk, enabled by ce_in, as every SRAM of the
    # released parts has, and as the clock tree stage assumes.
    entries = values.get("macro_clocks", [])
    if len(entries) % 2:
        raise SettingsError(f"{label}: macro_clocks is not a list of master and pins")
    clocks = {}
    for master, pins in zip(entries[::2], entries[1::2]):
        pins = pins.words
        if master in clocks:
            raise SettingsError(f"{label}: macro_clocks names {master} twice")
        if not pins or len(pins) % 2:
            raise SettingsError(f"{label}: macro_clocks gives {master} no list of clock and enable pairs")
        clocks[master] = list(zip(pins[::2], pins[1::2]))
    unknown = sorted(set(clocks) - set(masters))
    if unknown:
        raise SettingsError(f"{label}: macro_clocks names {', '.join(unknown)}, which macro_masters does not")
    for master in masters:
        clocks.setdefault(master, [("clk", "ce_in")])

    # Read each role as a master and an instance pattern
    entries = values["macro_roles"]
    if not entries or len(entries) % 2:
        raise SettingsError(f"{label}: macro_roles is not a list of role and entry")
    roles = []
    for name, entry in zip(entries[::2], entries[1::2]):
        fields = entry.words
        if len(fields) < 2:
            raise SettingsError(f"{label}: role {name} has no master and instance pattern")
        if fields[0] not in clocks:
            raise SettingsError(f"{label}: role {name} is a {fields[0]}, which macro_masters does not name")
        try:
            pattern = re.compile(fields[1])
        except re.error as error:
            raise SettingsError(f"{label}: role {name} has an unreadable pattern: {error}")
        roles.append(Role(name, fields[0], pattern))
    return Macros(masters, clocks, roles)


def main():
    parser = argparse.ArgumentParser(description="Print variables of the layout settings.")
    add_argument(parser)
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    try:
        values = read(args.settings, args.names)
    except SettingsError as error:
        print(f"flow_settings: FAIL {error}")
        return 1
    for name in args.names:
        print(f"{name}: {' | '.join(values[name])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
