"""SRAM clock checks of the low-power part, on small inputs, whole and with one fault each."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAMS = ["u_bank_%d.u_macro" % index for index in range(4)] + \
        ["u_symbol_buffer_%d.u_macro" % index for index in range(3)] + ["u_tone_table.u_macro", "u_twiddle_table.u_macro"]


def run(*command):
    result = subprocess.run([sys.executable, *[str(part) for part in command]], capture_output=True, text=True,
                            cwd=ROOT, timeout=60, check=False)
    print(result.stdout[-4000:], result.stderr[-2000:])
    return result


# Gating seen in the workload activity

def signoff_folder(tmp_path, edges_of):
    """Write a sign-off folder whose workload runs 1,000 cycles at 1 GHz, each SRAM enabled in 100 of them."""
    (tmp_path / "activity").mkdir()
    (tmp_path / "report.json").write_text(json.dumps({"figures": {"workload_ns": 1000.0}}))
    lines = ['set "::so::activity(core_clk)" {2e+09 0.5}']
    for name in SRAMS:
        lines.append('set "::so::activity(%s.ce_in)" {1e+08 0.1}' % name)
        lines.append('set "::so::activity(%s.clk)" {%g 0.05}' % (name, 2 * edges_of(name) * 1e6))
    (tmp_path / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    return tmp_path


def test_gating_passes_with_edges_in_enabled_cycles(tmp_path):
    result = run("scripts/check_sram_gating.py", "--signoff", signoff_folder(tmp_path, lambda name: 100))
    assert result.returncode == 0 and "PASS" in result.stdout


def test_gating_fails_on_a_gate_left_open(tmp_path):
    folder = signoff_folder(tmp_path, lambda name: 1000 if name == "u_twiddle_table.u_macro" else 100)
    result = run("scripts/check_sram_gating.py", "--signoff", folder)
    assert result.returncode == 1 and "u_twiddle_table.u_macro sees 1000 clock edges" in result.stdout


def test_gating_fails_on_a_missing_pin(tmp_path):
    folder = signoff_folder(tmp_path, lambda name: 100)
    path = folder / "activity" / "activity.tcl"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "u_bank_2.u_macro.clk" not in line))
    result = run("scripts/check_sram_gating.py", "--signoff", folder)
    assert result.returncode == 1 and "no activity for u_bank_2.u_macro.clk" in result.stdout


# Arrivals and hold cells against the reference part

def clock_report(path, arrivals, cells=0):
    lines = ["report_clocks: header"]
    for name in SRAMS:
        lines.append("SRAM %s: clock arrival %.1f ps, clock pin driven by gate (ICGx8DC_ASAP7_75t_L), %d hold cells "
                     "at its inputs" % (name, arrivals.get(name, 100.0), cells if name == SRAMS[0] else 0))
    lines.append("SRAM clock pins              core_clk       9    100.0    100.0    100.0      0.0")
    path.write_text("\n".join(lines) + "\n")
    return path


def reference(tmp_path):
    ss = clock_report(tmp_path / "ref_ss.txt", {})
    ff = clock_report(tmp_path / "ref_ff.txt", {})
    out = tmp_path / "reference.txt"
    assert run("scripts/sram_reference.py", "write", "--final-ss", ss, "--final-ff", ff, "--tree-ss", ss,
               "--tree-ff", ff, "--out", out).returncode == 0
    return out


def test_arrival_passes_within_the_window(tmp_path):
    result = run("scripts/sram_reference.py", "compare", "--reference", reference(tmp_path),
                 "--ss", clock_report(tmp_path / "ss.txt", {SRAMS[3]: 104.9}),
                 "--ff", clock_report(tmp_path / "ff.txt", {SRAMS[3]: 95.1}))
    assert result.returncode == 0 and "PASS" in result.stdout


def test_arrival_fails_outside_the_window(tmp_path):
    result = run("scripts/sram_reference.py", "compare", "--reference", reference(tmp_path),
                 "--ss", clock_report(tmp_path / "ss.txt", {}),
                 "--ff", clock_report(tmp_path / "ff.txt", {SRAMS[5]: 94.0}))
    assert result.returncode == 1 and "%s arrives -6.0 ps from the reference at ff" % SRAMS[5] in result.stdout


def test_arrival_fails_on_more_hold_cells(tmp_path):
    result = run("scripts/sram_reference.py", "compare", "--reference", reference(tmp_path),
                 "--ss", clock_report(tmp_path / "ss.txt", {}, cells=3),
                 "--ff", clock_report(tmp_path / "ff.txt", {}))
    assert result.returncode == 1 and "has 3 hold cells at its inputs, the reference 0" in result.stdout


def test_arrival_fails_on_an_unread_line(tmp_path):
    ss = clock_report(tmp_path / "ss.txt", {})
    ss.write_text(ss.read_text().replace("clock arrival 100.0 ps", "clock arrival n/a", 1))
    result = run("scripts/sram_reference.py", "compare", "--reference", reference(tmp_path), "--ss", ss,
                 "--ff", clock_report(tmp_path / "ff.txt", {}))
    assert result.returncode == 1 and "cannot read line" in result.stdout


# Gating of the packed part: eleven SRAMs, the register files with a read and a write clock each

PACKED_SETTINGS = "packed/settings.tcl"
PACKED_SRAMS = ["u_bank_%d.u_macro" % index for index in range(4)] + \
               ["u_symbol_buffer_%d.u_macro" % index for index in range(3)] + \
               ["u_twiddle_table.u_macro_0", "u_twiddle_table.u_macro_1"]
REGISTER_FILES = ["u_tone_table.u_macro_0", "u_tone_table.u_macro_1"]


def packed_folder(tmp_path, edges_of, left_out=()):
    """Write a sign-off folder of 1,000 cycles in which each SRAM and each register file's read side is enabled in
    100 and each register file's write side in 300; edges_of(instance, clock) gives the clock pin's edges."""
    (tmp_path / "activity").mkdir()
    (tmp_path / "report.json").write_text(json.dumps({"figures": {"workload_ns": 1000.0}}))
    pins = [(name, "clk", "ce_in", 0.1) for name in PACKED_SRAMS]
    pins += [(name, clock, enable, share) for name in REGISTER_FILES
             for clock, enable, share in (("rclk", "ren_in", 0.1), ("wclk", "wen_in", 0.3))]
    lines = ['set "::so::activity(core_clk)" {2e+09 0.5}']
    for name, clock, enable, share in pins:
        lines.append('set "::so::activity(%s.%s)" {1e+08 %g}' % (name, enable, share))
        lines.append('set "::so::activity(%s.%s)" {%g 0.05}' % (name, clock, 2 * edges_of(name, clock) * 1e6))
        lines.append('set "::so::activity(%s.addr_in\\[0\\])" {1e+08 0.5}' % name)
    lines = [line for line in lines if not any("(%s" % pin in line for pin in left_out)]
    (tmp_path / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    return tmp_path


def gated_edges(name, clock):
    return 300 if clock == "wclk" else 100


def test_gating_of_packed_part_checks_thirteen_clock_pins(tmp_path):
    result = run("scripts/check_sram_gating.py", "--signoff", packed_folder(tmp_path, gated_edges),
                 "--settings", PACKED_SETTINGS)
    assert result.returncode == 0
    assert "11 SRAMs with 13 gated clock pins" in result.stdout
    assert "PASS, each of the 13 gated clock pins" in result.stdout


def test_gating_fails_on_a_register_file_write_clock_every_cycle(tmp_path):
    def edges(name, clock):
        return 1000 if (name, clock) == ("u_tone_table.u_macro_1", "wclk") else gated_edges(name, clock)
    result = run("scripts/check_sram_gating.py", "--signoff", packed_folder(tmp_path, edges),
                 "--settings", PACKED_SETTINGS)
    assert result.returncode == 1
    assert "u_tone_table.u_macro_1 sees 1000 clock edges at wclk in 300 cycles with wen_in high" in result.stdout
    assert "FAIL u_tone_table.u_macro_0" not in result.stdout


def test_gating_pairs_each_clock_pin_with_its_own_enable(tmp_path):
    folder = packed_folder(tmp_path, lambda name, clock: 300 if clock == "rclk" else 100)
    result = run("scripts/check_sram_gating.py", "--signoff", folder, "--settings", PACKED_SETTINGS)
    assert result.returncode == 1
    assert "u_tone_table.u_macro_0 sees 300 clock edges at rclk in 100 cycles with ren_in high" in result.stdout
    assert "u_tone_table.u_macro_1 sees 100 clock edges at wclk in 300 cycles with wen_in high" in result.stdout


def test_gating_fails_on_twelve_of_thirteen_clock_pins(tmp_path):
    folder = packed_folder(tmp_path, gated_edges, left_out=["u_tone_table.u_macro_1.wclk"])
    result = run("scripts/check_sram_gating.py", "--signoff", folder, "--settings", PACKED_SETTINGS)
    assert result.returncode == 1 and "no activity for u_tone_table.u_macro_1.wclk" in result.stdout


def test_gating_fails_on_a_missing_register_file(tmp_path):
    folder = packed_folder(tmp_path, gated_edges, left_out=["u_tone_table.u_macro_1."])
    result = run("scripts/check_sram_gating.py", "--signoff", folder, "--settings", PACKED_SETTINGS)
    assert result.returncode == 1
    assert "role tone_table_1 (fakeregfile_64x64) matches 0 instances in the activity" in result.stdout


def test_gating_of_packed_activity_with_released_settings_fails(tmp_path):
    result = run("scripts/check_sram_gating.py", "--signoff", packed_folder(tmp_path, gated_edges))
    assert result.returncode == 1 and "role twiddle_table (fakeram_256x128) matches 0 instances" in result.stdout


def test_gating_fails_on_an_sram_of_no_role(tmp_path):
    folder = signoff_folder(tmp_path, lambda name: 100)
    path = folder / "activity" / "activity.tcl"
    path.write_text(path.read_text() + 'set "::so::activity(u_spare_table.u_macro.ce_in)" {1e+08 0.1}\n')
    result = run("scripts/check_sram_gating.py", "--signoff", folder)
    assert result.returncode == 1
    assert "1 instances with an SRAM enable pin belong to no macro role, such as u_spare_table.u_macro" in result.stdout


def test_gating_fails_on_unreadable_settings(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("set macro_clocks {fakeregfile_64x64 {rclk}}\n")
    result = run("scripts/check_sram_gating.py", "--signoff", signoff_folder(tmp_path, lambda name: 100),
                 "--settings", settings)
    assert result.returncode == 1 and "FAIL" in result.stdout
