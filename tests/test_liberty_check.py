"""Timing model check on small reports."""

import pytest

from conftest import PORTS as LAYOUT, report, run, shifted


def liberty(ports):
    buses = sorted({name.split("[")[0] for name in ports if "[" in name})
    pins = [f'    pin("{name}") {{\n      direction : input;\n    }}' for name in ports if "[" not in name]
    pins += [f'    bus("{name}") {{\n      bus_type : {name};\n    }}' for name in buses]
    return 'library (cfr_ss) {\n  cell ("cfr") {\n' + "\n".join(pins) + "\n  }\n}\n"


def compare_liberty(tmp_path, layout, model, pins=None):
    (tmp_path / "layout.txt").write_text(report(layout, "layout"))
    (tmp_path / "model.txt").write_text(model if isinstance(model, str) else report(model, "model"))
    (tmp_path / "cfr_ss.lib").write_text(liberty(pins if pins is not None else layout))
    return run(["scripts/check_liberty.py", "compare", "--layout", tmp_path / "layout.txt",
                "--model", tmp_path / "model.txt", "--liberty", tmp_path / "cfr_ss.lib", "--label", "ss"])


# Timing model check

def test_liberty_good_pair_passes(tmp_path):
    model = shifted(LAYOUT, "m_axis_tvalid", 3, 1.5)
    result = compare_liberty(tmp_path, LAYOUT, model)
    assert result.returncode == 0
    assert "check_liberty: PASS ss: 18 arcs of 10 ports within 2.0 ps" in result.stdout


@pytest.mark.parametrize("name, column, label", [
    ("m_axis_tvalid", 3, "clock to output max"),
    ("scan_out[0]", 4, "clock to output min"),
    ("s_axis_tvalid", 3, "setup"),
    ("core_rst_n", 4, "hold"),
])
def test_liberty_altered_arc_fails(tmp_path, name, column, label):
    result = compare_liberty(tmp_path, LAYOUT, shifted(LAYOUT, name, column, -2.5))
    assert result.returncode == 1
    assert f"check_liberty: FAIL ss: {name} {label}: " in result.stdout
    assert "difference -2.50 ps" in result.stdout


def test_liberty_arc_missing_from_model_fails(tmp_path):
    model = dict(LAYOUT)
    model["irq"] = ("output", None, None, None, None)
    result = compare_liberty(tmp_path, LAYOUT, model)
    assert result.returncode == 1
    assert "irq clock to output max is timed in the layout alone" in result.stdout


def test_liberty_port_missing_from_model_fails(tmp_path):
    pins = {name: value for name, value in LAYOUT.items() if name != "irq"}
    result = compare_liberty(tmp_path, LAYOUT, LAYOUT, pins)
    assert result.returncode == 1
    assert "check_liberty: FAIL ss: the model lacks port irq" in result.stdout


def test_liberty_port_missing_from_model_report_fails(tmp_path):
    model = {name: value for name, value in LAYOUT.items() if name != "core_rst_n"}
    result = compare_liberty(tmp_path, LAYOUT, model)
    assert result.returncode == 1
    assert "core_rst_n is not timed through the model" in result.stdout


@pytest.mark.parametrize("bad", [
    "port irq output 593.5815 83.3925 394.0025\n",
    "Warning: no path to irq\n",
    "port irq output 593.5815 83.3925 394.0025 fast\n",
])
def test_liberty_unparsed_line_fails(tmp_path, bad):
    text = report(LAYOUT, "model").replace("end ", bad + "end ", 1)
    result = compare_liberty(tmp_path, LAYOUT, text)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_liberty_cut_report_fails(tmp_path):
    text = report(LAYOUT, "model").rsplit("end ", 1)[0]
    result = compare_liberty(tmp_path, LAYOUT, text)
    assert result.returncode == 1
    assert "no end line" in result.stdout


def test_wrapper_has_every_port(tmp_path):
    netlist = tmp_path / "cfr.v"
    netlist.write_text("module cfr (core_clk,\n    irq,\n    scan_in);\n input core_clk;\n output irq;\n"
                       " input [7:0] scan_in;\n\n wire _0001_;\n BUFx2_ASAP7_75t_L u (.A(core_clk), .Y(irq));\n"
                       "endmodule\n")
    result = run(["scripts/check_liberty.py", "wrapper", netlist, tmp_path / "wrapper.v"])
    assert result.returncode == 0
    text = (tmp_path / "wrapper.v").read_text()
    assert "module cfr_wrapper (core_clk, irq, scan_in);" in text
    assert "  input [7:0] scan_in;" in text
    assert ".scan_in(scan_in)" in text and ".irq(irq)" in text
