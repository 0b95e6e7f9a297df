"""Port timing reports."""

import re
from pathlib import Path

GROUPS = (
    ("input stream", re.compile(r"^s_axis_")),
    ("output stream", re.compile(r"^m_axis_")),
    ("AXI4-Lite", re.compile(r"^s_axil_")),
    ("irq", re.compile(r"^irq$")),
    ("resets", re.compile(r"^(core_rst_n|cfg_rst_n)$")),
    ("scan", re.compile(r"^scan_(in|en|out)\b")),
)
COLUMNS = ("max_slack", "min_slack", "max_time", "min_time")
NUMBER = r"(-?\d+(?:\.\d+)?|none)"
PORT_LINE = re.compile(r"^port (\S+) (input|output)" + (r" " + NUMBER) * 4 + r"$")
END_LINE = re.compile(r"^end (\d+) ports$")


class ReportError(Exception):
    pass


def read_report(path):
    """Return {port: (direction, {column: value or None})} from a report of flow/port_timing.tcl."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no report {path}")
    ports = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if ended:
            raise ReportError(f"{path}:{number}: line after the end: {line!r}")
        if not line.strip() or line.startswith("#"):
            continue
        match = PORT_LINE.match(line)
        if match:
            name, direction = match.group(1), match.group(2)
            if name in ports:
                raise ReportError(f"{path}:{number}: port {name} appears twice")
            values = [None if text == "none" else float(text) for text in match.groups()[2:]]
            ports[name] = (direction, dict(zip(COLUMNS, values)))
            continue
        match = END_LINE.match(line)
        if match:
            if int(match.group(1)) != len(ports):
                raise ReportError(f"{path}:{number}: the end line counts {match.group(1)} ports, the report holds "
                                  f"{len(ports)}")
            ended = True
            continue
        raise ReportError(f"{path}:{number}: unparsed line: {line!r}")
    if not ended:
        raise ReportError(f"{path}: no end line, so the report is cut short")
    if not ports:
        raise ReportError(f"{path}: no port")
    return ports


def group_of(name):
    for group, pattern in GROUPS:
        if pattern.match(name):
            return group
    return None


def difference(first, second):
    """Absolute difference of two values, or None where both are missing; inf where exactly one is."""
    if first is None and second is None:
        return None
    if first is None or second is None:
        return float("inf")
    return abs(first - second)


def print_problems(prefix, problems, limit=40):
    """Print the first problems after the prefix, and how many more there are."""
    for problem in problems[:limit]:
        print(f"{prefix} {problem}")
    if len(problems) > limit:
        print(f"{prefix} and {len(problems) - limit} more")
