"""Shared helpers of the port report tests."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# port: direction, max_slack, min_slack, max_time, min_time
PORTS = {
    "s_axis_tvalid": ("input", 71.25, 59.53, 668.66, 145.10),
    "s_axis_tready": ("output", 254.10, 60.20, 387.42, 331.07),
    "m_axis_tvalid": ("output", 233.48, 83.46, 380.94, 316.39),
    "m_axis_tready": ("input", 120.40, 52.30, 720.00, 150.10),
    "s_axil_rdata[0]": ("output", 593.58, 83.39, 394.00, 340.54),
    "s_axil_araddr[0]": ("input", None, None, None, None),
    "irq": ("output", 593.58, 83.39, 394.00, 340.54),
    "core_rst_n": ("input", 157.00, 52.51, 839.58, 146.38),
    "scan_in[0]": ("input", 188.29, 17.43, 900.10, 120.20),
    "scan_out[0]": ("output", 400.00, 30.00, 350.00, 300.00),
}


def report(ports, session):
    lines = [f"# port timing: session {session}, corner ss",
             "# port direction max_slack min_slack max_time min_time (ps)"]
    for name, (direction, *values) in ports.items():
        text = " ".join("none" if value is None else f"{value:.4f}" for value in values)
        lines.append(f"port {name} {direction} {text}")
    lines.append(f"end {len(ports)} ports")
    return "\n".join(lines) + "\n"


def run(command):
    result = subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True, cwd=ROOT,
                            timeout=60, check=False)
    print(result.stdout, result.stderr)
    return result


def shifted(ports, name, column, amount):
    changed = dict(ports)
    values = list(changed[name])
    values[column] += amount
    changed[name] = tuple(values)
    return changed
