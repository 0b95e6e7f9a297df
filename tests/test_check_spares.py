"""Spare field check on a small layout, whole and with one fault each."""

import math
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CELL = "_ASAP7_75t_L"
UNITS = 1000

# master: width in um, inputs, outputs
VIEWS = {
    "SDFHx1": (1.35, ["CLK", "D", "SE", "SI"], ["QN"]),
    "INVx2": (0.324, ["A"], ["Y"]),
    "BUFx2": (0.432, ["A"], ["Y"]),
    "NAND2xp5": (0.324, ["A", "B"], ["Y"]),
    "NOR2xp33": (0.324, ["A", "B"], ["Y"]),
    "AOI22xp5": (0.54, ["A1", "A2", "B1", "B2"], ["Y"]),
    "OAI22xp5": (0.54, ["A1", "A2", "B1", "B2"], ["Y"]),
    "XOR2xp5": (0.594, ["A", "B"], ["Y"]),
    "AO22x1": (0.54, ["A1", "A2", "B1", "B2"], ["Y"]),
    "TIELOx1": (0.162, [], ["L"]),
    "ICGx1": (1.458, ["CLK", "ENA", "SE"], ["GCLK"]),
    "TAPCELL": (0.108, [], []),
    "DECAPx10": (1.08, [], []),
}
ROLES = [("tie", "TIELOx1", 1), ("ff", "SDFHx1", 1), ("inv", "INVx2", 2), ("buf", "BUFx2", 1),
         ("nand", "NAND2xp5", 2), ("nor", "NOR2xp33", 2), ("aoi", "AOI22xp5", 1), ("oai", "OAI22xp5", 1),
         ("xor", "XOR2xp5", 1), ("ao", "AO22x1", 1)]


def run(*command):
    result = subprocess.run([sys.executable, "scripts/check_spares.py", *map(str, command)], capture_output=True,
                            text=True, cwd=ROOT, timeout=60, check=False)
    print(result.stdout[-6000:], result.stderr[-2000:])
    return result


def write_lefs(folder):
    folder.mkdir()
    blocks = []
    for name, (width, inputs, outputs) in VIEWS.items():
        pins = [f"  PIN {pin}\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n  END {pin}" for pin in inputs]
        pins += [f"  PIN {pin}\n    DIRECTION OUTPUT ;\n    USE SIGNAL ;\n  END {pin}" for pin in outputs]
        pins += ["  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD"]
        blocks.append(f"MACRO {name}{CELL}\n  CLASS CORE ;\n  SIZE {width} BY 0.27 ;\n" + "\n".join(pins)
                      + f"\nEND {name}{CELL}")
    (folder / "asap7sc7p5t_28_L_1x_220121a.lef").write_text("\n".join(blocks) + "\nEND LIBRARY\n")
    (folder / "fakeram_16x8.lef").write_text(
        "MACRO fakeram_16x8\n  SIZE 80.0 BY 6.0 ;\n  CLASS BLOCK ;\n  PIN clk\n    DIRECTION INPUT ;\n"
        "    USE SIGNAL ;\n  END clk\n  PIN ce_in\n    DIRECTION INPUT ;\n  END ce_in\nEND fakeram_16x8\n"
        "END LIBRARY\n")
    return folder


