"""Project checks on small designs, whole and with one fault each."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                / "platforms" / "asap7"))
CELL = "_ASAP7_75t_L"


def run(command, **options):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, check=False,
                            cwd=ROOT, timeout=900, **options)
    print(result.stdout[-6000:], result.stderr[-3000:])
    return result


def make_variable(name):
    """Expand a make variable of the tool include."""
    result = run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "THREADS=2", "show"],
                 input=f"show:\n\t@echo $({name})\n")
    assert result.returncode == 0 and result.stdout.strip()
    return result.stdout.split()


# Vt mix

def vt_def(slvt, lvt, taps=50):
    components = [f"- tap{index} TAPCELL{CELL} + FIXED ( 0 0 ) N ;" for index in range(taps)]
    components += [f"- fast{index} INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(slvt)]
    components += [f"- slow{index} NAND2xp5{CELL} + PLACED ( 0 0 ) N ;" for index in range(lvt)]
    components.append("- u_bank_0.u_macro fakeram7_256x34 + FIXED ( 0 0 ) N ;")
    return ("VERSION 5.8 ;\nDESIGN cfr ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")


def run_vt_mix(path):
    return run([sys.executable, "scripts/check_vt_mix.py", path])


def test_vt_mix_at_limit_passes(tmp_path):
    path = tmp_path / "layout.def"
    path.write_text(vt_def(35, 65))
    result = run_vt_mix(path)
    assert result.returncode == 0
    assert re.search(r"^SLVT\s+35\s+35\.0%$", result.stdout, re.M)
    assert "not counted: 50 TAPCELL" in result.stdout


def test_vt_mix_over_limit_fails(tmp_path):
    path = tmp_path / "layout.def"
    path.write_text(vt_def(36, 64))
    result = run_vt_mix(path)
    assert result.returncode == 1
    assert "FAIL SLVT is 36.0%" in result.stdout


def test_vt_mix_netlist_over_limit_fails(tmp_path):
    cells = [f"  INVx1_ASAP7_75t_SL fast{index} (.A(a), .Y(b{index}));" for index in range(4)]
    cells += [f"  INVx1{CELL} slow{index} (.A(a), .Y(c{index}));" for index in range(6)]
    path = tmp_path / "netlist.v"
    path.write_text("module cfr (a);\n  input a;\n" + "\n".join(cells) + "\nendmodule\n")
    result = run_vt_mix(path)
    assert result.returncode == 1
    assert "FAIL SLVT is 40.0%" in result.stdout


@pytest.mark.parametrize("text", ["", vt_def(1, 9).replace("COMPONENTS 61", "COMPONENTS 62"),
                                  vt_def(1, 9).replace("INVx1_ASAP7_75t_SL", "INVx1_OTHER")])
def test_vt_mix_bad_layout_fails(tmp_path, text):
    path = tmp_path / "layout.def"
    path.write_text(text)
    assert run_vt_mix(path).returncode == 1


def test_vt_mix_missing_layout_fails(tmp_path):
    assert run_vt_mix(tmp_path / "missing.def").returncode == 1


# Register fanout

def fanout_netlist(direct):
    """A transform register driving direct loads, 8 loads behind a buffer, two pins behind an inverter, a scan
    flip-flop's SI pin and an output port; a register outside the checked units drives 100 loads."""
    lines = ["module cfr (core_clk, scan_en, status);", "  input core_clk;", "  input scan_en;", "  output status;",
             f"  SDFHx1{CELL} \\u_transform.control_q  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(1'b0),"
             " .QN(control));",
             f"  BUFx2{CELL} buffer (.A(control), .Y(buffered));",
             f"  INVx1{CELL} inverter (.A(buffered), .Y(inverted));",
             f"  SDFHx1{CELL} \\u_peak.next_q  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(control), .QN(wide));",
             f"  BUFx2{CELL} port_buffer (.A(control), .Y(status));"]
    lines += [f"  NAND2xp5{CELL} direct{index} (.A(control), .B(scan_en), .Y(d{index}));" for index in range(direct)]
    lines += [f"  NAND2xp5{CELL} behind{index} (.A(buffered), .B(scan_en), .Y(e{index}));" for index in range(8)]
    lines.append(f"  NAND2xp5{CELL} inverse (.A(inverted), .B(inverted), .Y(f));")
    lines += [f"  NAND2xp5{CELL} wide{index} (.A(wide), .B(scan_en), .Y(h{index}));" for index in range(100)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_fanout(path):
    return run([sys.executable, "scripts/check_fanout.py", path])


def test_fanout_of_32_passes(tmp_path):
    # 20 direct, 8 behind the buffer, 2 behind the inverter, SI and the port
    path = tmp_path / "netlist.v"
    path.write_text(fanout_netlist(20))
    result = run_fanout(path)
    assert result.returncode == 0
    assert re.search(r"^\s+32\s+3\s+u_transform\.control_q$", result.stdout, re.M)
    assert "u_peak" not in result.stdout


def test_fanout_of_33_fails(tmp_path):
    path = tmp_path / "netlist.v"
    path.write_text(fanout_netlist(21))
    result = run_fanout(path)
    assert result.returncode == 1
    assert "FAIL 1 registers drive more than 32 endpoints, worst u_transform.control_q with 33" in result.stdout


def test_fanout_unparsed_netlist_fails(tmp_path):
    path = tmp_path / "netlist.v"
    path.write_text(fanout_netlist(3).replace(".Y(d0));", ".Y(d0)(;"))
    assert run_fanout(path).returncode == 1
    assert run_fanout(tmp_path / "missing.v").returncode == 1


# Ports of the top, shared by the scan and reset designs

PORTS = """module cfr (core_clk, cfg_clk, core_rst_n, cfg_rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tready,
    s_axis_tlast, m_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tlast, s_axil_awaddr, s_axil_awvalid,
    s_axil_awready, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_wready, s_axil_bresp, s_axil_bvalid,
    s_axil_bready, s_axil_araddr, s_axil_arvalid, s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid,
    s_axil_rready, irq, scan_en, scan_in, scan_out);
  input core_clk, cfg_clk, core_rst_n, cfg_rst_n, s_axis_tvalid, s_axis_tlast, m_axis_tready;
  input s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid, s_axil_rready, scan_en;
  input [127:0] s_axis_tdata;
  input [11:0] s_axil_awaddr;
  input [11:0] s_axil_araddr;
  input [31:0] s_axil_wdata;
  input [3:0] s_axil_wstrb;
  input [7:0] scan_in;
  output s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid;
  output s_axil_arready, s_axil_rvalid, irq;
  output [127:0] m_axis_tdata;
  output [1:0] s_axil_bresp;
  output [31:0] s_axil_rdata;
  output [1:0] s_axil_rresp;
  output [7:0] scan_out;
"""


# Scan shift

SCAN_LENGTHS = (3, 4, 5, 6, 5, 4, 3, 2)


def scan_design(rewired=False):
    """Eight chains: chain 1 has a buffer and an inverter between two flip-flops, chain 2 sits behind a clock gate
    and chain 7 is on cfg_clk. With rewired, the third flip-flop of chain 4 shifts from the first."""
    lines = [PORTS, f"  ICGx1{CELL} gate (.CLK(core_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));"]
    chain_list = ["# chain clock length scan_in scan_out inversions"]
    for chain, length in enumerate(SCAN_LENGTHS):
        clock = {2: "gated_clk", 7: "cfg_clk"}.get(chain, "core_clk")
        inversions = length + (1 if chain == 1 else 0)
        chain_list.append(f"chain {chain} {'cfg_clk' if chain == 7 else 'core_clk'} {length} scan_in[{chain}] "
                          f"scan_out[{chain}] {inversions}")
        previous = f"scan_in[{chain}]"
        for index in range(length):
            output = f"scan_out[{chain}]" if index == length - 1 else f"q_{chain}_{index}"
            shift_from = f"q_{chain}_0" if rewired and chain == 4 and index == 2 else previous
            lines.append(f"  SDFHx1{CELL} flop_{chain}_{index} (.CLK({clock}), .D(1'b0), .SE(scan_en), "
                         f".SI({shift_from}), .QN({output}));")
            chain_list.append(f"  flop_{chain}_{index}")
            previous = output
            if chain == 1 and index == 0:
                lines.append(f"  BUFx2{CELL} hold_{chain} (.A({output}), .Y(b_{chain}));")
                lines.append(f"  INVx1{CELL} invert_{chain} (.A(b_{chain}), .Y(n_{chain}));")
                previous = f"n_{chain}"
    lines.append("endmodule")
    return "\n".join(lines) + "\n", "\n".join(chain_list) + "\n"


def run_scan(tmp_path, netlist_text, chain_text):
    (tmp_path / "netlist.v").write_text(netlist_text)
    (tmp_path / "scan_chains.txt").write_text(chain_text)
    return run(["bash", "tools/scan_shift.sh", tmp_path / "netlist.v", tmp_path / "scan_chains.txt",
                tmp_path / "work"])


def test_scan_shift_passes(tmp_path):
    result = run_scan(tmp_path, *scan_design())
    assert result.returncode == 0
    assert "scan_shift: chain 1: 4 flip-flops, 5 inversions traced" in result.stdout
    assert "scan_shift: PASS" in result.stdout


def test_scan_shift_rewired_chain_fails(tmp_path):
    result = run_scan(tmp_path, *scan_design(rewired=True))
    assert result.returncode == 1
    assert "scan_shift: chain 4 FAIL" in result.stdout
    assert "scan_shift: chain 3 PASS" in result.stdout


def test_scan_shift_missing_chain_list_fails(tmp_path):
    netlist, _ = scan_design()
    result = run_scan(tmp_path, netlist, "# no chains\n")
    assert result.returncode == 1


# Four-state reset

def reset_design(cfg_reset=True):
    """Each ready output from a flip-flop that the reset pin and the registered reset both clear; without
    cfg_reset the AXI4-Lite flip-flop only holds its own state."""
    tie = f"TIELOx1{CELL}"
    lines = [PORTS,
             f"  DFFHQNx1{CELL} core_reset_q (.CLK(core_clk), .D(core_rst_n), .QN(core_reset_qn));",
             f"  INVx1{CELL} core_reset_inverter (.A(core_reset_qn), .Y(core_reset_n_q));",
             f"  NAND2xp5{CELL} core_ready_gate (.A(core_rst_n), .B(core_reset_n_q), .Y(core_ready_d));",
             f"  DFFHQNx1{CELL} core_ready_q (.CLK(core_clk), .D(core_ready_d), .QN(s_axis_tready));",
             f"  DFFHQNx1{CELL} cfg_reset_q (.CLK(cfg_clk), .D(cfg_rst_n), .QN(cfg_reset_qn));",
             f"  INVx1{CELL} cfg_reset_inverter (.A(cfg_reset_qn), .Y(cfg_reset_n_q));"]
    if cfg_reset:
        lines.append(f"  NAND2xp5{CELL} cfg_ready_gate (.A(cfg_rst_n), .B(cfg_reset_n_q), .Y(cfg_ready_d));")
    else:
        lines.append(f"  BUFx2{CELL} cfg_ready_hold (.A(s_axil_awready), .Y(cfg_ready_d));")
    lines.append(f"  DFFHQNx1{CELL} cfg_ready_q (.CLK(cfg_clk), .D(cfg_ready_d), .QN(s_axil_awready));")
    tied = ["m_axis_tvalid", "m_axis_tlast", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
            "irq", "s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
    tied += [f"scan_out[{bit}]" for bit in range(8)]
    for index, port in enumerate(tied):
        lines.append(f"  {tie} tie_{index} (.L({port}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_xcheck(tmp_path, text, *plusargs):
    (tmp_path / "netlist.v").write_text(text)
    return run(["bash", "tools/xcheck.sh", tmp_path / "netlist.v", tmp_path / "work", *plusargs])


RESET_PHASES = ["both resets", "core reset alone, during", "core reset alone, after", "cfg reset alone, during",
                "cfg reset alone, after"]


def test_xcheck_reset_phases_pass(tmp_path):
    # The small design has no register block, so the irq phases cannot set an event and the check fails there
    result = run_xcheck(tmp_path, reset_design())
    for phase in RESET_PHASES:
        assert f"xcheck: {phase} PASS" in result.stdout
    assert "xcheck: events pending FAIL" in result.stdout
    assert "xcheck: FAIL (exit 1): xcheck: 5 passed, 3 failed" in result.stdout
    assert result.returncode == 1


def test_xcheck_removed_reset_fails(tmp_path):
    result = run_xcheck(tmp_path, reset_design(cfg_reset=False))
    assert result.returncode == 1
    assert "xcheck: both resets, cycle 0: unknown: s_axil_awready" in result.stdout


def test_xcheck_missing_netlist_fails(tmp_path):
    result = run(["bash", "tools/xcheck.sh", tmp_path / "missing.v", tmp_path / "work"])
    assert result.returncode == 1


# Clock report

CLOCK_DESIGN = """module cfr (core_clk, cfg_clk, core_rst_n, cfg_rst_n, s_axis_tvalid, s_axis_tready, m_axis_tready,
    m_axis_tvalid, s_axil_awvalid, s_axil_awready, irq, scan_en, scan_in, scan_out);
  input core_clk, cfg_clk, core_rst_n, cfg_rst_n, s_axis_tvalid, m_axis_tready, s_axil_awvalid, scan_en, scan_in;
  output s_axis_tready, m_axis_tvalid, s_axil_awready, irq, scan_out;
{delays}
  DFFHQNx1{cell} r_in (.CLK(core_clk), .D(s_axis_tvalid), .QN(a));
  DFFHQNx1{cell} r_ready (.CLK({ready_clock}), .D(a), .QN(s_axis_tready));
  DFFHQNx1{cell} r_mready (.CLK(core_clk), .D(m_axis_tready), .QN(b));
  DFFHQNx1{cell} r_mvalid (.CLK(core_clk), .D(b), .QN(m_axis_tvalid));
  DFFHQNx1{cell} r_rst (.CLK(core_clk), .D(core_rst_n), .QN(c));
  DFFHQNx1{cell} r_scan (.CLK(core_clk), .D(scan_in), .QN(scan_out));
  DFFHQNx1{cell} r_status (.CLK(core_clk), .D(h), .QN(d));
  DFFHQNx1{cell} c_aw (.CLK({cfg_clock}), .D(s_axil_awvalid), .QN(e));
  DFFHQNx1{cell} c_ready (.CLK({cfg_clock}), .D(e), .QN(s_axil_awready));
  DFFHQNx1{cell} c_irq (.CLK({cfg_clock}), .D(d), .QN(irq));
  DFFHQNx1{cell} c_rst (.CLK({cfg_clock}), .D(cfg_rst_n), .QN(f));
  DFFHQNx1{cell} c_set (.CLK({cfg_clock}), .D(f), .QN(h));
  AND2x2{cell} gate (.A(c), .B(scan_en), .Y(g));
  fakeram7_256x34 u_sram (.clk(core_clk), .ce_in(g), .we_in(c));
endmodule
"""

CLOCK_SDC = """create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name cfg_clk -period 1778 [get_ports cfg_clk]
set_input_delay -clock core_clk 100 [get_ports {s_axis_tvalid m_axis_tready core_rst_n scan_in scan_en}]
set_output_delay -clock core_clk 100 [get_ports {s_axis_tready m_axis_tvalid scan_out}]
set_input_delay -clock cfg_clk 100 [get_ports {s_axil_awvalid cfg_rst_n}]
set_output_delay -clock cfg_clk 100 [get_ports {s_axil_awready irq}]
"""

CLOCK_BUILD = """set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x34.lef
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_verilog $::env(DESIGN)
link_design cfr
initialize_floorplan -die_area {0 0 60 60} -core_area {2.16 2.16 57.84 57.24} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set sram [[ord::get_db_block] findInst u_sram]
$sram setLocation 30000 8640
$sram setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.5
detailed_placement
write_db $::env(OUT)
"""


def clock_layout(tmp_path, cfg_delays=0, ready_delays=0):
    """Place the small design, with buffers in series on the cfg_clk tree or on one port register's clock."""
    delays, names = [], {"cfg_clock": "cfg_clk", "ready_clock": "core_clk"}
    for key, count in (("cfg_clock", cfg_delays), ("ready_clock", ready_delays)):
        for index in range(count):
            source = names[key]
            names[key] = f"{key}_{index}"
            delays.append(f"  BUFx2{CELL} {key}_buffer_{index} (.A({source}), .Y({names[key]}));")
    (tmp_path / "design.v").write_text(CLOCK_DESIGN.format(delays="\n".join(delays), cell=CELL, **names))
    (tmp_path / "build.tcl").write_text(CLOCK_BUILD)
    (tmp_path / "design.sdc").write_text(CLOCK_SDC)
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), DESIGN=str(tmp_path / "design.v"),
                       OUT=str(tmp_path / "6_cts.odb"))
    result = run([*make_variable("PNR_RUN"), tmp_path / "build.log", tmp_path / "build.tcl"], env=environment)
    assert result.returncode == 0 and (tmp_path / "6_cts.odb").exists()
    return tmp_path / "6_cts.odb"


def run_clock_report(tmp_path, database, mode="func"):
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), BUILD_DIR=str(tmp_path), THREADS="2",
                       SDC=str(tmp_path / "design.sdc"), CLOCK_DB=str(database), CORNER="ss", CLOCK_MODE=mode)
    return run([*make_variable("PNR_RUN"), tmp_path / "clocks.log", "flow/report_clocks.tcl"], env=environment)


