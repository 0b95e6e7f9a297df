#!/usr/bin/env python3
"""Hand-off location check"""

import argparse
import bisect
import getpass
import os
import re
import socket
import struct
import sys
from pathlib import Path

NAME = "check_handoff_location"
ROOT = Path(__file__).resolve().parent.parent
HANDOFF_FILES = ["cfr.gds", "cfr.lef", "cfr_ss.lib", "cfr_ff.lib", "cfr.v", "cfr.spef", "cfr_func_ss.sdc",
                 "cfr_func_ff.sdc", "cfr_shift_ss.sdc", "cfr_shift_ff.sdc", "pin_order.txt"]
LIMIT = 5

MONTH = r"(?:Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)[a-z]*"
STAMPS = [
    ("absolute path", re.compile(r"(?<![\w\]\\.$>/-])/(?:[\w.+-]+/)+[\w.+-]+")),
    ("date", re.compile(r"(?<!\d)(?:19|20)\d\d[-/.](?:0[1-9]|1[0-2])[-/.](?:0[1-9]|[12]\d|3[01])(?!\d)")),
    ("date", re.compile(rf"\b(?:Mon|Tue|Wed|Thu|Fri|Sat|Sun)[a-z]*,? +{MONTH}\b")),
    ("date", re.compile(rf"\b{MONTH} +\d{{1,2}},? +(?:19|20)\d\d\b")),
    ("date", re.compile(rf"\b\d{{1,2}} +{MONTH} +(?:19|20)\d\d\b")),
    ("time", re.compile(r"(?<![\w:.])(?:[01]?\d|2[0-3]):[0-5]\d:[0-5]\d(?![\w:.])")),
    ("date field", re.compile(r"^\*DATE\s+\"[^\"]+\"", re.MULTILINE)),
    ("date field", re.compile(r"\bdate\s*:\s*\"[^\"]+\"")),
    ("user or host field", re.compile(r"\b(?:user|host|hostname|login|author)\b\s*[:=]\s*\S", re.IGNORECASE)),
]

# GDS record types
BGNLIB, ENDLIB, BGNSTR = 0x01, 0x04, 0x05
ASCII = 0x06


def say(message):
    print(f"{NAME}: {message}", flush=True)


def machine_names(extra):
    names = set(extra)
    host = socket.gethostname()
    names.update({host, host.split(".")[0]})
    for read in (getpass.getuser, lambda: os.environ.get("USER", ""), lambda: os.environ.get("LOGNAME", "")):
        try:
            names.add(read())
        except (KeyError, OSError):
            pass

    # Drop names shorter than three characters, because they match ordinary words of a netlist
    return sorted(name for name in names if len(name) >= 3)


def location_strings(paths):
    found = set()
    for path in paths:
        for form in (str(path), os.path.abspath(path), os.path.realpath(path)):
            if os.path.isabs(form) and form != "/":
                found.add(form.rstrip("/"))
    return sorted(found, key=len, reverse=True)


def scan_text(text, places, names):
    """Findings in a text as (offset, kind, what)."""
    findings = []
    for label, place in places:
        start = text.find(place)
        if start >= 0:
            findings.append((start, label, place))
    for kind, pattern in STAMPS:
        for match in pattern.finditer(text):
            findings.append((match.start(), kind, match.group(0)))
    for name in names:
        for match in re.finditer(rf"(?<![\w.-]){re.escape(name)}(?![\w-])", text):
            findings.append((match.start(), "user or host name", name))
    return sorted(findings)


def gds_strings(data):
    """Nonzero time stamps and every ASCII string of a GDS stream, as (offset, kind, what)."""
    stamps = []
    strings = []
    offset = 0
    size = len(data)
    while offset + 4 <= size:
        length, kind, data_type = struct.unpack_from(">HBB", data, offset)
        if length < 4 or offset + length > size:
            raise ValueError(f"record at byte {offset} is {length} bytes long, the stream has {size - offset} left")
        body = data[offset + 4:offset + length]
        if kind in (BGNLIB, BGNSTR) and any(body):
            stamps.append((offset, "time stamp", " ".join(str(value) for value in
                                                          struct.unpack(f">{len(body) // 2}h", body))))
        elif data_type == ASCII:
            strings.append((offset, body.rstrip(b"\0").decode("latin-1")))
        if kind == ENDLIB:
            return stamps, strings
        offset += length
    raise ValueError("the stream has no ENDLIB record")


def check_file(path, places, names):
    if path.suffix == ".gds":
        stamps, strings = gds_strings(path.read_bytes())
        starts = []
        position = 0
        for _, text in strings:
            starts.append(position)
            position += len(text) + 1
        text = "\n".join(text for _, text in strings)
        findings = list(stamps)
        for position, kind, what in scan_text(text, places, names):
            findings.append((strings[bisect.bisect_right(starts, position) - 1][0], kind, what))
        return [(f"byte {offset}", kind, what) for offset, kind, what in sorted(findings)]
    text = path.read_text(encoding="latin-1")
    return [(f"line {text.count(chr(10), 0, offset) + 1}", kind, what)
            for offset, kind, what in scan_text(text, places, names)]


def main():
    parser = argparse.ArgumentParser(description="Fail when a hand-off file holds a path, a date, a time or a "
                                                 "user or host name.")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off files")
    parser.add_argument("--build", action="append", default=[], help="build folder, may be repeated")
    parser.add_argument("--repo", default=str(ROOT), help="repository folder")
    parser.add_argument("--name", action="append", default=[], help="another user or host name to look for")
    parser.add_argument("--files", nargs="*", default=HANDOFF_FILES)
    args = parser.parse_args()
    if not args.files:
        say("FAIL no file to check")
        return 1

    # Collect what must not appear
    handoff = Path(args.handoff)
    places = [("build path", place) for place in location_strings(args.build)]
    places += [("repository path", place) for place in location_strings([args.repo])]
    names = machine_names(args.name)
    say(f"looking for {len(places)} paths, {len(names)} user and host names ({', '.join(names)}), "
        f"absolute paths, dates and times")

    # Scan every hand-off file
    failed = 0
    for name in args.files:
        path = handoff / name
        if not path.is_file():
            say(f"FAIL {name}: missing")
            failed += 1
            continue
        try:
            findings = check_file(path, places, names)
        except (ValueError, struct.error, UnicodeDecodeError) as error:
            say(f"FAIL {name}: cannot read it: {error}")
            failed += 1
            continue
        if not findings:
            say(f"{name}: clean, {path.stat().st_size} bytes")
            continue
        failed += 1
        for where, kind, what in findings[:LIMIT]:
            say(f"FAIL {name} {where}: {kind} {what}")
        if len(findings) > LIMIT:
            say(f"FAIL {name}: {len(findings) - LIMIT} more")

    if failed:
        say(f"FAIL {failed} of {len(args.files)} files depend on where, when or by whom they were built")
        return 1
    say(f"PASS {len(args.files)} files name no path, date, time, user or host")
    return 0


if __name__ == "__main__":
    sys.exit(main())