class Design:
    """A 120 x 70 um block: a lattice of gates and registers under a macro, a strip of gates above it and a
    cfg_clk register block at the east, with eight grid groups, four strip groups and the register cluster."""

    def __init__(self):
        self.cells = {}
        self.record = []
        self.registers = []
        self.synthesized_only = []
        self.chains = {chain: [] for chain in range(8)}

    def add(self, name, master, x, y, pins=None, status="PLACED"):
        self.cells[name] = [master, microns(x), microns(y), status, dict(pins or {})]

    def build(self):
        shared = {"CLK": "core_leaf", "SE": "se_buf"}
        self.add("ck_core", "BUFx2", 40, 20.5, {"A": "core_clk", "Y": "core_leaf"})
        self.add("ck_cfg", "BUFx2", 90, 6, {"A": "cfg_clk", "Y": "cfg_leaf"})
        self.add("u_gate", "ICGx1", 20, 20.5, {"CLK": "core_leaf", "ENA": "data_in", "SE": "se_buf",
                                               "GCLK": "core_gated"})
        self.add("se_inverter_0", "INVx2", 40, 22.5, {"A": "scan_en", "Y": "se_n"})
        self.add("se_inverter_1", "INVx2", 42, 22.5, {"A": "se_n", "Y": "se_buf"})
        self.add("out_buffer", "BUFx2", 40, 38.5, {"A": "fn_y_0", "Y": "data_out"})
        self.add("u_ram", "fakeram_16x8", 0, 42, {"clk": "core_leaf", "ce_in": "data_in"}, status="FIXED")
        self.add("PHY_EDGE_0", "TAPCELL", 118, 68, status="FIXED")
        self.add("FILLER_0_1", "DECAPx10", 110, 60)

        # Fill a lattice with gates and registers
        gate = 0
        for column in range(20):
            for row in range(10):
                x, y = 2 + 4 * column, 1 + 4 * row
                if 66 <= x <= 74 and 25 <= y <= 33:
                    name = f"u_cfg.near_q[{len(self.registers)}]"
                    self.add(name, "SDFHx1", x, y, {"CLK": "cfg_leaf", "SE": "se_buf", "D": f"fn_y_{gate}"})
                    self.registers.append((name, "cfg_clk"))
                elif (column + row) % 5 == 0 and math.hypot(x - 70, y - 30) > 14:
                    name = f"u_core.data_q[{len(self.registers)}]"
                    if len(self.registers) == 5:
                        name += "_clone1"
                    clock = "core_gated" if len(self.registers) % 3 == 0 else "core_leaf"
                    self.add(name, "SDFHx1", x, y, {**shared, "CLK": clock, "D": f"fn_y_{gate}"})
                    self.registers.append((name, "core_clk"))
                else:
                    source = self.registers[-1][0] + "/QN" if self.registers else "data_in"
                    self.add(f"fn_{gate}", "NAND2xp5", x, y, {"A": source, "B": "data_in", "Y": f"fn_y_{gate}"})
                    gate += 1
        for index in range(8):
            name = f"u_cfg.setting_q[{index}]"
            self.add(name, "SDFHx1", 88 + 3 * (index % 4), 2 + 2 * (index // 4),
                     {"CLK": "cfg_leaf", "SE": "se_buf", "D": "data_in"})
            self.registers.append((name, "cfg_clk"))
        for index in range(20):
            self.add(f"strip_{index}", "NAND2xp5", 2 + 4 * index, 50, {"A": "data_in", "B": "data_in"})

        # Add the grid, strip and cluster groups
        points = [("grid", 10 + 20 * column, 10 + 20 * row) for row in range(2) for column in range(4)]
        points += [("strip", 10 + 20 * column, 51) for column in range(4)]
        for number, (kind, x, y) in enumerate(points, 1):
            self.group(f"g{number:03d}", kind, x, y)
        self.group("c0", "cluster", 88, 12, "cfg_clk")
        self.group("c1", "cluster", 88, 16, "core_clk")

        # Deal the core_clk flip-flops over chains 0 to 6 and stitch every chain
        core = [name for name, clock in self.registers if clock == "core_clk"] + self.spares("core_clk")
        for index, name in enumerate(core):
            self.chains[index % 7].append(name)
        self.chains[7] = [name for name, clock in self.registers if clock == "cfg_clk"] + self.spares("cfg_clk")
        for chain, flops in self.chains.items():
            previous = f"scan_in[{chain}]"
            for index, name in enumerate(flops):
                self.cells[name][4]["SI"] = previous
                previous = f"shift_{chain}_{index}"
                if chain == 1 and index == 0:
                    self.add("shift_buffer", "BUFx2", 44, 22.5, {"A": previous, "Y": "shift_1_0b"})
                    self.add("shift_inverter", "INVx2", 46, 22.5, {"A": "shift_1_0b", "Y": "shift_1_0n"})
                    self.cells[name][4]["QN"] = previous
                    previous = "shift_1_0n"
                    continue
                self.cells[name][4]["QN"] = f"scan_out[{chain}]" if index == len(flops) - 1 else previous

        # Name the gates' inputs by the registers' outputs
        outputs = {name: pins["QN"] for name, (_, _, _, _, pins) in self.cells.items() if "QN" in pins}
        for _, _, _, _, pins in self.cells.values():
            for pin, net in pins.items():
                if net.endswith("/QN"):
                    pins[pin] = outputs[net[:-3]]
        return self

    def spares(self, clock):
        return [line.split()[1] for line in self.record if line.startswith("cell") and line.split()[4] == "ff"
                and line.split()[-1] == clock]

    def group(self, group, kind, x, y, clock=None):
        counts = self.counts(x, y)
        if clock is None:
            clock = "cfg_clk" if counts["cfg_clk"] > counts["core_clk"] else "core_clk"
        roles = ROLES
        if kind == "cluster":
            roles = [("tie", "TIELOx1", 1), ("tie_ff", "TIELOx1", 1), ("ff", "SDFHx1", 16)] + ROLES[2:]
        leaf = "core_leaf" if clock == "core_clk" else "cfg_leaf"
        cursor, place = x, 0
        for role, master, count in roles:
            for index in range(count):
                if role in ("tie", "tie_ff"):
                    name = f"spare_{group}_{role}"
                    pins = {"L": name}
                elif role == "ff":
                    name = f"spare_{group}_ff{index:02d}" if count > 1 else f"spare_{group}_ff"
                    tie = f"spare_{group}_tie_ff" if kind == "cluster" else f"spare_{group}_tie"
                    pins = {"CLK": leaf, "D": tie, "SE": "se_buf"}
                else:
                    name = f"spare_{group}_{role}{index if count > 1 else ''}"
                    pins = {pin: f"spare_{group}_tie" for pin in VIEWS[master][1]}
                    if index == 0:
                        pins["Y"] = f"{name}_y"
                if kind == "cluster":
                    cell_x, cell_y = x + 2 * (place % 8), y + place // 8
                else:
                    cell_x, cell_y = cursor, y
                    cursor += VIEWS[master][0]
                place += 1
                self.add(name, master, cell_x, cell_y, pins, status="FIXED")
                self.record.append(f"cell {name} {master}{CELL} {group} {role} {microns(cell_x)} {microns(cell_y)} "
                                   f"N {clock if role == 'ff' else '-'}")
        self.record.append(f"group {group} {kind} {x:.2f} {y:.2f} {clock} {counts['core_clk']} {counts['cfg_clk']}")

    def counts(self, x, y):
        counts = {"core_clk": 0, "cfg_clk": 0}
        for name, clock in self.registers:
            _, cell_x, cell_y, _, _ = self.cells[name]
            if math.hypot(cell_x / UNITS + 0.675 - x, cell_y / UNITS + 0.135 - y) <= 14:
                counts[clock] += 1
        return counts

    # Files

    def nets(self):
        nets = {}
        for port in ["core_clk", "cfg_clk", "scan_en", "data_in"] + [f"scan_in[{bit}]" for bit in range(8)]:
            nets.setdefault(port, []).append(("PIN", port))
        for port in ["data_out"] + [f"scan_out[{bit}]" for bit in range(8)]:
            nets.setdefault(port, []).append(("PIN", port))
        for name, (_, _, _, _, pins) in self.cells.items():
            for pin, net in pins.items():
                nets.setdefault(net, []).append((name, pin))
        return nets

    def netlist(self):
        lines = ["module cfr (core_clk, cfg_clk, scan_en, data_in, data_out, scan_in, scan_out);",
                 "  input core_clk, cfg_clk, scan_en, data_in;", "  output data_out;", "  input [7:0] scan_in;",
                 "  output [7:0] scan_out;"]
        for name, (master, _, _, _, pins) in self.cells.items():
            if master in ("TAPCELL", "DECAPx10"):
                continue
            full = master if master.startswith("fakeram") else master + CELL
            connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
            if master == "NOR2xp33" and name.endswith("nor1"):
                connections += ", .Y()"
            lines.append(f"  {full} {verilog_name(name)} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def synthesized(self):
        lines = ["module cfr (core_clk, cfg_clk, data_in);", "  input core_clk, cfg_clk, data_in;"]
        for name, _ in self.registers:
            name = name.removesuffix("_clone1")
            lines.append(f"  DFFHQNx1{CELL} {verilog_name(name)} (.CLK(core_clk), .D(data_in), .QN(q));")
        for name in self.synthesized_only:
            lines.append(f"  DFFHQNx1{CELL} {verilog_name(name)} (.CLK(core_clk), .D(data_in), .QN(q));")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def layout(self):
        lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN cfr ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
                 "DIEAREA ( 0 0 ) ( 120000 70000 ) ;", f"COMPONENTS {len(self.cells)} ;"]
        for name, (master, x, y, status, _) in self.cells.items():
            full = master if master.startswith("fakeram") else master + CELL
            lines.append(f"    - {def_name(name)} {full} + SOURCE DIST + {status} ( {x} {y} ) N ;")
        lines.append("END COMPONENTS")
        nets = self.nets()
        lines.append(f"NETS {len(nets)} ;")
        for net, pins in nets.items():
            text = " ".join(f"( {'PIN' if instance == 'PIN' else def_name(instance)} {pin} )" for instance, pin in pins)
            if len(pins) > 3:
                head, tail = text.rsplit(" ( ", 1)
                text = f"{head}\n      ( {tail}"
            lines.append(f"    - {net} {text} + USE SIGNAL\n      + ROUTED M2 ( 100 200 ) ( * 300 ) ;")
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"

    def chain_list(self):
        lines = ["# chain clock length scan_in scan_out inversions"]
        for chain, flops in self.chains.items():
            clock = "cfg_clk" if chain == 7 else "core_clk"
            lines.append(f"chain {chain} {clock} {len(flops)} scan_in[{chain}] scan_out[{chain}] {len(flops)}")
            lines += [f"  {def_name(flop)}" for flop in flops]
        return "\n".join(lines) + "\n"

    def write(self, folder):
        files = {"record": "spare_cells.txt", "def": "9_final.def", "netlist": "9_final.v",
                 "chains": "scan_chains.txt", "synth": "1_synth.v"}
        texts = {"record": "# group ...\n" + "\n".join(self.record) + "\n", "def": self.layout(),
                 "netlist": self.netlist(), "chains": self.chain_list(), "synth": self.synthesized()}
        paths = {}
        for key, name in files.items():
            paths[key] = folder / name
            paths[key].write_text(texts[key])
        paths["lef"] = write_lefs(folder / "lef")
        return paths


def microns(value):
    return round(value * UNITS)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or re.fullmatch(r"(scan_in|scan_out)\[\d\]", name):
        return name
    return "\\" + name + " "


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


@pytest.fixture
def files(tmp_path):
    return Design().build().write(tmp_path)


def layout_check(paths):
    return run("layout", "--record", paths["record"], "--def", paths["def"], "--netlist", paths["netlist"],
               "--chains", paths["chains"], "--lef-dir", paths["lef"])


def unobservable_check(paths):
    return run("unobservable", "--record", paths["record"], "--netlist", paths["netlist"], "--synth", paths["synth"],
               "--lef-dir", paths["lef"])


def edit(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new, 1))