def test_clock_report_passes(tmp_path):
    result = run_clock_report(tmp_path, clock_layout(tmp_path))
    assert result.returncode == 0
    assert "report_clocks: PASS at ss in func mode" in result.stdout
    assert "report_clocks: core_clk slew on 8 tree pins, worst" in result.stdout
    assert "no limit in the constraints" in result.stdout


def test_clock_report_shift_mode_measures_slew_through_open_gates(tmp_path):
    database = clock_layout(tmp_path)
    with open(tmp_path / "design.sdc", "a") as stream:
        stream.write("set_case_analysis 1 [get_ports scan_en]\n")
    result = run_clock_report(tmp_path, database, mode="shift")
    assert result.returncode == 0
    assert "at ss in shift mode" in result.stdout
    assert "report_clocks: core_clk slew on 8 tree pins, worst" in result.stdout
    assert "exchange skew" not in result.stdout
    assert "report_clocks: PASS at ss in shift mode" in result.stdout


def test_clock_report_unknown_mode_fails(tmp_path):
    result = run_clock_report(tmp_path, clock_layout(tmp_path), mode="capture")
    assert result.returncode == 1
    assert "CLOCK_MODE is 'capture'" in result.stdout


def test_clock_report_exchange_skew_fails(tmp_path):
    result = run_clock_report(tmp_path, clock_layout(tmp_path, cfg_delays=3))
    assert result.returncode == 1
    assert "report_clocks: FAIL exchange skew" in result.stdout


