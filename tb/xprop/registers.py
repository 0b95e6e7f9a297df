#!/usr/bin/env python3
"""Register sampler for the four-state run, written from the design's netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

REGISTER_CELL = re.compile(r"^\$(a|s|al)?dff|^\$(a)?dlatch")
REFERENCE = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*(\.[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*)*$")


def source_file(attributes):
    source = attributes.get("src", "")
    return source.split(":")[0] if source else ""


SOURCES = {}


def assigned_in(path, leaf):
    """True when the file holds an assignment to the leaf name."""
    if path not in SOURCES:
        try:
            SOURCES[path] = Path(path).read_text()
        except OSError:
            SOURCES[path] = ""
    return re.search(rf"\b{re.escape(leaf)}\b(\[[^\]]*\])*\s*(<=|=)(?!=)", SOURCES[path]) is not None


def read_registers(netlist, top, models):
    module = json.loads(Path(netlist).read_text())["modules"][top]
    netnames = {name: net for name, net in module["netnames"].items() if not net.get("hide_name")}
    model_files = {Path(model).resolve() for model in models}

    # Output bits of every flip-flop and latch
    cells = []
    register_bits = set()
    model_bits = 0
    for cell in module["cells"].values():
        if REGISTER_CELL.match(cell["type"]):
            bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
            source = source_file(cell.get("attributes", {}))
            # Leave out the read registers of the SRAM models, whose words the SRAM monitors judge on each read
            if source and Path(source).resolve() in model_files:
                model_bits += len(bits)
                continue
            cells.append((bits, source))
            register_bits.update(bits)

    # Names made of register bits alone
    whole = {}
    for name, net in netnames.items():
        bits = net["bits"]
        if bits and all(isinstance(bit, int) and bit in register_bits for bit in bits):
            whole[name] = set(bits)

    # Name each register by the narrowest such name, preferring the one that its own file assigns
    chosen = {}
    missing = 0
    for bits, source in cells:
        wanted = set(bits)
        candidates = [name for name, held in whole.items() if wanted <= held]
        if not candidates:
            missing += len(bits)
            continue
        candidates.sort(key=lambda name: (len(whole[name]), not assigned_in(source, name.split(".")[-1]),
                                          -name.count("."), name))
        name = candidates[0]
        chosen[name] = len(netnames[name]["bits"])

    # Arrays of the design, without the memories of the SRAM models
    for name, memory in module.get("memories", {}).items():
        declared = source_file(memory.get("attributes", {}))
        if memory.get("hide_name") or (declared and Path(declared).resolve() in model_files):
            continue
        chosen[name] = int(memory["width"]) * int(memory["size"])

    for name in list(chosen):
        if not REFERENCE.match(name):
            print(f"registers: {name} cannot be named from the testbench, left out", file=sys.stderr)
            del chosen[name]
    print(f"registers: {model_bits} register bits of the SRAM models left out", file=sys.stderr)
    if missing:
        print(f"registers: {missing} register bits have no name of their own, left out", file=sys.stderr)
    return dict(sorted(chosen.items()))


def write_sampler(registers, top, path):
    inner = {name: width for name, width in registers.items() if "." in name}
    outer = {name: width for name, width in registers.items() if "." not in name}
    lines = [
        "// Register sampler for the four-state run, written by tb/xprop/registers.py",
        "`timescale 1ns/1ps",
        "",
        f"module {top}_xprop_registers (",
        "  input logic core_clk,",
        "  input logic core_rst_n,",
        "  input logic cfg_rst_n" + ("," if outer else ""),
    ]
    lines += [f"  input logic [{width - 1}:0] {name}" + ("," if number < len(outer) - 1 else "")
              for number, (name, width) in enumerate(outer.items())]
    lines += [
        ");",
        "",
        f"  localparam int COUNT = {len(registers)};",
        "",
        "  string names [COUNT] = '{",
    ]
    lines += [f'    "{name}"' + ("," if number < len(registers) - 1 else "")
              for number, name in enumerate(registers)]
    lines += [
        "  };",
        "  int widths [COUNT] = '{" + ", ".join(str(width) for width in registers.values()) + "};",
        "",
        "  int  cycle = 0;",
        "  int  sampled = 0;",
        "  bit  started = 1'b0;",
        "  bit  core_seen = 1'b0;",
        "  bit  cfg_seen = 1'b0;",
        "  bit  known [COUNT];",
        "  int  unknown_cycles [COUNT];",
        "  int  first_unknown [COUNT];",
        "  int  last_unknown [COUNT];",
        "  int  again_cycles [COUNT];",
        "  int  first_again [COUNT];",
        "",
        "  initial begin",
        "    foreach (known[index]) begin",
        "      known[index] = 1'b0;",
        "      unknown_cycles[index] = 0;",
        "      first_unknown[index] = -1;",
        "      last_unknown[index] = -1;",
        "      again_cycles[index] = 0;",
        "      first_again[index] = -1;",
        "    end",
        "  end",
        "",
        "  always @(posedge core_clk) begin",
        "    cycle++;",
        "    if (core_rst_n !== 1'b1) core_seen = 1'b1;",
        "    if (cfg_rst_n !== 1'b1) cfg_seen = 1'b1;",
        "  end",
        "",
        "  function automatic void note(int index, bit unknown);",
        "    if (!unknown) begin",
        "      known[index] = 1'b1;",
        "      return;",
        "    end",
        "    unknown_cycles[index]++;",
        "    if (first_unknown[index] < 0) first_unknown[index] = cycle;",
        "    last_unknown[index] = cycle;",
        "    if (!known[index]) return;",
        "    again_cycles[index]++;",
        "    if (first_again[index] < 0) begin",
        "      first_again[index] = cycle;",
        '      $display("[%0d] xprop: %s unknown again after it was known", cycle, names[index]);',
        "    end",
        "  endfunction",
        "",
        "  // Sample every register at the falling edge, once both resets have ended",
        "  always @(negedge core_clk) begin",
    ]
    for number, (name, width) in enumerate(registers.items()):
        lines.append(f"    logic [{width - 1}:0] value_{number};")
    lines += [
        "    if (core_seen && cfg_seen && core_rst_n === 1'b1 && cfg_rst_n === 1'b1) started = 1'b1;",
        "    if (started && core_rst_n === 1'b1 && cfg_rst_n === 1'b1) begin",
        "      sampled++;",
    ]
    for number, name in enumerate(registers):
        source = name if name in outer else "{>>{" + name + "}}"
        lines.append(f"      value_{number} = {source};")
        lines.append(f"      note({number}, $isunknown(value_{number}));")
    lines += [
        "    end",
        "  end",
        "",
        "  // Print every register that held an unknown bit after the resets",
        "  final begin",
        "    int unknown;",
        "    int again;",
        "    unknown = 0;",
        "    again = 0;",
        "    foreach (names[index]) begin",
        "      if (unknown_cycles[index] == 0) continue;",
        "      unknown++;",
        "      if (again_cycles[index] > 0) again++;",
        '      $write("xprop: register %s (%0d bits) unknown in %0d cycles, from %0d to %0d, ", names[index],',
        "             widths[index], unknown_cycles[index], first_unknown[index], last_unknown[index]);",
        '      $display("%0d of them after it was known%s", again_cycles[index], known[index] ? "" : ", never known");',
        "    end",
        '    $display("xprop: %0d registers sampled in %0d cycles, %0d unknown after the resets, %0d of them %s",',
        '             COUNT, sampled, unknown, again, "again after they were known");',
        "  end",
        "",
        "endmodule",
        "",
    ]
    connections = ["core_clk", "core_rst_n", "cfg_rst_n"] + list(outer)
    lines.append(f"bind {top} {top}_xprop_registers xprop_registers (" +
                 ", ".join(f".{name}({name})" for name in connections) + ");")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist in the JSON form of Yosys, after proc")
    parser.add_argument("output", help="SystemVerilog file to write")
    parser.add_argument("--top", default="cfr")
    parser.add_argument("--model", action="append", default=[], help="SRAM model, whose memory is left out")
    arguments = parser.parse_args()

    registers = read_registers(arguments.netlist, arguments.top, arguments.model)
    if not registers:
        print("registers: FAIL no register found", file=sys.stderr)
        return 1
    write_sampler(registers, arguments.top, arguments.output)
    bits = sum(registers.values())
    print(f"registers: {len(registers)} registers and arrays, {bits} bits, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