# Layout

def test_layout_passes(files):
    result = layout_check(files)
    assert result.returncode == 0
    assert "check_spares: record" in result.stdout and "14 groups (8 grid, 4 strip, 0 fill, 2 cluster)" in result.stdout
    assert re.search(r"reach: PASS largest distance \d+\.\d+ um", result.stdout)
    assert "cluster: PASS" in result.stdout and "places: PASS 214 spare cells" in result.stdout
    assert "differs from the record in 0 of 12 ordinary groups" in result.stdout
    assert result.stdout.splitlines()[-1] == "check_spares: PASS every rule holds"


def test_layout_without_a_strip_fails(files):
    strip = {line.split()[1] for line in files["record"].read_text().splitlines() if " strip " in line}
    text = files["def"].read_text()
    lines = [line for line in text.splitlines()
             if not re.match(r"\s+- spare_(%s)_\S+ \S+ \+ SOURCE" % "|".join(strip), line)]
    removed = len(text.splitlines()) - len(lines)
    text = "\n".join(lines) + "\n"
    text = re.sub(r"COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - removed} ;", text)
    files["def"].write_text(text)
    result = layout_check(files)
    assert result.returncode == 1
    assert re.search(r"reach: FAIL 20 problems \(largest distance 2\d\.\d\d um", result.stdout)
    assert re.search(r"^check_spares: FAIL .*reach 20 \(strip_\d+ ", result.stdout, re.M)


