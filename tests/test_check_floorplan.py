"""Floorplan check on a small layout, whole and with one fault at a time."""

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                / "platforms" / "asap7"))
UNITS = 1000
DIE = (172.638, 203.04)
CORE = (2.16, 2.16, 170.478, 200.88)
MACROS = {
    "u_symbol_buffer_0.u_macro": ("fakeram_256x128", 14.148, 116.640, "FN"),
    "u_symbol_buffer_1.u_macro": ("fakeram_256x128", 14.148, 2.160, "FN"),
    "u_symbol_buffer_2.u_macro": ("fakeram_256x128", 57.834, 2.160, "N"),
    "u_tone_table.u_macro": ("fakeram7_64x256", 137.214, 153.360, "N"),
    "u_twiddle_table.u_macro": ("fakeram_256x128", 153.738, 34.560, "N"),
    "u_bank_0.u_macro": ("fakeram7_256x34", 88.560, 86.400, "FN"),
    "u_bank_1.u_macro": ("fakeram7_256x34", 111.510, 86.400, "N"),
    "u_bank_2.u_macro": ("fakeram7_256x34", 88.560, 25.920, "FN"),
    "u_bank_3.u_macro": ("fakeram7_256x34", 111.510, 25.920, "N"),
}
MACRO_AREA = 8674.26


def microns(value):
    return round(value * UNITS)


def layout(chain_lengths=(2,) * 7 + (2,), mixed_chain=False, orientation=None, swap_pins=False,
           cell_in_halo=False, high_pin=False, cell_area=9053.26, narrow_channel=False):
    """Return the files of a small placed design as {name: text}."""
    components, nets, pins = [], [], []
    for name, (master, x, y, orient) in MACROS.items():
        if orientation and name == "u_bank_1.u_macro":
            orient = orientation
        if narrow_channel and name == "u_bank_2.u_macro":
            x = 57.834 + 16.72 + 8.0
        components.append(f"- {name} {master} + FIXED ( {microns(x)} {microns(y)} ) {orient} ;")
    components.append(f"- clock_gate ICGx1_ASAP7_75t_L + PLACED ( {microns(40)} {microns(100)} ) N ;")
    nets.append("- gated_clk ( clock_gate GCLK ) " + "{gated} ;")

    # Chains: each flip-flop shifts from the one before, the last one drives its scan output through a buffer
    clock_loads = {"core_clk": ["( clock_gate CLK )"], "gated_clk": [], "cfg_clk": []}
    chain_text = ["# Scan chains", "# chain clock length scan_in scan_out inversions"]
    for chain, length in enumerate(chain_lengths):
        clock = "cfg_clk" if chain == 7 else "core_clk"
        chain_text.append(f"chain {chain} {clock} {length} scan_in[{chain}] scan_out[{chain}] {length}")
        previous = f"( PIN scan_in[{chain}] )"
        for index in range(length):
            flop = f"chain{chain}_flop{index}"
            x, y = 35 + 3 * chain, 95 + 2 * index
            components.append(f"- {flop} SDFHx1_ASAP7_75t_L + PLACED ( {microns(x)} {microns(y)} ) N ;")
            chain_text.append(f"  {flop}")
            if clock == "cfg_clk" or (mixed_chain and chain == 0 and index == 1):
                clock_loads["cfg_clk"].append(f"( {flop} CLK )")
            else:
                clock_loads["gated_clk" if index % 2 else "core_clk"].append(f"( {flop} CLK )")
            nets.append(f"- shift_{chain}_{index} {previous} ( {flop} SI ) ;")
            nets.append(f"- enable_{chain}_{index} ( {flop} SE ) ;")
            previous = f"( {flop} QN )"
        buffer = f"out_buffer_{chain}"
        components.append(f"- {buffer} BUFx2_ASAP7_75t_L + PLACED ( {microns(35 + 3 * chain)} {microns(105)} ) N ;")
        nets.append(f"- last_{chain} {previous} ( {buffer} A ) ;")
        nets.append(f"- scan_out[{chain}] ( {buffer} Y ) ( PIN scan_out[{chain}] ) ;")
    nets[0] = nets[0].format(gated=" ".join(clock_loads["gated_clk"]))
    nets.append("- core_clk ( PIN core_clk ) " + " ".join(clock_loads["core_clk"]) + " ;")
    nets.append("- cfg_clk ( PIN cfg_clk ) " + " ".join(clock_loads["cfg_clk"]) + " ;")
    if cell_in_halo:
        components.append(f"- intruder BUFx2_ASAP7_75t_L + PLACED ( {microns(87.5)} {microns(100)} ) N ;")

    # Pins in the committed order, evenly along their edges
    order = [line.split() for line in (ROOT / "flow" / "pin_order.txt").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    west = [entry for entry in order if entry[0] == "west"]
    north = [entry for entry in order if entry[0] == "north"]
    positions = {}
    for index, (_, layer, name) in enumerate(west):
        positions[name] = (layer, 0, 197.88 - index * 0.74, "west")
    for index, (_, layer, name) in enumerate(north):
        positions[name] = (layer, 33 + index * 0.8, DIE[1], "north")
    if swap_pins:
        first, second = west[10][2], west[20][2]
        positions[first], positions[second] = positions[second], positions[first]
    for name, (layer, x, y, edge) in positions.items():
        if high_pin and name == "irq":
            layer = "M8"
        direction = "OUTPUT" if name.startswith(("scan_out", "m_axis_tdata")) else "INPUT"
        rect = "( 0 -12 ) ( 48 12 )" if edge == "west" else "( -16 -35 ) ( 16 0 )"
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER {layer} {rect} "
                    f"+ FIXED ( {microns(x)} {microns(y)} ) N ;")
    pins.append("- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M9 ( -800 -99000 ) "
                "( 800 99000 ) + FIXED ( 20000 101520 ) N ;")

    def_text = "\n".join([
        "VERSION 5.8 ;", "DESIGN cfr ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {microns(DIE[0])} {microns(DIE[1])} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        "SPECIALNETS 1 ;", "- VDD ( * VDD ) + ROUTED M9 1600 + SHAPE STRIPE ( 20000 2160 ) ( 20000 200880 ) "
        "+ USE POWER ;", "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    report = {"cell_area_um2": cell_area, "macro_area_um2": MACRO_AREA, "core": list(CORE),
              "die": [0, 0, *DIE], "target_utilization": 0.53}
    return {"5_place.def": def_text, "floorplan.json": json.dumps(report),
            "scan_chains.txt": "\n".join(chain_text) + "\n"}


def run_check(tmp_path, files):
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    command = [sys.executable, str(CHECK), "--def", str(tmp_path / "5_place.def"),
               "--report", str(tmp_path / "floorplan.json"), "--chains", str(tmp_path / "scan_chains.txt"),
               "--lef-dir", str(PLATFORM / "lef")]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout)
    return result


