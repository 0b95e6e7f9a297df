"""Project checks keyed on the part's macro list, on small packed-part inputs and with one fault each."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import flow_settings  # noqa: E402
from check_spares import InputError, read_lefs  # noqa: E402

PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                / "platforms" / "asap7"))
CELL = "_ASAP7_75t_L"
PACKED = "packed/settings.tcl"
RELEASED = ["", "grade/settings.tcl", "low_power/settings.tcl", "grade_low_power/settings.tcl", "spares/settings.tcl"]

# The packed part's eleven macros
PACKED_MACROS = [(f"u_symbol_buffer_{index}.u_macro", "fakeram_256x128") for index in range(3)] + \
                [(f"u_bank_{index}.u_macro", "fakeram7_256x34") for index in range(4)] + \
                [("u_twiddle_table.u_macro_0", "fakeram_256x64"), ("u_twiddle_table.u_macro_1", "fakeram7_256x32"),
                 ("u_tone_table.u_macro_0", "fakeregfile_64x64"), ("u_tone_table.u_macro_1", "fakeregfile_64x64")]


def run(command, **options):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, check=False, cwd=ROOT,
                            timeout=300, **options)
    print(result.stdout[-6000:], result.stderr[-3000:])
    return result


def python(script, *arguments, **options):
    return run([sys.executable, script, *arguments], **options)


# Settings reader

@pytest.mark.parametrize("settings", RELEASED)
def test_settings_of_released_parts_give_nine_macros_on_clk_and_ce_in(settings):
    macros = flow_settings.macros(settings)
    assert macros.masters == ["fakeram_256x128", "fakeram7_256x34", "fakeram7_64x256"]
    assert all(pairs == [("clk", "ce_in")] for pairs in macros.clocks.values())
    assert len(macros.roles) == 9


def test_settings_of_packed_part_give_eleven_macros_and_thirteen_clock_pins():
    macros = flow_settings.macros(PACKED)
    assert sorted(macros.masters) == sorted({master for _, master in PACKED_MACROS})
    assert macros.clocks["fakeregfile_64x64"] == [("rclk", "ren_in"), ("wclk", "wen_in")]
    assert len(macros.roles) == 11
    assert sum(len(macros.clocks[role.master]) for role in macros.roles) == 13
    for name, master in PACKED_MACROS:
        assert [role.master for role in macros.roles if role.pattern.search(name)] == [master]


def test_settings_without_a_variable_fail(tmp_path):
    settings = tmp_path / "settings.tcl"
    settings.write_text("unset macro_roles\n")
    with pytest.raises(flow_settings.SettingsError, match="macro_roles is not set"):
        flow_settings.macros(settings)
    result = python("scripts/flow_settings.py", "--settings", settings, "macro_roles")
    assert result.returncode == 1 and "FAIL" in result.stdout


@pytest.mark.parametrize("text, message", [
    ("set macro_clocks {fakeregfile_64x64 {rclk ren_in}}\n", "which macro_masters does not"),
    ("set macro_clocks {fakeram7_256x34 {clk}}\n", "no list of clock and enable pairs"),
    ("set macro_roles {bank_0 {fakeregfile_64x64 {^u_bank_0[./]u_macro$} MY}}\n", "which macro_masters does not"),
    ("set macro_masters {}\n", "macro_masters is empty"),
    ("error {bad settings}\n", "bad settings"),
])
def test_settings_that_do_not_agree_fail(tmp_path, text, message):
    settings = tmp_path / "settings.tcl"
    settings.write_text(text)
    with pytest.raises(flow_settings.SettingsError, match=message):
        flow_settings.macros(settings)


def test_settings_without_tclsh_fail(tmp_path):
    (tmp_path / "bin").mkdir()
    result = python("scripts/flow_settings.py", "macro_masters",
                    env={**os.environ, "PATH": str(tmp_path / "bin")})
    assert result.returncode == 1 and "tclsh is not installed" in result.stdout


def test_settings_missing_file_fails():
    with pytest.raises(flow_settings.SettingsError, match="no settings file"):
        flow_settings.read("packed/missing.tcl", ("macro_masters",))


# Vt mix

def packed_def(macros=PACKED_MACROS):
    components = [f"- tap{index} TAPCELL{CELL} + FIXED ( 0 0 ) N ;" for index in range(5)]
    components += [f"- fast{index} INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;" for index in range(3)]
    components += [f"- slow{index} NAND2xp5{CELL} + PLACED ( 0 0 ) N ;" for index in range(7)]
    components += [f"- {name} {master} + FIXED ( {20000 * index} 10000 ) N ;"
                   for index, (name, master) in enumerate(macros)]
    return ("VERSION 5.8 ;\nDESIGN cfr ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\nEND DESIGN\n")


def test_vt_mix_counts_packed_macros_apart(tmp_path):
    path = tmp_path / "layout.def"
    path.write_text(packed_def())
    result = python("scripts/check_vt_mix.py", path, "--settings", PACKED)
    assert result.returncode == 0
    assert "not counted: 2 fakeregfile_64x64 (macro)" in result.stdout
    assert "not counted: 1 fakeram7_256x32 (macro)" in result.stdout
    assert re.search(r"^SLVT\s+3\s+30\.0%$", result.stdout, re.M)


def test_vt_mix_unknown_register_file_fails(tmp_path):
    path = tmp_path / "layout.def"
    path.write_text(packed_def())
    result = python("scripts/check_vt_mix.py", path, "--settings", "spares/settings.tcl")
    assert result.returncode == 1
    assert "no macro of the settings: ['fakeram7_256x32', 'fakeram_256x64', 'fakeregfile_64x64']" in result.stdout


def test_vt_mix_missing_settings_fails(tmp_path):
    path = tmp_path / "layout.def"
    path.write_text(packed_def())
    assert python("scripts/check_vt_mix.py", path, "--settings", "packed/missing.tcl").returncode == 1


# Register fanout

def register_file_netlist():
    """A transform register that drives the write enable of a register file and eight gates."""
    lines = ["module cfr (core_clk, scan_en);", "  input core_clk;", "  input scan_en;",
             f"  SDFHx1{CELL} \\u_transform.control_q  (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(1'b0),"
             " .QN(control));",
             "  fakeregfile_64x64 \\u_tone_table.u_macro_0  (.wclk(core_clk), .wen_in(control), .rclk(core_clk),"
             " .ren_in(scan_en));"]
    lines += [f"  NAND2xp5{CELL} load{index} (.A(control), .B(scan_en), .Y(y{index}));" for index in range(8)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def test_fanout_reads_the_register_file_of_the_packed_part(tmp_path):
    path = tmp_path / "netlist.v"
    path.write_text(register_file_netlist())
    result = python("scripts/check_fanout.py", path, "--units", "u_transform", "--settings", PACKED)
    assert result.returncode == 0
    assert re.search(r"^\s+9\s+0\s+u_transform\.control_q$", result.stdout, re.M)


def test_fanout_unknown_register_file_fails(tmp_path):
    path = tmp_path / "netlist.v"
    path.write_text(register_file_netlist())
    result = python("scripts/check_fanout.py", path, "--units", "u_transform")
    assert result.returncode == 1 and "masters without a LEF view: ['fakeregfile_64x64']" in result.stdout


def test_fanout_macro_without_lef_fails(tmp_path):
    lef_dir = tmp_path / "lef"
    lef_dir.mkdir()
    for path in (PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"):
        (lef_dir / path.name).symlink_to(path)
    (tmp_path / "netlist.v").write_text(register_file_netlist())
    result = python("scripts/check_fanout.py", tmp_path / "netlist.v", "--lef-dir", lef_dir, "--settings", PACKED)
    assert result.returncode == 1 and "no LEF" in result.stdout and "fakeram_256x128" in result.stdout


# Scan chain trace

def chain_netlist():
    return ("module cfr (core_clk, scan_en, scan_in, scan_out);\n  input core_clk;\n  input scan_en;\n"
            "  input [0:0] scan_in;\n  output [0:0] scan_out;\n"
            f"  SDFHx1{CELL} flop_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(q_0));\n"
            f"  SDFHx1{CELL} flop_1 (.CLK(core_clk), .D(rdata), .SE(scan_en), .SI(q_0), .QN(scan_out[0]));\n"
            "  fakeregfile_64x64 \\u_tone_table.u_macro_1  (.rclk(core_clk), .ren_in(q_0), .rdata_out({rdata}));\n"
            "endmodule\n")


def run_trace(tmp_path, settings):
    (tmp_path / "netlist.v").write_text(chain_netlist())
    (tmp_path / "chains.txt").write_text("chain 0 core_clk 2 scan_in[0] scan_out[0] 2\n")
    return python("tb/scan/trace_chains.py", tmp_path / "netlist.v", tmp_path / "chains.txt",
                  tmp_path / "plusargs.txt", env={**os.environ, "FLOW_SETTINGS": settings})


def test_trace_follows_a_chain_beside_a_register_file(tmp_path):
    result = run_trace(tmp_path, PACKED)
    assert result.returncode == 0
    assert "chain 0: 2 flip-flops, 2 inversions traced" in result.stdout
    assert (tmp_path / "plusargs.txt").read_text() == "+length_0=2\n+invert_0=0\n"


def test_trace_unknown_register_file_fails(tmp_path):
    result = run_trace(tmp_path, "")
    assert result.returncode == 1 and "fakeregfile_64x64 has no LEF view" in result.stdout


# Spare check LEF lookup

def test_spare_lefs_follow_the_settings():
    masters, paths = read_lefs(PLATFORM / "lef", PACKED)
    assert masters["fakeregfile_64x64"].block
    assert masters["fakeregfile_64x64"].pins["wen_in"] == "INPUT"
    assert {path.name for path in paths if not path.name.startswith("asap7")} == \
        {f"{master}.lef" for _, master in PACKED_MACROS}
    masters, _ = read_lefs(PLATFORM / "lef", "spares/settings.tcl")
    assert "fakeregfile_64x64" not in masters and "fakeram7_64x256" in masters


def test_spare_lefs_without_a_macro_lef_fail(tmp_path):
    for path in (PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"):
        (tmp_path / path.name).symlink_to(path)
    with pytest.raises(InputError, match="fakeram_256x128"):
        read_lefs(tmp_path, PACKED)


# Macro places

def run_macro_places(tmp_path, moved=None, settings=PACKED):
    (tmp_path / "reference.def").write_text(packed_def())
    text = packed_def()
    if moved:
        text = re.sub(r"(- " + re.escape(moved) + r" \S+ \+ FIXED \( )(\d+)", lambda match: match.group(1) + "1",
                      text)
    (tmp_path / "part.def").write_text(text)
    return python("scripts/check_macro_places.py", "--def", tmp_path / "part.def", "--reference",
                  tmp_path / "reference.def", "--settings", settings)


def test_macro_places_of_eleven_macros_pass(tmp_path):
    result = run_macro_places(tmp_path)
    assert result.returncode == 0 and "11 macros in" in result.stdout


def test_macro_places_moved_register_file_fails(tmp_path):
    result = run_macro_places(tmp_path, moved="u_tone_table.u_macro_1")
    assert result.returncode == 1 and "1 macros differ" in result.stdout
    assert "u_tone_table.u_macro_1 is ('fakeregfile_64x64', 1," in result.stdout


def test_macro_places_unknown_master_fails(tmp_path):
    result = run_macro_places(tmp_path, settings="spares/settings.tcl")
    assert result.returncode == 1
    assert "is a fakeram_256x64, neither a cell nor a macro of the settings" in result.stdout


# GDS stream

def gds_def():
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN cfr ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 40000 40000 ) ;\nCOMPONENTS 2 ;\n"
            "    - u_tone_table.u_macro_0 fakeregfile_64x64 + FIXED ( 5000 5000 ) N ;\n"
            f"    - u_inv INVx1{CELL} + PLACED ( 20000 1080 ) N ;\nEND COMPONENTS\nEND DESIGN\n")


def run_gds(tmp_path, settings):
    (tmp_path / "layout.def").write_text(gds_def())
    return python("flow/gds.py", "--def", tmp_path / "layout.def", "--out", tmp_path / "layout.gds", "--platform",
                  PLATFORM, "--gds", PLATFORM / "gds" / "asap7sc7p5t_28_L_220121a.gds", "--settings", settings)


def test_gds_allows_the_register_file_without_layout(tmp_path):
    result = run_gds(tmp_path, PACKED)
    assert result.returncode == 0
    assert "2 cells placed, 1 masters without layout: fakeregfile_64x64" in result.stdout
    assert (tmp_path / "layout.gds").stat().st_size > 0


def test_gds_unknown_register_file_fails(tmp_path):
    result = run_gds(tmp_path, "spares/settings.tcl")
    assert result.returncode == 1 and "1 masters have no layout, such as fakeregfile_64x64" in result.stdout
    assert not (tmp_path / "layout.gds").exists()


# Floorplan picture

def picture_def(macros):
    rows = "\n".join(f"ROW ROW_{index} asap7sc7p5t_pg 2160 {2160 + 270 * index} N DO 3700 BY 1 STEP 54 0 ;"
                     for index in range(800))
    components = [f"    - {name} {master} + FIXED ( {5000 + 20000 * (index % 6)} {5000 + 90000 * (index // 6)} ) N ;"
                  for index, (name, master) in enumerate(macros)]
    components.append(f"    - u_inv INVx1{CELL} + PLACED ( 3000 3000 ) N ;")
    return ("VERSION 5.8 ;\nDESIGN cfr ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 204000 220000 ) ;\n"
            f"{rows}\nCOMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
            "PINS 1 ;\n    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL\n"
            "      + LAYER M4 ( -12 -12 ) ( 12 12 )\n      + PLACED ( 0 100000 ) N ;\nEND PINS\nEND DESIGN\n")


def run_picture(tmp_path, macros, settings=PACKED):
    (tmp_path / "layout.def").write_text(picture_def(macros))
    return python("scripts/floorplan_picture.py", "--def", tmp_path / "layout.def", "--platform", PLATFORM,
                  "--out", tmp_path / "layout.png", "--width", 200, "--settings", settings)


def test_picture_labels_the_eleven_macros(tmp_path):
    result = run_picture(tmp_path, PACKED_MACROS)
    assert result.returncode == 0 and "and 11 SRAMs" in result.stdout
    assert (tmp_path / "layout.png").stat().st_size > 0


def test_picture_missing_register_file_fails(tmp_path):
    result = run_picture(tmp_path, PACKED_MACROS[:-1])
    assert result.returncode == 1 and "no instance found for tones 1" in result.stdout


def test_picture_with_the_released_settings_fails(tmp_path):
    result = run_picture(tmp_path, PACKED_MACROS, settings="spares/settings.tcl")
    assert result.returncode == 1 and "no instance found for twiddle, tones" in result.stdout


# Equivalence SRAM list

@pytest.mark.parametrize("text, message", [(None, "no settings file"), ("unset macro_masters\n", "is not set")])
def test_equivalence_without_the_sram_list_fails(tmp_path, text, message):
    settings = tmp_path / "settings.tcl"
    if text is not None:
        settings.write_text(text)
    (tmp_path / "stages").mkdir()
    (tmp_path / "netlist.v").write_text("module cfr ();\nendmodule\n")
    (tmp_path / "cfr.sv").write_text("module cfr ();\nendmodule\n")
    result = python("tools/equiv.py", "--top", "cfr", "--netlist", tmp_path / "netlist.v", "--stages",
                    tmp_path / "stages", "--work", tmp_path / "work", "--platform", PLATFORM, "--settings", settings,
                    tmp_path / "cfr.sv")
    assert result.returncode == 1 and message in result.stdout


# Power breakdown and power groups

LIBRARY = Path(PLATFORM / "lib" / "NLDM")
MACRO_MW = {"fakeram_256x128": 4.45, "fakeram7_256x34": 1.67, "fakeram_256x64": 2.2, "fakeram7_256x32": 0.9,
            "fakeregfile_64x64": 0.6}


def packed_power_folder(tmp_path):
    """A sign-off folder of the eleven macros over 1,000 cycles, each clock pin gated to 100 of them."""
    folder = tmp_path / "signoff"
    (folder / "activity").mkdir(parents=True)
    (folder / "power").mkdir()
    (folder / "report.json").write_text('{"figures": {"workload_ns": 1000.0, "power_mw": 30.0, '
                                        '"leakage_power_mw": 1.0, "clock_power_mw": 2.0, "macro_power_mw": 20.0}}')
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\t{master}\t0.001\t0.00001\t0.0001\t0.00111" for name, master in PACKED_MACROS]
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    for index, master in enumerate(sorted(MACRO_MW)):
        shutil.copy(LIBRARY / f"{master}.lib", folder / "power" / f"macro{index}.lib")
    lines = ['set "::so::activity(core_clk)" {2e+09 0.5}']
    for name, master in PACKED_MACROS:
        for clock, enable in (("rclk", "ren_in"), ("wclk", "wen_in")) if master == "fakeregfile_64x64" else \
                (("clk", "ce_in"),):
            lines += ['set "::so::activity(%s.%s)" {1e+08 0.1}' % (name, enable),
                      'set "::so::activity(%s.%s)" {2e+08 0.05}' % (name, clock)]
    (folder / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    limits = tmp_path / "limits.toml"
    limits.write_text("[power.macro_mw]\n" + "".join(f"{master} = {value}\n" for master, value in MACRO_MW.items()))
    return folder, limits


def test_power_breakdown_prices_thirteen_clock_pins(tmp_path):
    folder, limits = packed_power_folder(tmp_path)
    result = python("scripts/power_breakdown.py", "--signoff", folder, "--limits", limits, "--gate-mw", "0.01",
                    "--settings", PACKED)
    assert result.returncode == 0
    assert re.search(r"^u_tone_table\.u_macro_1\.rclk\s+fakeregfile_64x64\s+10\.0%\s+100\s+0\.60\s+0\.269\s+0\.472\s",
                     result.stdout, re.M)
    assert re.search(r"^u_tone_table\.u_macro_1\.wclk\s+fakeregfile_64x64\s+10\.0%\s+100\s+0\.269\s+0\.242$",
                     result.stdout, re.M)
    assert "all 13 pins of 11 SRAMs" in result.stdout
    assert "with 13 gates at 0.0100 mW" in result.stdout


def test_power_breakdown_with_released_settings_fails(tmp_path):
    folder, limits = packed_power_folder(tmp_path)
    result = python("scripts/power_breakdown.py", "--signoff", folder, "--limits", limits, "--gate-mw", "0.01")
    assert result.returncode == 1 and "found 7 SRAM instances, not the 9 of the macro roles" in result.stdout


def test_power_breakdown_missing_register_file_pin_fails(tmp_path):
    folder, limits = packed_power_folder(tmp_path)
    path = folder / "activity" / "activity.tcl"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "u_macro_0.wen_in" not in line))
    result = python("scripts/power_breakdown.py", "--signoff", folder, "--limits", limits, "--gate-mw", "0.01",
                    "--settings", PACKED)
    assert result.returncode == 1 and "no activity for u_tone_table.u_macro_0.wen_in" in result.stdout


CELLS = """library (cells) {
  cell (INVx1_ASAP7_75t_L) { pin (A) { direction : input; } pin (Y) { direction : output; function : "!A"; } }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; } pin (D) { direction : input; } pin (QN) { direction : output; }
  }
}
"""


def group_run(tmp_path, label):
    """A register file whose read data passes an inverter into a register, with the power figures to match."""
    folder = tmp_path / label
    (folder / "activity").mkdir(parents=True)
    (folder / "power").mkdir()
    (folder / "power" / "cells.lib").write_text(CELLS)
    shutil.copy(LIBRARY / "fakeregfile_64x64.lib", folder / "power" / "macro0.lib")
    (folder / "power" / "power.tcl").write_text(
        f'set ::so::libs [list "{folder}/power/cells.lib" "{folder}/power/macro0.lib"]\n')
    (folder / "power" / "instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        "u_tone_table.u_macro_0\tfakeregfile_64x64\t0.001\t0.0001\t0.0001\t0.0012\n"
        f"u_transform.invert\tINVx1{CELL}\t0.00001\t0.00001\t0\t0.00002\n"
        f"u_transform.hold_q\tDFFHQNx1{CELL}\t0.00003\t0.00001\t0\t0.00004\n")
    (folder / "report.json").write_text('{"figures": {"power_mw": 2.26, "clock_power_mw": 0.0, '
                                        '"sequential_power_mw": 0.04, "combinational_power_mw": 0.02, '
                                        '"macro_power_mw": 2.2, "leakage_power_mw": 0.1}}')
    (folder / "activity" / "activity.tcl").write_text(
        'set "::so::activity(core_clk)" {2e+09 0.5}\n'
        'set "::so::activity(u_tone_table.u_macro_0.rdata_out)" {1e+08 0.5}\n'
        'set "::so::activity(u_transform.invert.Y)" {1e+08 0.5}\n'
        'set "::so::activity(u_transform.hold_q.QN)" {1e+08 0.5}\n')
    netlist = folder / "netlist.v"
    netlist.write_text("module cfr (core_clk, q);\n  input core_clk;\n  output q;\n"
                       "  fakeregfile_64x64 \\u_tone_table.u_macro_0  (.rclk(core_clk), .rdata_out(data));\n"
                       f"  INVx1{CELL} \\u_transform.invert  (.A(data), .Y(inverted));\n"
                       f"  DFFHQNx1{CELL} \\u_transform.hold_q  (.CLK(core_clk), .D(inverted), .QN(q));\n"
                       "endmodule\n")
    return ["--run", label, folder, netlist]


def test_power_groups_follow_the_register_file_read_data(tmp_path):
    result = python("scripts/power_groups.py", *group_run(tmp_path, "1.7"), *group_run(tmp_path, "1.8"),
                    "--settings", PACKED)
    assert result.returncode == 0
    assert re.search(r"^u_tone_table\.u_macro_0\s+0\.100\s+0\.100\s+0\.100\s+0\.100$", result.stdout, re.M)
    assert re.search(r"^0\s+logic\s+1\s+1\b", result.stdout, re.M)


def test_power_groups_with_released_settings_fail(tmp_path):
    result = python("scripts/power_groups.py", *group_run(tmp_path, "1.7"), *group_run(tmp_path, "1.8"))
    assert result.returncode == 1 and "1.7 has no SRAM of the masters" in result.stdout
