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