def test_clock_report_port_spread_fails(tmp_path):
    result = run_clock_report(tmp_path, clock_layout(tmp_path, ready_delays=3))
    assert result.returncode == 1
    assert "report_clocks: FAIL input stream registers on core_clk" in result.stdout


def test_clock_report_missing_database_fails(tmp_path):
    (tmp_path / "design.sdc").write_text(CLOCK_SDC)
    result = run_clock_report(tmp_path, tmp_path / "missing.odb")
    assert result.returncode == 1


def test_clock_report_clock_slew_fails(tmp_path):
    database = clock_layout(tmp_path)
    with open(tmp_path / "design.sdc", "a") as stream:
        stream.write("set_max_transition 1 -clock_path [all_clocks]\n")
    result = run_clock_report(tmp_path, database)
    assert result.returncode == 1
    assert "report_clocks: FAIL" in result.stdout and "of the core_clk tree have a slew over 1 ps" in result.stdout


# State of each configuration after make signoff
def run_summary(tmp_path, steps, pending):
    state = tmp_path / "state"
    state.mkdir()
    for config, lines in steps.items():
        (state / (config + ".txt")).write_text("".join("%s %s\n" % line for line in lines))
    (tmp_path / "pending").write_text(pending)
    return run([sys.executable, str(ROOT / "scripts/signoff_summary.py"), "--state", str(state),
                "--pending", str(tmp_path / "pending"), *steps])


