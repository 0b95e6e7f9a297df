"""Channel area report on a small layout."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "channel_area.py"
UNITS = 1000

CELL_LEF = """VERSION 5.8 ;
SITE tiny
  CLASS CORE ;
  SIZE 0.1 BY 1.0 ;
END tiny
MACRO BUF_X1
  CLASS CORE ;
  SIZE 0.5 BY 1.0 ;
  SITE tiny ;
END BUF_X1
MACRO INV_X1
  CLASS CORE ;
  SIZE 0.3 BY 1.0 ;
  SITE tiny ;
END INV_X1
MACRO TAPCELL_X1
  CLASS CORE WELLTAP ;
  SIZE 0.2 BY 1.0 ;
END TAPCELL_X1
MACRO FILLER_X1
  CLASS CORE SPACER ;
  SIZE 0.1 BY 1.0 ;
END FILLER_X1
END LIBRARY
"""

# A property block names MACRO before any macro, as the SRAM views do
MACRO_LEF = """VERSION 5.7 ;
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS
MACRO SRAM_BIG
  CLASS BLOCK ;
  SIZE 4.0 BY 20.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END SRAM_BIG
MACRO SRAM_BANK
  SIZE 2.0 BY 8.0 ;
  CLASS BLOCK ;
END SRAM_BANK
MACRO SRAM_WIDE
  CLASS BLOCK ;
  SIZE 4.0 BY 8.0 ;
END SRAM_WIDE
MACRO RF
  CLASS BLOCK ;
  SIZE 2.0 BY 6.0 ;