def test_layout_connected_logic_output_fails(files):
    edit(files["netlist"], "(.A(data_in), .B(data_in)", "(.A(data_in), .B(spare_g003_nand0_y)")
    result = layout_check(files)
    assert result.returncode == 1
    assert "spare_g003_nand0/Y drives strip_0/B" in result.stdout
    assert "logic: FAIL" in result.stdout and "nets: FAIL" in result.stdout


@pytest.mark.parametrize("clock, found", [("cfg_leaf", "cfg_clk"), ("core_gated", "clock gate u_gate")])
def test_layout_flop_on_another_clock_fails(files, clock, found):
    text = files["netlist"].read_text()
    line = re.search(r".*spare_g002_ff .*", text).group(0)
    files["netlist"].write_text(text.replace(line, line.replace("core_leaf", clock)))
    result = layout_check(files)
    assert result.returncode == 1
    assert f"spare_g002_ff/CLK traces to {found}, planned core_clk" in result.stdout


def test_layout_moved_spare_fails(files):
    x, y = re.search(r"cell spare_g005_inv1 \S+ g005 inv (\d+) (\d+)", files["record"].read_text()).groups()
    edit(files["def"], f"spare_g005_inv1 INVx2{CELL} + SOURCE DIST + FIXED ( {x} {y} )",
         f"spare_g005_inv1 INVx2{CELL} + SOURCE DIST + FIXED ( {int(x) + 5000} {y} )")
    result = layout_check(files)
    assert result.returncode == 1
    assert f"spare_g005_inv1 at ({int(x) + 5000}, {y}) N, recorded ({x}, {y}) N" in result.stdout