def test_summary_passes(tmp_path):
    result = run_summary(tmp_path, {"cfr": [("signoff", "PASS"), ("equiv", "PASS")]}, "")
    assert result.returncode == 0
    assert "signoff: cfr PASS" in result.stdout


def test_summary_listed_failure_is_open(tmp_path):
    result = run_summary(tmp_path, {"part": [("signoff", "PASS"), ("sram-arrival", "FAIL")]},
                         "part/sram-arrival  arrival window missed\n")
    assert result.returncode == 0
    assert "signoff: part open" in result.stdout


def test_summary_unlisted_failure_fails(tmp_path):
    result = run_summary(tmp_path, {"part": [("signoff", "PASS"), ("sram-arrival", "FAIL"), ("xcheck", "FAIL")]},
                         "part/sram-arrival  arrival window missed\n")
    assert result.returncode == 1
    assert "signoff: part FAIL, not listed in" in result.stdout


def test_summary_signoff_row_does_not_cover_a_project_step(tmp_path):
    result = run_summary(tmp_path, {"part": [("signoff", "PASS"), ("equiv", "FAIL")]}, "part:equiv  a row of sign-off\n")
    assert result.returncode == 1


def test_summary_stale_row_fails(tmp_path):
    result = run_summary(tmp_path, {"part": [("signoff", "PASS"), ("sram-arrival", "PASS")]},
                         "part/sram-arrival  arrival window missed\n")
    assert result.returncode == 1
    assert "has no failure under it" in result.stdout