END RF
END LIBRARY
"""

MACROS = [
    ("u_symbol_buffer_1.u_macro", "SRAM_BIG", 4, 2, "FN"),
    ("u_symbol_buffer_0.u_macro", "SRAM_BIG", 4, 32, "FN"),
    ("u_symbol_buffer_2.u_macro", "SRAM_BIG", 14, 2, "N"),
    ("u_bank_2.u_macro", "SRAM_BANK", 22, 4, "FN"),
    ("u_bank_3.u_macro", "SRAM_BANK", 28, 4, "N"),
    ("u_bank_0.u_macro", "SRAM_BANK", 22, 16, "FN"),
    ("u_bank_1.u_macro", "SRAM_BANK", 28, 16, "N"),
    ("u_twiddle_table.u_macro_0", "SRAM_WIDE", 36, 13, "N"),
    ("u_twiddle_table.u_macro_1", "RF", 40, 3, "N"),
    ("u_tone_table.u_macro_0", "RF", 40, 46, "N"),
    ("u_tone_table.u_macro_1", "RF", 40, 38, "N"),
]

# name, master, x, y, orientation, channel, class
CELLS = [
    ("u_drain.q0", "BUF_X1", 2.5, 10, "N", "west", "u_drain"),
    ("input1", "BUF_X1", 2.2, 40, "FS", "west", "port buffer"),
    ("u_registers.r", "INV_X1", 5, 25, "N", "sb_column", "u_registers"),
    ("u_peak.a", "INV_X1", 10, 30, "N", "buffer", "u_peak"),
    ("rebuffer7", "BUF_X1", 11, 30, "N", "buffer", "repair"),
    ("remap3", "INV_X1", 12, 30, "N", "buffer", "repair"),
    ("u_bank_switch.s", "BUF_X1", 26, 6, "E", "permutation", "u_bank_switch"),
    ("hold12", "INV_X1", 25, 13, "N", "butterfly", "hold"),
    ("u_transform.m0", "BUF_X1", 32, 10, "N", "multiplier", "u_transform"),
    ("u_transform.m1", "BUF_X1", 33, 10, "N", "multiplier", "u_transform"),
    ("clkbuf_leaf_1_core_clk", "BUF_X1", 34, 5, "N", "multiplier", "clock"),
    ("spare_g001_ff", "BUF_X1", 20, 30, "N", "north", "spare"),
    ("_123_", "INV_X1", 32, 30, "N", "gradient", "top level"),
    ("u_gradient.x", "BUF_X1", 35, 30, "N", "gradient", "u_gradient"),
]
AREAS = {"BUF_X1": 0.5, "INV_X1": 0.3}

# Channel areas of the plan around the macros above, in a 40 x 50 um core
CHANNEL_AREAS = {"west": 100, "sb_column": 40, "buffer": 300, "above_sb2": 120, "peak": 88, "south": 16,
                 "permutation": 64, "butterfly": 32, "multiplier": 188, "east": 32, "north": 336,
                 "gradient": 312}
MACRO_AREA = 372.0
CORE_AREA = 2000.0


def microns(value):
    return round(value * UNITS)


def layout(tmp_path, macros=MACROS, cells=CELLS, extra=()):
    """Write the LEF and DEF files of a small placed design and return the DEF path."""
    (tmp_path / "cells.lef").write_text(CELL_LEF)
    (tmp_path / "macros.lef").write_text(MACRO_LEF)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN tiny ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {microns(44)} {microns(54)} ) ;"]

    # Rows over the whole core, macros included
    for index in range(50):
        orient = "N" if index % 2 else "FS"
        lines.append(f"ROW ROW_{index} tiny {microns(2)} {microns(2 + index)} {orient} DO 400 BY 1 STEP 100 0 ;")

    # Macros, cells, a tap and a filler
    components = [f"- {name} {master} + FIXED ( {microns(x)} {microns(y)} ) {orient} ;"
                  for name, master, x, y, orient in macros]
    for name, master, x, y, orient, *_ in list(cells) + list(extra):
        components.append(f"- {name} {master}")
        components.append(f"    + PLACED ( {microns(x)} {microns(y)} ) {orient} ;")
    components.append(f"- TAP_1 TAPCELL_X1 + FIXED ( {microns(3)} {microns(10)} ) N ;")
    components.append(f"- FILLER_1 FILLER_X1 + PLACED ( {microns(3.5)} {microns(10)} ) N ;")
    lines.append(f"COMPONENTS {len(macros) + len(cells) + len(extra) + 2} ;")
    lines += components
    lines.append("END COMPONENTS")

    # Half of the strip south of the banks is blocked
    lines.append("BLOCKAGES 1 ;")
    lines.append(f"    - PLACEMENT + SOFT RECT ( {microns(22)} {microns(2)} ) ( {microns(26)} {microns(4)} ) ;")
    lines.append("END BLOCKAGES")
    lines.append("NETS 0 ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path = tmp_path / "tiny.def"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(tmp_path, def_path):
    out = tmp_path / "report.txt"
    command = [sys.executable, str(SCRIPT), str(def_path), "--lef", str(tmp_path / "cells.lef"),
               "--lef", str(tmp_path / "macros.lef"), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, check=False)
    print(result.stdout, result.stderr)
    return result, out


def parse(text):
    """Return the channel table and the unit table of a report."""
    lines = text.splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("channel "))
    channels = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        words = line.split()
        channels[words[0]] = {"area": float(words[1]), "rows": float(words[2]), "free": float(words[3]),
                              "cells": int(words[4]), "cell_area": float(words[5]), "density": words[6]}
    start = next(index for index, line in enumerate(lines) if line.startswith("cell area by unit"))
    header = lines[start + 1].split()[1:]
    units = {}
    for line in lines[start + 2:]:
        label, values = re.match(r"^(.*?)\s+(-?\d+\.\d.*)$", line).groups()
        units[label] = dict(zip(header, map(float, values.split())))
    return channels, units


def test_sums(tmp_path):
    result, out = run(tmp_path, layout(tmp_path))
    assert result.returncode == 0
    text = out.read_text()
    assert text.startswith("# Generated by python3 ")
    channels, units = parse(text)
    print("test_channel_area: report read, checking the channels")

    # Channel areas and the core they tile
    for key, area in CHANNEL_AREAS.items():
        assert channels[key]["area"] == pytest.approx(area, abs=0.05), key
        assert channels[key]["rows"] == pytest.approx(area, abs=0.05), key
    assert channels["all"]["area"] + MACRO_AREA == pytest.approx(CORE_AREA, abs=0.1)
    assert "margins west 2.000, south 2.000, east 2.000, north 2.000 um" in text
    assert f"macro area {MACRO_AREA:.1f} um2" in text

    # Free rows less the tap and the blockage
    assert channels["west"]["free"] == pytest.approx(100 - 0.2, abs=0.05)
    assert channels["south"]["free"] == pytest.approx(8, abs=0.05)
    assert channels["south"]["density"] == "0.000"
    assert channels["all"]["free"] == pytest.approx(sum(CHANNEL_AREAS.values()) - 0.2 - 8, abs=0.1)

    # Cell area by channel and by unit
    expected_channels, expected_units = {}, {}
    for _, master, *_, channel, unit in CELLS:
        expected_channels[channel] = expected_channels.get(channel, 0.0) + AREAS[master]
        expected_units[unit] = expected_units.get(unit, 0.0) + AREAS[master]
    for key in CHANNEL_AREAS:
        assert channels[key]["cell_area"] == pytest.approx(expected_channels.get(key, 0.0), abs=0.05), key
    assert channels["all"]["cells"] == len(CELLS)
    assert channels["all"]["cell_area"] == pytest.approx(sum(AREAS[cell[1]] for cell in CELLS), abs=0.05)
    assert set(units) == set(expected_units) | {"all"}
    for unit, area in expected_units.items():
        assert units[unit]["all"] == pytest.approx(area, abs=0.05), unit
        assert sum(value for key, value in units[unit].items() if key != "all") == pytest.approx(area, abs=0.15)
    for key in CHANNEL_AREAS:
        column = sum(units[unit][key] for unit in expected_units)
        assert units["all"][key] == pytest.approx(column, abs=0.15), key
    assert channels["west"]["density"] == f"{1.0 / 99.8:.3f}"
    print("test_channel_area: channel and unit sums agree")


def test_master_without_lef(tmp_path):
    extra = [("u_peak.z", "NOSUCH_X1", 10, 40, "N")]
    result, out = run(tmp_path, layout(tmp_path, extra=extra))
    assert result.returncode == 1
    assert "NOSUCH_X1" in result.stderr and "no LEF view" in result.stderr
    assert not out.exists()


def test_cell_on_macro(tmp_path):
    extra = [("u_peak.hidden", "BUF_X1", 5, 10, "N")]
    result, out = run(tmp_path, layout(tmp_path, extra=extra))
    assert result.returncode == 1
    assert "u_peak.hidden" in result.stderr and "u_symbol_buffer_1.u_macro" in result.stderr
    assert not out.exists()


def test_macro_missing(tmp_path):
    macros = [macro for macro in MACROS if not macro[0].startswith("u_tone_table")]
    result, out = run(tmp_path, layout(tmp_path, macros=macros))
    assert result.returncode == 1
    assert "tone_table" in result.stderr
    assert not out.exists()


def test_macros_out_of_order(tmp_path):
    moved = {"u_bank_0.u_macro", "u_bank_2.u_macro"}
    macros = [(name, master, 11 if name in moved else x, y, orient) for name, master, x, y, orient in MACROS]
    result, out = run(tmp_path, layout(tmp_path, macros=macros))
    assert result.returncode == 1
    assert "channel peak has an inverted rectangle" in result.stderr
    assert not out.exists()
