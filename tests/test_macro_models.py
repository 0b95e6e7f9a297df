"""Bench models of the packed part's memories."""

import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb" / "xprop"))

import judge  # noqa: E402
import registers  # noqa: E402

MODELS = ROOT / "tb" / "macros"
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
MACROS = ["fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x32"]

BENCH = r"""
`timescale 1ns/1ps

module tb;

  int errors = 0;

  task automatic check(input bit good, input string what);
    if (!good) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // Single-port SRAMs
  logic        clk = 1'b0;
  logic        ce_in = 1'b0;
  logic        we_in = 1'b0;
  logic [7:0]  addr_in = '0;
  logic [63:0] wd_in = '0;
  logic [63:0] wide_out;
  logic [31:0] narrow_out;

  fakeram_256x64 wide (.rd_out(wide_out), .addr_in, .we_in, .wd_in, .clk, .ce_in);
  fakeram7_256x32 narrow (.rd_out(narrow_out), .addr_in, .we_in, .wd_in(wd_in[31:0]), .clk, .ce_in);

  task automatic edge_clk();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [63:0] data);
    ce_in = 1'b1;
    we_in = write;
    addr_in = address;
    wd_in = data;
    edge_clk();
  endtask

  // Register file
  logic        rclk = 1'b0;
  logic        wclk = 1'b0;
  logic        ren_in = 1'b0;
  logic        wen_in = 1'b0;
  logic [5:0]  raddr_in = '0;
  logic [5:0]  waddr_in = '0;
  logic [63:0] wdata_in = '0;
  logic [63:0] wmask_in = '0;
  logic [63:0] rdata_out;

  fakeregfile_64x64 regfile (.*);

  task automatic write_file(input logic [5:0] address, input logic [63:0] data, input logic [63:0] mask);
    wen_in = 1'b1;
    waddr_in = address;
    wdata_in = data;
    wmask_in = mask;
    #1 wclk = 1'b1;
    #1 wclk = 1'b0;
    wen_in = 1'b0;
  endtask

  task automatic read_file(input logic [5:0] address);
    ren_in = 1'b1;
    raddr_in = address;
    #1 rclk = 1'b1;
    #1 rclk = 1'b0;
    ren_in = 1'b0;
  endtask

  localparam logic [63:0] FIRST = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] SECOND = 64'hfedc_ba98_7654_3210;
  localparam logic [63:0] MASK = 64'h0000_ffff_0000_00ff;

  initial begin
    // Write and read back the SRAMs
    $display("models: SRAM write and read back");
    access(1'b1, 8'd3, FIRST);
    access(1'b1, 8'd200, SECOND);
    access(1'b0, 8'd3, '0);
    check(wide_out === FIRST, $sformatf("fakeram_256x64 read 0x%h, expected 0x%h", wide_out, FIRST));
    check(narrow_out === FIRST[31:0], $sformatf("fakeram7_256x32 read 0x%h", narrow_out));

    // Hold the address one more edge to see the one-cycle latency
    $display("models: SRAM read latency and old word on write");
    addr_in = 8'd200;
    #0.5 check(wide_out === FIRST, "fakeram_256x64 rd_out changed before the clock edge");
    edge_clk();
    check(wide_out === SECOND, $sformatf("fakeram_256x64 read 0x%h one edge after the address", wide_out));
    access(1'b1, 8'd200, FIRST);
    check(wide_out === SECOND, "fakeram_256x64 write did not return the old word");
    check(narrow_out === SECOND[31:0], "fakeram7_256x32 write did not return the old word");
    access(1'b0, 8'd200, '0);
    check(wide_out === FIRST, "fakeram_256x64 second write was lost");

    // Drop the chip enable
    $display("models: SRAM idle edge");
    ce_in = 1'b0;
    edge_clk();
    check($isunknown(wide_out), "fakeram_256x64 rd_out known after an idle edge");
    check($isunknown(narrow_out), "fakeram7_256x32 rd_out known after an idle edge");

    // Write the register file with a full mask, then a partial one
    $display("models: register file write, mask and read back");
    write_file(6'd5, FIRST, '1);
    write_file(6'd63, SECOND, '1);
    read_file(6'd5);
    check(rdata_out === FIRST, $sformatf("fakeregfile_64x64 read 0x%h, expected 0x%h", rdata_out, FIRST));
    write_file(6'd5, SECOND, MASK);
    read_file(6'd5);
    check(rdata_out === ((FIRST & ~MASK) | (SECOND & MASK)),
          $sformatf("fakeregfile_64x64 masked write gave 0x%h", rdata_out));
    write_file(6'd5, FIRST, '0);
    read_file(6'd5);
    check(rdata_out === ((FIRST & ~MASK) | (SECOND & MASK)), "fakeregfile_64x64 empty mask wrote bits");

    // Hold the read data while the read clock is gated off
    $display("models: register file read latency and held data");
    raddr_in = 6'd63;
    ren_in = 1'b1;
    #0.5 check(rdata_out === ((FIRST & ~MASK) | (SECOND & MASK)), "fakeregfile_64x64 rdata_out changed before rclk");
    #1 rclk = 1'b1;
    #1 rclk = 1'b0;
    check(rdata_out === SECOND, $sformatf("fakeregfile_64x64 read 0x%h one edge after the address", rdata_out));
    ren_in = 1'b0;
    write_file(6'd63, FIRST, '1);
    check(rdata_out === SECOND, "fakeregfile_64x64 rdata_out moved on a write clock edge");

    // Read and write the same word on one edge
    $display("models: register file read of the old word");
    ren_in = 1'b1;
    wen_in = 1'b1;
    raddr_in = 6'd63;
    waddr_in = 6'd63;
    wdata_in = SECOND;
    wmask_in = '1;
    #1 begin
      rclk = 1'b1;
      wclk = 1'b1;
    end
    #1 begin
      rclk = 1'b0;
      wclk = 1'b0;
    end
    check(rdata_out === FIRST, $sformatf("fakeregfile_64x64 read 0x%h on a write edge, expected the old word", rdata_out));
    wen_in = 1'b0;
    read_file(6'd63);
    check(rdata_out === SECOND, "fakeregfile_64x64 write beside a read was lost");

    // Read with the enable low
    $display("models: register file idle read edge");
    ren_in = 1'b0;
    #1 rclk = 1'b1;
    #1 rclk = 1'b0;
    check($isunknown(rdata_out), "fakeregfile_64x64 rdata_out known after an edge with ren_in low");

    // Drive unknown values into each memory for the pin monitors
    if ($test$plusargs("unknown")) begin
      $display("models: unknown write data, enable and address");
      access(1'b1, 8'd7, 'x);
      write_file(6'd7, 'x, '1);
      write_file('x, FIRST, '1);
      ren_in = 1'bx;
      #1 rclk = 1'b1;
      #1 rclk = 1'b0;
    end

    if (errors != 0) $error("models: %0d checks failed", errors);
    else $display("models: PASS");
    $finish;
  end

endmodule
"""


