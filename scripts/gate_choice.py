#!/usr/bin/env python3
"""Compare clock-gate cells, and the SRAM tap buffer, driving an SRAM clock pin.

Reads the kit's LVT Liberty at the slow and fast corners and interpolates, for each cell, the rising delay and
transition from its clock input to its output into a given load, at given input transitions. Prints one table a
corner, with the input capacitance that the cell puts on the tree net it taps.

    python3 scripts/gate_choice.py [--load 25 35] [--slew 20 40 60]
"""

import argparse
import bisect
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
LIBS = {
    "ss": {"SEQ": "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "INVBUF": "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"},
    "ff": {"SEQ": "asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "INVBUF": "asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz"},
}
# Cell, library, clock input, output
CELLS = [
    ("ICGx1_ASAP7_75t_L", "SEQ", "CLK", "GCLK"),
    ("ICGx2_ASAP7_75t_L", "SEQ", "CLK", "GCLK"),
    ("ICGx3_ASAP7_75t_L", "SEQ", "CLK", "GCLK"),
    ("ICGx4_ASAP7_75t_L", "SEQ", "CLK", "GCLK"),
    ("ICGx4DC_ASAP7_75t_L", "SEQ", "CLK", "GCLK"),
    ("ICGx5_ASAP7_75t_L", "SEQ", "CLK", "GCLK"),
    ("ICGx5p33DC_ASAP7_75t_L", "SEQ", "CLK", "GCLK"),
    ("ICGx6p67DC_ASAP7_75t_L", "SEQ", "CLK", "GCLK"),
    ("ICGx8DC_ASAP7_75t_L", "SEQ", "CLK", "GCLK"),
    ("BUFx12f_ASAP7_75t_L", "INVBUF", "A", "Y"),
]


def read_text(path):
    if path.endswith(".gz"):
        import gzip
        with gzip.open(path, "rt") as stream:
            return stream.read()
    with open(path) as stream:
        return stream.read()


def block(text, start):
    """Return the text of the brace block that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """Yield (argument, body) of each top-level group of a kind in text."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        yield match.group(1), block(text, match.start())


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(body, name):
    """Read a 2-D table (index_1 input transition, index_2 load) of a timing group."""
    for _, content in groups(body, name):
        index_1 = numbers(re.search(r"index_1\s*\(([^)]*)\)", content).group(1))
        index_2 = numbers(re.search(r"index_2\s*\(([^)]*)\)", content).group(1))
        values = numbers(re.search(r"values\s*\(([^;]*)\)\s*;", content, re.S).group(1))
        if len(values) != len(index_1) * len(index_2):
            raise ValueError("table %s has %d values for %dx%d" % (name, len(values), len(index_1), len(index_2)))
        rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
        return index_1, index_2, rows
    raise ValueError("no table %s" % name)


def interpolate(axis, value):
    index = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return index - 1, index, (value - low) / (high - low)


def lookup(tab, slew, load):
    index_1, index_2, rows = tab
    i0, i1, u = interpolate(index_1, slew)
    j0, j1, v = interpolate(index_2, load)
    top = rows[i0][j0] * (1 - v) + rows[i0][j1] * v
    bottom = rows[i1][j0] * (1 - v) + rows[i1][j1] * v
    return top * (1 - u) + bottom * u


def cell_arc(text, cell, clock_pin, output_pin):
    """Return the input capacitance, and the rise delay and transition tables of the clock-to-output arc."""
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        raise ValueError("no cell %s" % cell)
    body = block(text, match.start())
    capacitance = None
    arc = None
    for name, pin in groups(body, "pin"):
        if name == clock_pin:
            capacitance = float(re.search(r"\n\s*capacitance\s*:\s*([0-9.]+)", pin).group(1))
        if name == output_pin:
            for _, timing in groups(pin, "timing"):
                if re.search(r"related_pin\s*:\s*\"?%s\"?" % clock_pin, timing) and "cell_rise" in timing:
                    arc = (table(timing, "cell_rise"), table(timing, "rise_transition"))
    if capacitance is None or arc is None:
        raise ValueError("cell %s lacks pin %s or the rising arc to %s" % (cell, clock_pin, output_pin))
    return capacitance, arc


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--load", type=float, nargs="+", default=[25.0, 35.0], help="loads in fF")
    parser.add_argument("--slew", type=float, nargs="+", default=[20.0, 40.0, 60.0], help="input transitions in ps")
    args = parser.parse_args()
    for corner in ("ss", "ff"):
        texts = {kind: read_text(os.path.join(LIB_DIR, name)) for kind, name in LIBS[corner].items()}
        print("corner %s: rising delay / transition in ps from the clock input, input capacitance in fF" % corner)
        header = "%-24s %6s" % ("cell", "C_in")
        for load in args.load:
            for slew in args.slew:
                header += "  %13s" % ("%gfF@%gps" % (load, slew))
        print(header)
        for cell, kind, clock_pin, output_pin in CELLS:
            capacitance, (delay, transition) = cell_arc(texts[kind], cell, clock_pin, output_pin)
            line = "%-24s %6.2f" % (cell, capacitance)
            for load in args.load:
                for slew in args.slew:
                    line += "  %6.1f/%6.1f" % (lookup(delay, slew, load), lookup(transition, slew, load))
            print(line)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
