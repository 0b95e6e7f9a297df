"""Congestion at the macro pin faces on a small grid, whole and with one fault at a time."""

import re
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "congestion_faces.py"
UNITS = 1000
SIZE = 20
CAPACITY = 10
BLOCKED = 2
WIRES = 4

# role, name, orientation, box (um), pin face
MACROS = [
    ("right_macro", "u_right.u_macro", "R0", (10, 5, 14, 15), "west"),
    ("left_macro", "u_left.u_macro", "MY", (2, 5, 6, 15), "east"),
]


def microns(value):
    return round(value * UNITS)


def pins(box, face):
    """Pins of 24 nm square along one face, one per um."""
    x0, y0, x1, y1 = box
    boxes = []
    for step in range(1, 10):
        y = y0 + step
        x = x0 if face == "west" else x1 - 0.024
        boxes.append((f"data[{step}]", (x, y, x + 0.024, y + 0.024)))
    return boxes


def grid_text(macros=MACROS, extra_pins=(), gcell=None, drop_end=False, extra_line=None):
    """Write a grid file as the layout script does; gcell(x, y) gives its layer values, or None for the default."""
    lines = ["# congestion grid of a small test layout", f"units {UNITS}",
             f"core 0 0 {microns(SIZE)} {microns(SIZE)}", "layers M2 H M3 V"]
    pin_count = 0
    for role, name, orient, box, face in macros:
        lines.append(f"macro {role} {name} RAM {orient} " + " ".join(str(microns(value)) for value in box))
        for pin, pin_box in list(pins(box, face)) + [entry[1:] for entry in extra_pins if entry[0] == name]:
            lines.append(f"pin {name} {pin} " + " ".join(str(microns(value)) for value in pin_box))
            pin_count += 1
    if extra_line:
        lines.append(extra_line)
    for x in range(SIZE):
        for y in range(SIZE):
            values = gcell(x, y) if gcell else None
            if values is None:
                covered = any(box[0] <= x < box[2] and box[1] <= y < box[3] for _, _, _, box, _ in macros)
                m2 = (CAPACITY, CAPACITY, CAPACITY, CAPACITY) if covered else \
                    (CAPACITY, BLOCKED + WIRES, CAPACITY, BLOCKED)
                m3 = (CAPACITY, BLOCKED + WIRES, CAPACITY, BLOCKED)
                values = m2 + m3
            bounds = " ".join(str(microns(value)) for value in (x, y, x + 1, y + 1))
            lines.append(f"gcell {bounds} " + " ".join(f"{value:.1f}" for value in values))
    if not drop_end:
        lines.append(f"end {len(macros)} macros {pin_count} pins {SIZE * SIZE} gcells")
    return "\n".join(lines) + "\n"


def run(tmp_path, text, *options):
    path = tmp_path / "congestion_grid.txt"
    path.write_text(text)
    command = [sys.executable, str(SCRIPT), str(path), "--band", "3", "--out", str(tmp_path / "report.txt"),
               *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, check=False)
    print(result.stdout, result.stderr)
    return result


def lines(result):
    return {re.match(r"congestion: (.*?)(?: face, 3 um band)?: ", line).group(1): line
            for line in result.stdout.splitlines()}


def test_faces(tmp_path):
    # A full M2 edge in the west band of the right macro
    def gcell(x, y):
        if (x, y) == (9, 10):
            return (CAPACITY, CAPACITY, CAPACITY, BLOCKED) + (CAPACITY, BLOCKED + WIRES, CAPACITY, BLOCKED)
        return None

    result = run(tmp_path, grid_text(gcell=gcell))
    assert result.returncode == 0
    found = lines(result)
    print("test_congestion_faces: lines read, checking the figures")

    # Each band holds three columns of ten gcells, and the core all but the macros
    assert set(found) == {"right_macro west", "left_macro east", "core outside the macros"}
    assert found["right_macro west"].endswith(
        "worst 1.00 (M2), mean 0.51 (M2..M3), horizontal 1.00 / 0.52, vertical 0.50 / 0.50, 1 full, 30 gcells")
    assert found["left_macro east"].endswith(
        "worst 0.50 (M2), mean 0.50 (M2..M3), horizontal 0.50 / 0.50, vertical 0.50 / 0.50, 0 full, 30 gcells")
    assert found["core outside the macros"].endswith("1 full, 320 gcells")

    # The report places the worst gcell and keeps the route's own usage
    report = (tmp_path / "report.txt").read_text()
    row = next(line for line in report.splitlines() if line.startswith("right_macro west") and " M2 " in line)
    assert row.split()[5:8] == ["30", "1.00", "0.52"]
    assert row.endswith("M2 9.50 10.50")
    assert "Wire tracks over the die, to compare with the router's own congestion table: M2 1284, M3 1600" in report


