"""Abstract check on a small block."""

import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parent.parent
METALS = [f"M{index}" for index in range(1, 10)]
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DIE = (0, 0, 20000, 16000)

# Signal pins in DEF units: name, direction, layer, rectangle
SIGNALS = [
    ("a", "INPUT", "M4", (0, 12000, 84, 12024)),
    ("b", "OUTPUT", "M6", (0, 9000, 70, 9032)),
    ("c", "INPUT", "M5", (8000, 15916, 8024, 16000)),
]
SUPPLIES = [
    ("VDD", "POWER", [(4000, 1000, 5600, 15000), (14000, 1000, 15600, 15000)]),
    ("VSS", "GROUND", [(9000, 1000, 10600, 15000)]),
]


def microns(value):
    return f"{value / 1000:g}"


def lef_text(obstructed=METALS[:-1]):
    lines = ["# abstract of a small block", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "", "MACRO cfr", "  FOREIGN cfr 0 0 ;",
             "  CLASS BLOCK ;", f"  SIZE {microns(DIE[2])} BY {microns(DIE[3])} ;"]
    for name, direction, layer, rect in SIGNALS:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  " + " ".join(microns(value) for value in rect) + " ;",
                  "    END", f"  END {name}"]
    for name, use, rects in SUPPLIES:
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;"]
        lines += ["        RECT  " + " ".join(microns(value) for value in rect) + " ;" for rect in rects]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in obstructed:
        lines += [f"    LAYER {layer} ;", "     RECT  0 0 " + " ".join(microns(value) for value in DIE[2:]) + " ;"]
    lines += ["  END", "END cfr", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def def_text():
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cfr ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;",
             "ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 10 BY 1 STEP 54 0 ;",
             "VIAS 1 ;",
             "    - via8_9_big + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ROWCOL 2 2  ;",
             "END VIAS",
             "COMPONENTS 1 ;", "    - u1 INVx1_ASAP7_75t_L + PLACED ( 3000 3000 ) N ;", "END COMPONENTS",
             f"PINS {len(SIGNALS) + len(SUPPLIES)} ;"]
    for name, use, rects in SUPPLIES:
        x = rects[0][0] + 800
        lines += [f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}", "      + PORT"]
        lines += [f"        + LAYER M9 ( {rect[0] - x} {rect[1] - 8000} ) ( {rect[2] - x} {rect[3] - 8000} )"
                  for rect in rects]
        lines.append(f"        + FIXED ( {x} 8000 ) N ;")
    for name, direction, layer, rect in SIGNALS:
        x, y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} ( {rect[0] - x} {rect[1] - y} ) ( {rect[2] - x} {rect[3] - y} )",
                  f"        + FIXED ( {x} {y} ) N ;"]
    lines += ["END PINS", f"SPECIALNETS {len(SUPPLIES)} ;"]
    for name, use, rects in SUPPLIES:
        lines.append(f"    - {name} ( PIN {name} ) ( * {name} ) + USE {use}")
        lines.append(f"      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2000 {2000 + len(name)} ) ( 18000 * )")
        for rect in rects:
            x = (rect[0] + rect[2]) // 2
            lines.append(f"      NEW M9 1600 + SHAPE STRIPE ( {x} {rect[1]} ) ( {x} {rect[3]} )")
            lines.append(f"      NEW M8 1600 + SHAPE STRIPE ( {x} 5000 ) via8_9_big")
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", "NETS 3 ;",
              "    - a ( PIN a ) ( u1 A ) + USE SIGNAL",
              "      + ROUTED M4 ( 0 12012 ) ( 3000 * ) VIA34",
              "      NEW M3 ( 3000 12012 ) ( * 3100 ) VIA23",
              "      NEW M2 ( 3000 3100 ) ( 3100 * 10 ) VIA12 ;",
              "    - b ( PIN b ) ( u1 Y ) + USE SIGNAL",
              "      + ROUTED M6 TAPER ( 0 9016 ) ( 6000 * ) VIA67",
              "      NEW M7 ( 6000 9016 ) ( * 4000 ) RECT ( -16 -16 16 16 ) ;",
              "    - c ( PIN c ) + USE SIGNAL",
              "      + ROUTED M5 ( 8012 16000 ) ( * 14000 ) VIA45 ;",
              "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def pin_order_text():
    lines = ["# pin order of a small block", "# edge layer port, in order along the edge (west: north to south, "
             "north: west to east)"]
    lines += [f"{'west' if rect[0] == 0 else 'north'} {layer} {name}" for name, _, layer, rect in SIGNALS]
    return "\n".join(lines) + "\n"


def layer_map_text():
    names = ["'DIEAREA : 235/0'"]
    for layer, number in GDS_LAYERS.items():
        names += [f"'{layer} : {number}/0'", f"'{layer}.LABEL : {number}/2'", f"'{layer}.PIN : {number}/251'"]
    return ("<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<technology>\n <reader-options>\n  <lefdef>\n"
            f"   <layer-map>layer_map({';'.join(names)})</layer-map>\n  </lefdef>\n </reader-options>\n</technology>\n")