def liberty_ports(name):
    text = (PLATFORM / "lib" / "NLDM" / f"{name}.lib").read_text()
    widths = {match[0]: int(match[1]) for match in re.findall(r"type\s*\((\w+)\)\s*{[^}]*?bit_width\s*:\s*(\d+)", text)}
    ports = {}
    for match in re.finditer(r"\b(pin|bus)\s*\((\w+)\)\s*{", text):
        tail = text[match.end():]
        direction = re.search(r"direction\s*:\s*(\w+)", tail)[1]
        width = 1
        if match[1] == "bus":
            width = widths[re.search(r"bus_type\s*:\s*(\w+)", tail)[1]]
        ports[match[2]] = (direction, width)
    return ports


def lef_ports(name):
    text = (PLATFORM / "lef" / f"{name}.lef").read_text()
    ports = {}
    for port, bit, body in re.findall(r"^\s*PIN\s+(\w+)(?:\[(\d+)\])?\s*$(.*?)^\s*END\s+\1", text, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)[1].lower()
        width = ports.get(port, (direction, 0))[1]
        ports[port] = (direction, max(width, int(bit) + 1 if bit else 1))
    return ports


def model_ports(name):
    text = (MODELS / f"{name}.sv").read_text()
    header = re.search(rf"module\s+{name}\s*\((.*?)\);", text, re.S)
    assert header, f"no module {name} in its model"
    ports = {}
    for direction, msb, port in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", header[1]):
        ports[port] = (direction, int(msb) + 1 if msb else 1)
    return ports