def test_layout_flop_outside_the_chains_fails(files):
    edit(files["chains"], "  spare_g004_ff\n", "")
    result = layout_check(files)
    assert result.returncode == 1
    assert "spare_g004_ff is in no scan chain" in result.stdout
    assert re.search(r"chains: FAIL .*\n\s+chain \d declares \d+ flip-flops and lists \d+", result.stdout)


def test_layout_unrecorded_spare_fails(files):
    edit(files["record"], "cell spare_g006_xor ", "# cell spare_g006_xor ")
    result = layout_check(files)
    assert result.returncode == 1
    assert "group g006 (grid) has 1 xor too few" in result.stdout
    assert "DEF instance spare_g006_xor is not in the record" in result.stdout


@pytest.mark.parametrize("record", [None, "", "group g001 grid 10 10 core_clk 1\n",
                                    "cell spare_g001_ff SDFHx1_ASAP7_75t_L g001 ff 0 0 N core_clk\n"])
def test_layout_bad_record_fails(files, record):
    if record is None:
        files["record"].unlink()
    else:
        files["record"].write_text(record)
    result = layout_check(files)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].startswith("check_spares: FAIL")


# Functional mode

def test_unobservable_passes(files):
    result = unobservable_check(files)
    assert result.returncode == 0
    assert "50 registers matched to the synthesized netlist (1 copies), 0 synthesized registers not in" in result.stdout
    assert "44 of 44 spare flip-flops reach only scan inputs and scan_out" in result.stdout