def test_widened_edge(tmp_path):
    # The route gives the edge at the pin face more tracks than the grid without nets, and uses more than the latter
    def gcell(x, y):
        if (x, y) == (9, 8):
            return (CAPACITY + 6, BLOCKED + 11, CAPACITY, BLOCKED) + (CAPACITY, BLOCKED + WIRES, CAPACITY, BLOCKED)
        return None

    result = run(tmp_path, grid_text(gcell=gcell))
    assert result.returncode == 0
    found = lines(result)
    assert "worst 1.38 (M2)" in found["right_macro west"]
    assert found["right_macro west"].endswith("1 full, 1 widened, 30 gcells")
    assert "1 gcell edges beside macros have more capacity in the route" in (tmp_path / "report.txt").read_text()


def test_pin_edge_reads_fewer(tmp_path):
    # A pin face reads less used after routing than without nets, and counts no wires
    def gcell(x, y):
        if (x, y) == (9, 6):
            return (CAPACITY, BLOCKED, CAPACITY, BLOCKED + 1) + (CAPACITY, BLOCKED + WIRES, CAPACITY, BLOCKED)
        return None

    result = run(tmp_path, grid_text(gcell=gcell))
    assert result.returncode == 0
    assert "1 gcell edges beside macros read less used" in (tmp_path / "report.txt").read_text()


def test_picture(tmp_path):
    result = run(tmp_path, grid_text(), "--picture", str(tmp_path / "heat.png"), "--scale", "2")
    assert result.returncode == 0
    data = (tmp_path / "heat.png").read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    width, height = struct.unpack(">II", data[16:24])
    assert (width, height) == (2 * SIZE * 2 + 8, SIZE * 2 + 8 + 12)


@pytest.mark.parametrize("fault, text, message", [
    ("cut short", grid_text(drop_end=True), "has no end line"),
    ("unread line", grid_text(extra_line="gcell 0 0 1000"), "cannot read: gcell 0 0 1000"),
    ("odd word", grid_text(extra_line="route 1 2 3"), "cannot read: route 1 2 3"),
    ("count", grid_text().replace(f"{SIZE * SIZE} gcells", f"{SIZE * SIZE + 1} gcells"), "its end line says"),
    ("pin off the edges", grid_text(extra_pins=[("u_right.u_macro", "stray", (12, 9, 12.024, 9.024))]),
     "pin stray of u_right.u_macro lies on no edge"),
    ("routes not alike", grid_text(gcell=lambda x, y: (CAPACITY, BLOCKED, CAPACITY, BLOCKED + 1) * 2
                                   if (x, y) == (17, 17) else None), "the two routes were not set alike"),
    ("no free track", grid_text(gcell=lambda x, y: (CAPACITY, CAPACITY, CAPACITY, CAPACITY) * 2
                                if 7 <= x < 10 and 5 <= y < 15 else None), "no free track on M2 in 30 gcells"),
    ("band outside the core", grid_text(macros=[("edge_macro", "u_edge.u_macro", "R0", (0, 5, 4, 15), "west")]),
     "the west band of edge_macro holds no gcell"),
])
def test_fault(tmp_path, fault, text, message):
    print(f"test_congestion_faces: {fault}")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "congestion: FAIL" in result.stderr
    assert message in result.stderr


def test_missing_grid(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.txt")], capture_output=True,
                            text=True, timeout=60, check=False)
    assert result.returncode == 1
    assert "no grid file" in result.stderr