@pytest.mark.parametrize("text", ["signoff PASS\nequiv maybe\n", "signoff\n"])
def test_summary_unreadable_state_fails(tmp_path, text):
    state = tmp_path / "state"
    state.mkdir()
    (state / "cfr.txt").write_text(text)
    (tmp_path / "pending").write_text("")
    result = run([sys.executable, str(ROOT / "scripts/signoff_summary.py"), "--state", str(state),
                  "--pending", str(tmp_path / "pending"), "cfr"])
    assert result.returncode != 0


def test_summary_missing_configuration_fails(tmp_path):
    result = run_summary(tmp_path, {"cfr": [("signoff", "PASS")]}, "")
    other = run([sys.executable, str(ROOT / "scripts/signoff_summary.py"), "--state", str(tmp_path / "state"),
                 "--pending", str(tmp_path / "pending"), "cfr", "cfr_1g25"])
    assert result.returncode == 0 and other.returncode == 1


# Macro places against a reference layout
def macro_def(x):
    return ("COMPONENTS 2 ;\n"
            f"    - u_bank_0.u_macro fakeram7_256x34 + FIXED ( {x} 79920 ) FN ;\n"
            "    - u_inv INVx1_ASAP7_75t_L + PLACED ( 100 200 ) N ;\n"
            "END COMPONENTS\n")