def test_unobservable_unmatched_register_fails(files):
    edit(files["netlist"], "\\u_core.data_q[7] ", "\\u_core.extra_q[7] ")
    result = unobservable_check(files)
    assert result.returncode == 1
    assert "u_core.extra_q[7] (SDFHx1_ASAP7_75t_L) is not a synthesized register" in result.stdout


def test_unobservable_spare_reaching_a_register_fails(files):
    text = files["netlist"].read_text()
    spare_output = re.search(r"spare_g001_ff \(.*\.QN\(([^)]+)\)", text).group(1)
    register_input = re.search(r"data_q\[\d+\] +\(.*\.D\((fn_y_\d+)\)", text).group(1)
    gate = re.search(r"(fn_\d+ \(\.A\()[^)]+(\), \.B\(data_in\), \.Y\(%s\))" % register_input, text)
    edit(files["netlist"], gate.group(0), gate.group(1) + spare_output + gate.group(2))
    result = unobservable_check(files)
    assert result.returncode == 1
    assert re.search(r"spare_g001_ff/QN reaches u_core\.data_q\[\d+\]/D \(SDFHx1", result.stdout)


# Metal-only ECO

ECO_REGISTER = "u_core.stopped_q"


def apply_eco(design):
    """Take three spares of g001 into use: a set term, a register bit and its inverted output into a register's D
    path, and return the ECO record."""
    pins = {name: entry[4] for name, entry in design.cells.items()}
    register_input = next(pins[name]["D"] for name, _ in design.registers
                          if "fn_" + pins[name]["D"].removeprefix("fn_y_") in pins)
    gate = "fn_" + register_input.removeprefix("fn_y_")
    stopped = pins["spare_g001_ff"]["QN"]
    pins["spare_g001_nand0"].update({"A": "data_in", "B": "fn_y_0", "Y": "eco_set"})
    pins["spare_g001_ff"]["D"] = "eco_set"
    pins["spare_g001_inv0"].update({"A": stopped, "Y": "eco_stopped"})
    pins[gate]["B"] = "eco_stopped"
    design.synthesized_only.append(ECO_REGISTER + "$_DFF_P_")
    return "\n".join([
        "# used <instance> <master> <group> <role> <function> <pin>=<net> ...",
        "# cut <instance> <pin> <net_before> <net_after>",
        f"used spare_g001_nand0 NAND2xp5{CELL} g001 nand eco_set A=data_in B=fn_y_0 Y=eco_set",
        f"used spare_g001_ff SDFHx1{CELL} g001 ff {ECO_REGISTER} D=eco_set QN={stopped}",
        f"used spare_g001_inv0 INVx2{CELL} g001 inv eco_stopped A={stopped} Y=eco_stopped",
        f"cut {gate} B data_in eco_stopped"]) + "\n"


@pytest.fixture
def eco_design():
    design = Design().build()
    design.eco_record = apply_eco(design)
    return design


def write_eco(design, folder):
    paths = design.write(folder)
    paths["eco"] = folder / "eco_spares.txt"
    paths["eco"].write_text(design.eco_record)
    return paths


def eco_layout_check(paths):
    return run("layout", "--record", paths["record"], "--eco-record", paths["eco"], "--def", paths["def"],
               "--netlist", paths["netlist"], "--chains", paths["chains"], "--lef-dir", paths["lef"])


def eco_unobservable_check(paths):
    return run("unobservable", "--record", paths["record"], "--eco-record", paths["eco"], "--netlist",
               paths["netlist"], "--synth", paths["synth"], "--lef-dir", paths["lef"])


