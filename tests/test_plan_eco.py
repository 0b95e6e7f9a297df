"""Spare assignment of the STOPPED-event ECO on a small layout"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "stop_event" / "plan_eco.py"

NETLIST = """module cfr (clk, d);
  input clk;
  input d;
  SDFHx1_ASAP7_75t_L \\u_registers.flag$_DFF_P_  (.CLK(clk), .D(d), .QN(flag_n), .SE(se), .SI(si));
  INVx1_ASAP7_75t_L near_invert (.A(flag_n), .Y(flag_near));
  INVx1_ASAP7_75t_L far_invert (.A(flag_n), .Y(flag_far));
  NAND2xp5_ASAP7_75t_L load_a (.A(flag_near), .B(d), .Y(out_a));
  NAND2xp5_ASAP7_75t_L load_b (.A(flag_far), .B(d), .Y(out_b));
  SDFHx1_ASAP7_75t_L spare_c1_ff00 (.CLK(clk), .D(tie_c1), .QN(spare_c1_ff00__scan_out), .SE(se), .SI(si2));
  NAND2xp5_ASAP7_75t_L spare_c1_nand0 (.A(tie_c1), .B(tie_c1));
  NAND2xp5_ASAP7_75t_L spare_g001_nand0 (.A(tie_g1), .B(tie_g1));
  TIELOx1_ASAP7_75t_L spare_c1_tie (.L(tie_c1));
  TIELOx1_ASAP7_75t_L spare_g001_tie (.L(tie_g1));
endmodule
"""

PLACES = {
    "u_registers.flag$_DFF_P_": (10, 10), "near_invert": (48, 50), "far_invert": (5, 5), "load_a": (50, 52),
    "load_b": (4, 4), "spare_c1_ff00": (50, 50), "spare_c1_nand0": (51, 50), "spare_g001_nand0": (90, 90),
    "spare_c1_tie": (52, 50), "spare_g001_tie": (90, 91),
}

SPARES = """cell spare_c1_ff00 SDFHx1_ASAP7_75t_L c1 ff 50000 50000 N core_clk
cell spare_c1_nand0 NAND2xp5_ASAP7_75t_L c1 nand 51000 50000 N -
cell spare_c1_tie TIELOx1_ASAP7_75t_L c1 tie 52000 50000 N -
cell spare_g001_nand0 NAND2xp5_ASAP7_75t_L g001 nand 90000 90000 N -
cell spare_g001_tie TIELOx1_ASAP7_75t_L g001 tie 90000 91000 N -
"""

PATCH = """module stop_event_patch (
  input  wire core_clk,
  input  wire flag
);
  wire flag_d, stopped_before_n;
  NAND2xp5_ASAP7_75t_L stopped_before_set (.A(flag), .B(flag), .Y(flag_d));
  SDFHx1_ASAP7_75t_L stopped_before_reg (.CLK(core_clk), .D(flag_d), .QN(stopped_before_n));
endmodule
"""

TAPS = """core_clk  clock  core_clk  -
flag      tree   {target}  {polarity}
"""


def write_def(path):
    lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(PLACES)} ;"]
    for name, (x, y) in PLACES.items():
        lines.append(f"    - {name} CELL + PLACED ( {x * 1000} {y * 1000} ) N ;")
    lines.append("END COMPONENTS")
    path.write_text("\n".join(lines) + "\n")


def plan(tmp_path, target="u_registers.flag", polarity="true"):
    (tmp_path / "start.v").write_text(NETLIST)
    write_def(tmp_path / "start.def")
    (tmp_path / "spares.txt").write_text(SPARES)
    (tmp_path / "patch.v").write_text(PATCH)
    (tmp_path / "taps.txt").write_text(TAPS.format(target=target, polarity=polarity))
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "start.v"),
                             "--def", str(tmp_path / "start.def"), "--spares", str(tmp_path / "spares.txt"),
                             "--patch", str(tmp_path / "patch.v"), "--taps", str(tmp_path / "taps.txt"),
                             "--edits", str(tmp_path / "edits.tcl"), "--record", str(tmp_path / "record.txt"),
                             "--names", str(tmp_path / "names.txt")], capture_output=True, text=True)
    print(result.stdout)
    return result


def test_tree_tap_takes_the_nearest_copy_and_the_nearest_spares(tmp_path):
    result = plan(tmp_path)
    assert result.returncode == 0
    record = (tmp_path / "record.txt").read_text()
    assert "used spare_c1_nand0 NAND2xp5_ASAP7_75t_L c1 nand stop_event_stopped_before_set A=flag_near B=flag_near" \
        in record
    assert "used spare_c1_ff00 SDFHx1_ASAP7_75t_L c1 ff u_registers.stopped_before" in record
    assert (tmp_path / "names.txt").read_text().splitlines()[1] == "spare_c1_ff00 u_registers.stopped_before"
    edits = (tmp_path / "edits.tcl").read_text()
    assert "{{spare_c1_ff00} D {stop_event_flag_d}}" in edits


def test_tap_of_the_register_itself_for_the_inverted_copy(tmp_path):
    result = plan(tmp_path, polarity="false")
    assert result.returncode == 0
    assert "A=flag_n B=flag_n" in (tmp_path / "record.txt").read_text()


def test_unknown_register_fails(tmp_path):
    result = plan(tmp_path, target="u_registers.missing")
    assert result.returncode == 1
    assert "plan-eco: FAIL, no register u_registers.missing" in result.stdout