def run_macro_places(tmp_path, x, reference_x=88560):
    (tmp_path / "part.def").write_text(macro_def(x))
    (tmp_path / "reference.def").write_text(macro_def(reference_x))
    return run([sys.executable, str(ROOT / "scripts/check_macro_places.py"), "--def", str(tmp_path / "part.def"),
                "--reference", str(tmp_path / "reference.def")])


def test_macro_places_equal_pass(tmp_path):
    assert run_macro_places(tmp_path, 88560).returncode == 0


def test_macro_places_moved_fails(tmp_path):
    result = run_macro_places(tmp_path, 88500)
    assert result.returncode == 1 and "1 macros differ" in result.stdout


def test_macro_places_missing_reference_fails(tmp_path):
    (tmp_path / "part.def").write_text(macro_def(88560))
    result = run([sys.executable, str(ROOT / "scripts/check_macro_places.py"), "--def", str(tmp_path / "part.def"),
                  "--reference", str(tmp_path / "missing.def")])
    assert result.returncode == 1


# SRAM report against a reference part
def test_sram_report_without_sram_lines_fails(tmp_path):
    report = tmp_path / "clocks.txt"
    report.write_text("all registers                core_clk    9061    223.8    231.4    242.6     18.8\n")
    result = run([sys.executable, str(ROOT / "scripts/sram_report.py"), "--ss", str(report), "--ff", str(report),
                  "--reference-ss", str(report), "--reference-ff", str(report)])
    assert result.returncode == 1 and "gives 0 SRAMs" in result.stdout