@pytest.fixture(autouse=True)
def platform_views():
    if not (PLATFORM / "lef").is_dir():
        pytest.fail(f"the platform's LEF views are missing under {PLATFORM}")


def test_whole_layout_passes(tmp_path):
    result = run_check(tmp_path, layout())
    assert result.returncode == 0
    assert "8 passed, 0 failed" in result.stdout


@pytest.mark.parametrize("fault, check", [
    ({"orientation": "FS"}, "macros"),
    ({"orientation": "FN"}, "macros"),
    ({"swap_pins": True}, "pins"),
    ({"mixed_chain": True}, "scan chains"),
    ({"chain_lengths": (4,) + (2,) * 6 + (2,)}, "scan chains"),
    ({"chain_lengths": (2,) * 7}, "scan chains"),
    ({"cell_in_halo": True}, "keep-outs"),
    ({"narrow_channel": True}, "keep-outs"),
    ({"high_pin": True}, "routing layers"),
    ({"cell_area": 8000.0}, "outline"),
])
def test_fault_fails(tmp_path, fault, check):
    result = run_check(tmp_path, layout(**fault))
    assert result.returncode == 1
    assert f"check_floorplan: {check}: FAIL" in result.stdout


def test_missing_chain_list_fails(tmp_path):
    files = layout()
    del files["scan_chains.txt"]
    result = run_check(tmp_path, files)
    assert result.returncode == 1
    assert "cannot read the inputs" in result.stdout
