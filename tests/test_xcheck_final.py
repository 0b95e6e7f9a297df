"""Reset check on a stitched netlist and on a planted lost reset."""

import sys

from test_own_checks import CELL, RESET_PHASES, reset_design, run


def stitched_design():
    """The reset design with scan_out[0] taken from a flip-flop that has no reset, as at the end of a chain."""
    tie = f"  TIELOx1{CELL} tie_11 (.L(scan_out[0]));\n"
    text = reset_design()
    assert tie in text
    chain_end = (f"  INVx1{CELL} chain_end_hold (.A(chain_end_qn), .Y(chain_end_d));\n"
                 f"  DFFHQNx1{CELL} chain_end_q (.CLK(core_clk), .D(chain_end_d), .QN(chain_end_qn));\n"
                 f"  INVx1{CELL} chain_end_out (.A(chain_end_qn), .Y(scan_out[0]));\n")
    return text.replace(tie, chain_end)


def run_xcheck(tmp_path, text, *plusargs):
    (tmp_path / "netlist.v").write_text(text)
    return run(["bash", "tools/xcheck.sh", tmp_path / "netlist.v", tmp_path / "work", *plusargs])


def test_stitched_scan_out_left_out(tmp_path):
    result = run_xcheck(tmp_path, stitched_design(), "+scan_chains_stitched")
    assert "xcheck: left out: scan_out, driven by the last flip-flop" in result.stdout
    judged = [line for line in result.stdout.splitlines() if line.startswith("xcheck: judged:")]
    assert judged and "scan_out" not in judged[0]
    for phase in RESET_PHASES:
        assert f"xcheck: {phase} PASS" in result.stdout
    # the irq phases fail for want of a register block, and scan_out is named nowhere
    assert result.stdout.rstrip().endswith("xcheck: 5 passed, 3 failed, unknown after reset: none named")


def test_stitched_scan_out_judged_fails(tmp_path):
    result = run_xcheck(tmp_path, stitched_design())
    assert result.returncode == 1
    assert "xcheck: FAIL (exit 1): xcheck: 0 passed, 8 failed, unknown after reset: scan_out" in result.stdout


def test_planted_lost_reset_fails(tmp_path):
    (tmp_path / "clean.v").write_text(reset_design())
    plant = run([sys.executable, "tests/faults/plant_lost_reset.py", tmp_path / "clean.v", tmp_path / "netlist.v",
                 "--port", "s_axil_awready"])
    assert plant.returncode == 0
    assert "plant: s_axil_awready <- DFFHQNx1_ASAP7_75t_L cfg_ready_q" in plant.stdout
    result = run(["bash", "tools/xcheck.sh", tmp_path / "netlist.v", tmp_path / "work", "+scan_chains_stitched"])
    assert result.returncode == 1
    assert "unknown after reset: s_axil_awready" in result.stdout


def test_plant_without_flip_flop_fails(tmp_path):
    (tmp_path / "clean.v").write_text(reset_design())
    plant = run([sys.executable, "tests/faults/plant_lost_reset.py", tmp_path / "clean.v", tmp_path / "netlist.v",
                 "--port", "irq"])
    assert plant.returncode == 1
    assert "plant: FAIL no flip-flop drives irq" in plant.stdout