def test_eco_layout_passes(eco_design, tmp_path):
    paths = write_eco(eco_design, tmp_path)
    result = eco_layout_check(paths)
    assert result.returncode == 0
    assert "used: PASS 3 spares (1 ff, 1 inv, 1 nand)" in result.stdout
    assert "cuts: PASS 1 pin moved to their new nets" in result.stdout
    assert "logic: PASS 152 logic spares tied and open, 2 in use" in result.stdout
    assert "flops: PASS 43 spare flip-flops tied and 44 enabled, clocked and stitched, 1 in use" in result.stdout
    unused, field = map(float, re.search(r"reach of the unused field: largest distance (\S+) um \(1\.6: (\S+) um\)",
                                         result.stdout).groups())
    assert unused > field
    assert result.stdout.splitlines()[-1] == "check_spares: PASS every rule holds"

    # The same files without the ECO record break the 1.6 rules
    result = layout_check(paths)
    assert result.returncode == 1
    assert "logic: FAIL" in result.stdout and "flops: FAIL" in result.stdout and "used:" not in result.stdout


@pytest.mark.parametrize("pin, net, found", [
    ("B", "data_in", "spare_g001_nand0/B is on data_in, the ECO record lists fn_y_0"),
    ("A", "spare_g001_tie", "spare_g001_nand0/A is still on the tie net spare_g001_tie of group g001"),
    ("Y", "eco_other", "spare_g001_nand0/Y is on eco_other, the ECO record lists eco_set")])
def test_eco_used_gate_on_a_wrong_net_fails(eco_design, tmp_path, pin, net, found):
    eco_design.cells["spare_g001_nand0"][4][pin] = net
    result = eco_layout_check(write_eco(eco_design, tmp_path))
    assert result.returncode == 1
    assert "used: FAIL" in result.stdout and found in result.stdout
    assert "nets: PASS" in result.stdout and "logic: PASS" in result.stdout


def test_eco_used_flop_left_on_its_tie_fails(eco_design, tmp_path):
    eco_design.cells["spare_g001_ff"][4]["D"] = "spare_g001_tie"
    result = eco_layout_check(write_eco(eco_design, tmp_path))
    assert result.returncode == 1
    assert "spare_g001_ff/D is still on the tie net spare_g001_tie of group g001" in result.stdout
    assert "spare_g001_nand0/Y drives nothing on eco_set" in result.stdout


def test_eco_cut_pin_on_its_old_net_fails(eco_design, tmp_path):
    gate = re.search(r"^cut (\S+) B ", eco_design.eco_record, re.M).group(1)
    eco_design.cells[gate][4]["B"] = "data_in"
    result = eco_layout_check(write_eco(eco_design, tmp_path))
    assert result.returncode == 1
    assert f"{gate}/B is still on data_in, the ECO record moves it to eco_stopped" in result.stdout
    assert "cuts: FAIL 1 problem" in result.stdout


@pytest.mark.parametrize("name, pin, net, found", [
    ("spare_g001_nand1", "A", "data_in", "logic: FAIL"),
    ("spare_g002_ff", "D", "eco_set", "flops: FAIL"),
    ("spare_g003_nor0", "A", "eco_stopped", "logic: FAIL")])
def test_eco_unused_spare_touched_fails(eco_design, tmp_path, name, pin, net, found):
    eco_design.cells[name][4][pin] = net
    result = eco_layout_check(write_eco(eco_design, tmp_path))
    assert result.returncode == 1
    assert found in result.stdout and f"{name}/{pin} is on net {net}" in result.stdout
    assert "used: PASS" in result.stdout