def write_gds(path, signals=SIGNALS, drawn=()):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("cfr")
    scale = 4

    def box(rect):
        return db.Box(*(value * scale for value in rect))

    top.shapes(layout.layer(235, 0)).insert(box(DIE))
    shapes = [(name, layer, [rect]) for name, _, layer, rect in signals]
    shapes += [(name, "M9", rects) for name, _, rects in SUPPLIES]
    for name, layer, rects in shapes:
        number = GDS_LAYERS[layer]
        for rect in rects:
            top.shapes(layout.layer(number, 251)).insert(box(rect), layout.properties_id({1: name}))
            top.shapes(layout.layer(number, 0)).insert(box(rect))
        x, y = (rects[0][0] + rects[0][2]) // 2, (rects[0][1] + rects[0][3]) // 2
        top.shapes(layout.layer(number, 2)).insert(db.Text(name, db.Trans(x * scale, y * scale)))
    for layer, rect in drawn:
        top.shapes(layout.layer(GDS_LAYERS[layer], 0)).insert(box(rect))
    layout.write(str(path))


def run_check(tmp_path, lef=None, layout=None, order=None, drawn=(), reference=None, reference_file=None):
    paths = {name: tmp_path / name for name in ("cfr.lef", "cfr.def", "cfr.gds", "pin_order.txt", "map.lyt")}
    paths["cfr.lef"].write_text(lef or lef_text())
    paths["cfr.def"].write_text(layout or def_text())
    paths["pin_order.txt"].write_text(order or pin_order_text())
    paths["map.lyt"].write_text(layer_map_text())
    write_gds(paths["cfr.gds"], drawn=drawn)
    options = []
    if reference is not None:
        reference_file = tmp_path / "reference.lef"
        reference_file.write_text(reference)
    if reference_file is not None:
        options = ["--same-pins-as", reference_file]
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_abstract.py"),
                             "--lef", paths["cfr.lef"], "--def", paths["cfr.def"], "--gds", paths["cfr.gds"],
                             "--pin-order", paths["pin_order.txt"], "--layer-map", paths["map.lyt"], *options],
                            capture_output=True, text=True, timeout=60, check=False)
    print(result.stdout, result.stderr)
    return result


def test_consistent_block_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0
    assert "check_abstract: PASS outline, 5 pins" in result.stdout
    assert ("routed layers M1 M2 M3 M4 M5 M6 M7 M8 M9, OBS over the whole die on M1 M2 M3 M4 M5 M6 M7 M8, "
            "pins alone on M9\n") in result.stdout
    assert "supply VDD: POWER, 2 LEF rectangles on M9, DEF pin 2, M9 stripes 2, GDS 2" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = run_check(tmp_path, lef=lef_text().replace("RECT  0 12 0.084 12.024 ;", "RECT  0 12.001 0.084 12.025 ;"))
    assert result.returncode == 1
    assert "pins: a: LEF M4 (0 12.001 0.084 12.025) and DEF M4 (0 12 0.084 12.024) differ" in result.stdout
    assert "check_abstract: FAIL 1 differences (pins 1)" in result.stdout


def test_missing_pin_fails(tmp_path):
    text = lef_text()
    start = text.index("  PIN c\n")
    text = text[:start] + text[text.index("  END c\n") + len("  END c\n"):]
    result = run_check(tmp_path, lef=text)
    assert result.returncode == 1
    assert "pins: c is missing from the LEF" in result.stdout


def test_wrong_layer_fails(tmp_path):
    text = lef_text().replace("      LAYER M4 ;\n        RECT  0 12", "      LAYER M6 ;\n        RECT  0 12")
    result = run_check(tmp_path, lef=text)
    assert result.returncode == 1
    assert "pins: a: LEF M6 (0 12 0.084 12.024) and DEF M4 (0 12 0.084 12.024) differ" in result.stdout
    assert "pins: a: LEF puts it on the west edge on M6, the pin order on the west edge on M4" in result.stdout


@pytest.mark.parametrize("source, old, new", [
    ("lef", "    DIRECTION OUTPUT ;\n", "    DIRECTION OUTPUT ;\n    ANTENNADIFFAREA 0.5 ;\n"),
    ("def", "        + FIXED ( 35 9016 ) N ;", "        + FIXED ( 35 9016 ) N + ANTENNAPINGATEAREA 5 ;"),
    ("def", "      NEW M7 ( 6000 9016 )", "      NEW M7 BOGUS ( 6000 9016 )"),
    ("order", "west M6 b\n", "west M6 b extra\n"),
])
def test_unparsed_line_fails(tmp_path, source, old, new):
    texts = {"lef": lef_text(), "def": def_text(), "order": pin_order_text()}
    assert old in texts[source]
    texts[source] = texts[source].replace(old, new)
    result = run_check(tmp_path, lef=texts["lef"], layout=texts["def"], order=texts["order"])
    assert result.returncode == 1
    assert "check_abstract: FAIL cannot run:" in result.stdout