def sram_clock_report(path, names):
    """Write a clock report with one SRAM line for each name and the register and exchange lines."""
    lines = [f"SRAM {name}: clock arrival 231.0 ps, clock pin driven by u_gate (ICGx8DC_ASAP7_75t_L), "
             f"0 hold cells at its inputs" for name in names]
    lines += ["all registers                core_clk    9061    223.8    231.4    242.6     18.8",
              "exchange registers           core_clk     300    223.8    231.4    242.6     18.8",
              "exchange registers           cfg_clk      200    223.8    231.0    242.6     18.8"]
    path.write_text("\n".join(lines) + "\n")
    return path


RELEASED_SRAMS = ["u_symbol_buffer_0.u_macro", "u_symbol_buffer_1.u_macro", "u_symbol_buffer_2.u_macro",
                  "u_bank_0.u_macro", "u_bank_1.u_macro", "u_bank_2.u_macro", "u_bank_3.u_macro",
                  "u_twiddle_table.u_macro", "u_tone_table.u_macro"]
PACKED_SRAMS = RELEASED_SRAMS[:7] + ["u_twiddle_table.u_macro_0", "u_twiddle_table.u_macro_1"] + [
    f"u_tone_table.u_macro_{index}/{pin}" for index in (0, 1) for pin in ("rclk", "wclk")]


def test_sram_report_packed_part_against_released_part(tmp_path):
    part = sram_clock_report(tmp_path / "part.txt", PACKED_SRAMS)
    reference = sram_clock_report(tmp_path / "reference.txt", RELEASED_SRAMS)
    command = [sys.executable, str(ROOT / "scripts/sram_report.py"), "--ss", str(part), "--ff", str(part),
               "--reference-ss", str(reference), "--reference-ff", str(reference), "--settings", "packed/settings.tcl"]
    result = run(command + ["--partial"])
    assert result.returncode == 0 and "u_tone_table.u_macro_1/wclk" in result.stdout
    assert "sram_report: done" in result.stdout

    # Without --partial the two parts' different SRAMs fail, and a packed report short of a pin fails
    result = run(command)
    assert result.returncode == 1 and "name different SRAMs" in result.stdout
    sram_clock_report(part, PACKED_SRAMS[:-1])
    result = run(command + ["--partial"])
    assert result.returncode == 1 and "gives 12 SRAMs, not 13" in result.stdout
