"""Scan order comparison on small netlists"""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "compare_scan_order.py"

NETLIST = """module cfr (scan_in, clk);
  input scan_in;
  input clk;
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d0), .SI(scan_in), .SE(se), .QN(q0));
  BUFx2_ASAP7_75t_L hop (.A(q0), .Y(q0_buffered));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(d1), .SI(q0_buffered), .SE(se), .QN(q1));
  SDFHx1_ASAP7_75t_L third (.CLK(clk), .D(d2), .SI(q1), .SE(se), .QN(q2));
  NAND2xp5_ASAP7_75t_L logic (.A(q1), .B(q2), .Y(d0));
endmodule
"""


def compare(tmp_path, after):
    (tmp_path / "before.v").write_text(NETLIST)
    (tmp_path / "after.v").write_text(after)
    result = subprocess.run([sys.executable, str(SCRIPT), "--before", str(tmp_path / "before.v"),
                             "--after", str(tmp_path / "after.v")], capture_output=True, text=True)
    print(result.stdout)
    return result


def test_new_logic_on_a_chain_keeps_the_order(tmp_path):
    after = NETLIST.replace("endmodule", "  INVx2_ASAP7_75t_L spare (.A(q2), .Y(new_net));\nendmodule")
    result = compare(tmp_path, after)
    assert result.returncode == 0
    assert "PASS 3 scan flip-flops" in result.stdout


def test_a_swapped_scan_input_fails(tmp_path):
    after = NETLIST.replace(".SI(q1)", ".SI(q0)")
    result = compare(tmp_path, after)
    assert result.returncode == 1
    assert "third takes SI from first, from second before" in result.stdout