def test_missing_obstruction_fails(tmp_path):
    result = run_check(tmp_path, lef=lef_text().replace("    LAYER M7 ;\n     RECT  0 0 20 16 ;\n", ""))
    assert result.returncode == 1
    assert "obstructions: M7: LEF OBS leaves 1 area(s) of the die open" in result.stdout


def test_pin_order_out_of_order_fails(tmp_path):
    order = pin_order_text().replace("west M4 a\nwest M6 b\n", "west M6 b\nwest M4 a\n")
    result = run_check(tmp_path, order=order)
    assert result.returncode == 1
    assert "order: west edge: a follows b in the pin order but is not further south of it" in result.stdout


def test_supply_stripe_off_pin_fails(tmp_path):
    layout = def_text().replace("NEW M9 1600 + SHAPE STRIPE ( 9800 1000 ) ( 9800 15000 )",
                                "NEW M9 1600 + SHAPE STRIPE ( 9800 1000 ) ( 9800 14000 )")
    result = run_check(tmp_path, layout=layout)
    assert result.returncode == 1
    assert "supplies: VSS: DEF special net M9 stripes lacks LEF M9 (9 1 10.6 15)" in result.stdout


def test_m9_obstruction_over_supply_fails(tmp_path):
    result = run_check(tmp_path, lef=lef_text(obstructed=METALS))
    assert result.returncode == 1
    assert ("obstructions: M9: LEF OBS covers 3 pin area(s), such as (4 1 5.6 15), on a layer that holds pins alone"
            in result.stdout)
    assert "check_abstract: FAIL 1 differences (obstructions 1)" in result.stdout


def test_m9_obstruction_between_stripes_passes(tmp_path):
    text = lef_text().replace("  END\nEND cfr", "    LAYER M9 ;\n     RECT  6 1 8 15 ;\n  END\nEND cfr")
    result = run_check(tmp_path, lef=text)
    assert result.returncode == 0
    assert "pins alone on M9 (with OBS off the pins)" in result.stdout


@pytest.mark.parametrize("old, new, drawn, reason", [
    ("VIA45 ;", "VIA45\n      NEW M9 ( 12000 5000 ) ( 13000 * ) ;", (), "routed nets"),
    ("( 4800 5000 ) via8_9_big",
     "( 4800 5000 ) via8_9_big\n      NEW M9 400 + SHAPE STRIPE ( 12000 3000 ) ( 13000 3000 )", (),
     "special net shapes off the pins"),
    ("( 4800 5000 ) via8_9_big", "( 5550 5000 ) via8_9_big", (), "special net shapes off the pins"),
    ("( 4800 5000 ) via8_9_big", "( 4800 5000 ) VIA89", (), "vias of unknown metal (VIA89)"),
    ("", "", [("M9", (12000, 3000, 13000, 3400))], "GDS shapes off the pins"),
])
def test_non_pin_shape_on_open_m9_fails(tmp_path, old, new, drawn, reason):
    layout = def_text()
    assert old in layout
    result = run_check(tmp_path, layout=layout.replace(old, new, 1) if old else layout, drawn=drawn)
    assert result.returncode == 1
    assert "obstructions: M9: LEF OBS leaves 1 area(s) of the die open, such as" in result.stdout
    assert f"on a layer with {reason}\n" in result.stdout


def test_via_flush_with_stripe_edge_passes(tmp_path):
    layout = def_text().replace("( 4800 5000 ) via8_9_big", "( 5523 5000 ) via8_9_big", 1)
    result = run_check(tmp_path, layout=layout)
    assert result.returncode == 0
    assert "pins alone on M9\n" in result.stdout


def test_same_pins_as_an_equal_reference_passes(tmp_path):
    result = run_check(tmp_path, reference=lef_text(obstructed=METALS[:4]))
    assert result.returncode == 0
    assert "outline and pins equal to" in result.stdout


def test_pin_moved_against_the_reference_fails(tmp_path):
    reference = lef_text().replace("RECT  8 15.916 8.024 16 ;", "RECT  8.048 15.916 8.072 16 ;")
    assert reference != lef_text()
    result = run_check(tmp_path, reference=reference)
    assert result.returncode == 1
    assert "same pins: c: M5 (8 15.916 8.024 16) and the reference's M5 (8.048 15.916 8.072 16) differ" in result.stdout


def test_other_outline_in_the_reference_fails(tmp_path):
    result = run_check(tmp_path, reference=lef_text().replace("SIZE 20 BY 16 ;", "SIZE 20 BY 16.2 ;"))
    assert result.returncode == 1
    assert "same pins: size is (20000, 16000), the reference has (20000, 16200)" in result.stdout


def test_missing_reference_fails(tmp_path):
    result = run_check(tmp_path, reference_file=tmp_path / "absent.lef")
    assert result.returncode == 1
    assert "check_abstract: FAIL cannot run:" in result.stdout