@pytest.mark.parametrize("name", MACROS)
def test_ports_match_liberty_and_lef(name):
    model = model_ports(name)
    print(f"{name}: {len(model)} ports in the model")
    assert model == liberty_ports(name), "model ports differ from the Liberty"
    assert model == lef_ports(name), "model ports differ from the LEF"


@pytest.mark.parametrize("name", MACROS)
def test_lint(name, tmp_path):
    tool = shutil.which("verilator")
    assert tool, "verilator is not installed"
    result = subprocess.run([tool, "--lint-only", "-Wall", "--top-module", name, str(MODELS / f"{name}.sv")],
                            capture_output=True, text=True, cwd=tmp_path, timeout=60, check=False)
    print(result.stdout, result.stderr)
    assert result.returncode == 0


def simulator():
    """The simulator's command, from the tool include."""
    command = ["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "THREADS=2", "show"]
    result = subprocess.run(command, input="show:\n\t@echo $(SIM)\n", capture_output=True, text=True, cwd=ROOT,
                            timeout=60, check=False)
    assert result.returncode == 0 and result.stdout.strip(), "the tool include names no simulator"
    tool = shutil.which(result.stdout.split()[0])
    assert tool, f"the simulator {result.stdout.split()[0]} is not installed"
    return tool


def simulate(tmp_path, *plusargs):
    tool = simulator()
    bench = tmp_path / "models_tb.sv"
    bench.write_text(BENCH)
    sources = [str(MODELS / f"{name}.sv") for name in MACROS]
    monitors = str(ROOT / "tb" / "xprop" / "cfr_xprop_sram.sv")
    result = subprocess.run([tool, "sim", "--top", "tb", "--seed", "1", *sources, monitors, str(bench), *plusargs],
                            capture_output=True, text=True, cwd=tmp_path, timeout=120, check=False)
    print(result.stdout, result.stderr)
    summaries = {}
    for line in result.stdout.splitlines():
        match = judge.SRAM.match(line)
        if match:
            summaries[match["macro"]] = [int(value) for value in match.groups()[2:]]
    return result, summaries


def test_bench(tmp_path):
    result, summaries = simulate(tmp_path)
    assert result.returncode == 0
    assert "models: PASS" in result.stdout
    assert "FAIL" not in result.stdout

    # reads, writes, idle edges, then unknown enables, addresses, written words and words read
    print("monitor counts:", summaries)
    assert summaries["fakeram_256x64"] == [3, 3, 1, 0, 0, 0, 0]
    assert summaries["fakeram7_256x32"] == [3, 3, 1, 0, 0, 0, 0]
    assert summaries["fakeregfile_64x64"] == [6, 6, 1, 0, 0, 0, 0]


def test_monitors_count_unknown_values(tmp_path):
    result, summaries = simulate(tmp_path, "+unknown")
    assert result.returncode == 0
    print("monitor counts:", summaries)
    assert summaries["fakeram_256x64"][5] == 1
    assert summaries["fakeregfile_64x64"][3:6] == [1, 1, 1]


LOG = """BENCH PASS
xprop: ports checked in 100 cycles, 0 unknown
xprop: SRAM fakeregfile_64x64 cfr_tb.dut.u_tone_table.u_macro_0.xprop_sram: 10 reads, 5 writes, 0 idle edges; \
unknown: {enables} enables, 0 addresses, 0 written words (first at cycle -1), 0 words read (first at cycle -1)
xprop: SRAM fakeregfile_64x64 cfr_tb.dut.u_tone_table.u_macro_1.xprop_sram: 10 reads, 5 writes, 0 idle edges; \
unknown: 0 enables, 0 addresses, 0 written words (first at cycle -1), {reads} words read (first at cycle 7)
xprop: SRAM fakeram_256x64 cfr_tb.dut.u_twiddle_table.u_macro_0.xprop_sram: 9 reads, 3 writes, 0 idle edges; \
unknown: 0 enables, 0 addresses, 0 written words (first at cycle -1), 0 words read (first at cycle -1)
xprop: 4 registers sampled in 100 cycles, 0 unknown after the resets, 0 of them again after they were known
""".replace("\\\n", "")


def test_judge_names_every_macro(tmp_path):
    log = tmp_path / "run.log"
    log.write_text(LOG.format(enables=0, reads=0))
    allowed = tmp_path / "allowed.txt"
    allowed.write_text("")

    faults, figures = judge.judge(log, [], ["fakeregfile_64x64", "fakeram_256x64"])
    assert faults == []
    assert figures["srams"] == 3
    result = subprocess.run([sys.executable, str(ROOT / "tb" / "xprop" / "judge.py"), str(log), "--allowed",
                             str(allowed), "--macro", "fakeregfile_64x64", "--macro", "fakeram_256x64"],
                            capture_output=True, text=True, timeout=60, check=False)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    assert "cfr_tb.dut.u_tone_table.u_macro_0 (10 reads, 5 writes), cfr_tb.dut.u_tone_table.u_macro_1" in result.stdout

    # A macro of the part without a summary, and a summary of a type that the part does not list
    faults, _ = judge.judge(log, [], ["fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x32"])
    print(faults)
    assert faults == ["no SRAM summary of fakeram7_256x32, a macro of the part"]
    faults, _ = judge.judge(log, [], ["fakeregfile_64x64"])
    print(faults)
    assert faults == ["SRAM summary of fakeram_256x64, which is not a macro of the part"]


def test_judge_fails_on_register_file_unknowns(tmp_path):
    log = tmp_path / "run.log"
    log.write_text(LOG.format(enables=3, reads=2))
    faults, _ = judge.judge(log, [], ["fakeregfile_64x64", "fakeram_256x64"])
    print(faults)
    assert len(faults) == 2
    assert faults[0].startswith("cfr_tb.dut.u_tone_table.u_macro_0.xprop_sram: 3 unknown enables")
    assert faults[1].endswith("2 unknown words read")


def test_registers_leave_out_model_registers(tmp_path):
    model = MODELS / "fakeregfile_64x64.sv"
    design = tmp_path / "cfr_sram_64x256.sv"
    design.write_text("module cfr_sram_64x256; endmodule\n")
    netlist = {"modules": {"cfr": {
        "netnames": {
            "u_tone_table.read_q": {"bits": [2, 3]},
            "u_tone_table.u_macro_0.rdata_out": {"bits": [4, 5]},
        },
        "cells": {
            "$driver$read_q": {"type": "$dff", "connections": {"Q": [2, 3]},
                               "attributes": {"src": f"{design}:5.3"}},
            "$driver$rdata_out": {"type": "$dff", "connections": {"Q": [4, 5]},
                                  "attributes": {"src": f"{model}:25.3"}},
        },
        "memories": {"u_tone_table.u_macro_0.memory": {"width": 64, "size": 64,
                                                        "attributes": {"src": f"{model}:15.3"}}},
    }}}
    path = tmp_path / "registers.json"
    path.write_text(json.dumps(netlist))

    found = registers.read_registers(path, "cfr", [])
    print(found)
    assert "u_tone_table.u_macro_0.rdata_out" in found
    found = registers.read_registers(path, "cfr", [str(model)])
    print(found)
    assert found == {"u_tone_table.read_q": 2}