@pytest.mark.parametrize("record, found", [
    (None, "FAIL cannot read the ECO record"),
    ("# nothing yet\n", "names no used spare and no cut pin"),
    ("used spare_g001_nand0 NAND2xp5_ASAP7_75t_L g001 nand eco_set A=data_in B\n", "cannot read line"),
    ("used u_core.data_q[2] SDFHx1_ASAP7_75t_L g001 ff u_core.x D=eco_set QN=q\n",
     "u_core.data_q[2] is not a recorded spare"),
    ("used spare_g001_nand0 NAND2xp5_ASAP7_75t_L g002 nand eco_set A=data_in B=fn_y_0 Y=eco_set\n",
     "spare_g001_nand0 is NAND2xp5_ASAP7_75t_L g002 nand in the ECO record"),
    ("used spare_g001_nand0 NAND2xp5_ASAP7_75t_L g001 nand eco_set A=data_in Y=eco_set\n",
     "spare_g001_nand0 lists pins A Y, a used nand takes A B Y")])
def test_eco_bad_record_fails(eco_design, tmp_path, record, found):
    paths = write_eco(eco_design, tmp_path)
    if record is None:
        paths["eco"].unlink()
    else:
        paths["eco"].write_text(record)
    result = eco_layout_check(paths)
    assert result.returncode == 1
    assert found in result.stdout


def test_eco_unobservable_passes(eco_design, tmp_path):
    paths = write_eco(eco_design, tmp_path)
    result = eco_unobservable_check(paths)
    assert result.returncode == 0
    assert "50 registers matched to the synthesized netlist (1 copies, 1 used spare flip-flop), 0 synthesized " \
           "registers not in the netlist" in result.stdout
    assert "43 of 43 unused spare flip-flops reach only scan inputs and scan_out, 1 of 1 used ones reach their new " \
           "logic" in result.stdout
    assert "outputs: PASS 152 logic spares with open outputs, 2 in use" in result.stdout


def test_eco_used_flop_without_a_reference_register_fails(eco_design, tmp_path):
    eco_design.synthesized_only.clear()
    result = eco_unobservable_check(write_eco(eco_design, tmp_path))
    assert result.returncode == 1
    assert f"used spare spare_g001_ff takes {ECO_REGISTER}, which is no register of the synthesized netlist" \
        in result.stdout


def test_eco_netlist_before_the_eco_fails(eco_design, tmp_path):
    paths = write_eco(eco_design, tmp_path)
    paths["netlist"].write_text(Design().build().netlist())
    result = eco_unobservable_check(paths)
    assert result.returncode == 1
    assert "used spare spare_g001_ff/QN reaches only scan inputs and scan_out" in result.stdout


def test_eco_unused_flop_reaching_logic_fails(eco_design, tmp_path):
    eco_design.cells["spare_g001_nand0"][4]["A"] = eco_design.cells["spare_g002_ff"][4]["QN"]
    result = eco_unobservable_check(write_eco(eco_design, tmp_path))
    assert result.returncode == 1
    assert "spare_g002_ff/QN reaches spare_g001_ff/D (SDFHx1" in result.stdout


# Planted faults with an ECO record

def plant(kind, paths):
    result = subprocess.run([sys.executable, "tests/faults/plant_spare_fault.py", kind, "--record", paths["record"],
                             "--eco-record", paths["eco"], "--def", paths["def"], "--netlist", paths["netlist"]],
                            capture_output=True, text=True, cwd=ROOT, timeout=60, check=False)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    return result.stdout


@pytest.mark.parametrize("kind, planted, found", [
    ("used", "spare_g001_nand0/A moved from data_in to spare_g001_tie, the tie net of group g001", "used: FAIL"),
    ("output", "spare_g001_nand1/Y now drives", "logic: FAIL"),
    ("clock", "spare_g002_ff/CLK moved to cfg_leaf", "flops: FAIL"),
    ("moved", "moved spare_g001_ao 5 um east", "places: FAIL"),
    ("strip", "removed the 52 cells of strip groups g009, g010, g011, g012", "reach: FAIL")])
def test_eco_planted_fault_fails(eco_design, tmp_path, kind, planted, found):
    paths = write_eco(eco_design, tmp_path)
    assert planted in plant(kind, paths)
    result = eco_layout_check(paths)
    assert result.returncode == 1
    assert found in result.stdout
