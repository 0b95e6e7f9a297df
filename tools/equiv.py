#!/usr/bin/env python3
# Netlist against RTL equivalence

import argparse
import os
import re
import shutil
import string
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import flow_settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--include", action="append", default=[])
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=1800)
parser.add_argument("--rename", help="lines of 'INSTANCE REGISTER': the netlist's INSTANCE takes the name that "
                    "REGISTER has in --rename-from, so that the checker pairs the two by name")
parser.add_argument("--rename-from", help="synthesized netlist that names the registers of --rename")
parser.add_argument("--settings", default="", help="the part's layout settings file, whose macro_masters are the "
                    "SRAMs; empty for flow/settings.tcl alone")
parser.add_argument("sources", nargs="+")
args = parser.parse_args()


def fail(message):
    print(f"equiv: FAIL: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"equiv: {message}", flush=True)


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_PINS = ("SE", "SI")
OUTPUT_PINS = ("Q", "QN", "Y", "GCLK")


def merge_clones(text):
    """Replace each register clone of the layout by its original, after checking that both compute the same."""
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[name.lstrip("\\")] = (cell, dict(CONNECTION.findall(body)), match.span())
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, pins)

    # Follow a net back through buffers and inverter pairs to the signal that it copies
    def source(net):
        inverted = False
        while net in drivers and (BUFFER.match(drivers[net][0]) or INVERTER.match(drivers[net][0])):
            inverted ^= bool(INVERTER.match(drivers[net][0]))
            net = drivers[net][1]["A"]
        return net, inverted

    def function(cell):
        return re.sub(r"x\d+(p\d+)?(DC)?_ASAP7_75t_\w+$", "", cell)

    clones = sorted(name for name in instances if re.search(r"_clone\d+$", name))
    spans = []
    assigns = []
    for clone in clones:
        original = re.sub(r"_clone\d+$", "", clone)
        if original not in instances:
            fail(f"{clone} has no original {original}")
        clone_cell, clone_pins, span = instances[clone]
        original_cell, original_pins, _ = instances[original]
        if function(clone_cell) != function(original_cell):
            fail(f"{clone} is a {clone_cell} and {original} a {original_cell}")
        for pin, net in clone_pins.items():
            if pin in OUTPUT_PINS or pin in SCAN_PINS:
                continue
            if source(net) != source(original_pins.get(pin, "")):
                fail(f"{clone}/{pin} reads {net} and {original}/{pin} reads {original_pins.get(pin)}")
        for pin in OUTPUT_PINS:
            if pin in clone_pins:
                assigns.append(f"  assign {clone_pins[pin]} = {original_pins[pin]} ;\n")
        spans.append(span)
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    if assigns:
        end = text.rindex("endmodule")
        text = text[:end] + "".join(assigns) + text[end:]
    return text, len(clones)


# Check the inputs
for path in [args.netlist, args.stages] + args.sources:
    if not os.path.exists(path):
        fail(f"{path} is missing")
for tool in ("gatesyn", "eqcheck"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

# Work in the real folder, because the checker refuses paths through a link
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
shutil.rmtree(work, ignore_errors=True)
os.makedirs(inputs)

# List the libraries, cells first, then the SRAMs
library_dir = os.path.join(os.path.realpath(args.platform), "lib", "NLDM")
libraries = []
for vt in ("LVT", "SLVT"):
    for group in ("INVBUF_{}_SS_nldm_220122.lib.gz", "AO_{}_SS_nldm_211120.lib.gz",
                  "OA_{}_SS_nldm_211120.lib.gz", "SIMPLE_{}_SS_nldm_211120.lib.gz",
                  "SEQ_{}_SS_nldm_220123.lib"):
        libraries.append(os.path.join(library_dir, "asap7sc7p5t_" + group.format(vt)))
try:
    srams = flow_settings.read(args.settings, ("macro_masters",))["macro_masters"]
except flow_settings.SettingsError as error:
    fail(str(error))
for sram in srams:
    libraries.append(os.path.join(library_dir, sram + ".lib"))

# Write the reference from the RTL
step(f"reference of {args.top} from {len(args.sources)} files")
command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
           "--findings", os.path.join(inputs, "ref.findings")]
for library in libraries:
    command += ["--lib", library]
for include in args.include:
    command += ["-I", include]
for port in args.remove_port:
    command += ["--remove-port", port]
if subprocess.run(command + args.sources).returncode != 0:
    fail("the reference could not be written")

# Show what the reference holds open, since an unknown there fails the proof under golden_x: free
with open(os.path.join(inputs, "ref.findings")) as findings:
    for line in findings:
        if line.split()[:1] and line.split()[0] in ("x", "z", "undriven", "full_case", "parallel_case", "latch", "stop"):
            print(f"equiv: reference finding: {line.rstrip()}", flush=True)

# Copy the netlist, with the removed ports turned into wires
step(f"netlist {args.netlist}")
with open(args.netlist) as source:
    text = source.read()
header = re.search(r"module\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if header is None:
    fail(f"module {args.top} not found in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in args.remove_port]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
for port in args.remove_port:
    declaration = re.compile(r"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda match: "wire " + (match.group(2) or "") + port + ";", text)
    if count != 1:
        fail(f"output {port} not found in {args.netlist}")
# Merge register clones of the layout into their originals. A clone has the original's cell function and reads
# the same signals through buffers, scan pins aside, so it holds the original's value from the first clock edge.
# The checker cannot pair such copies itself.
text, merged = merge_clones(text)
if merged:
    step(f"merged {merged} register clones into their originals")
# Give spare flip-flops that a metal-only change took into use the names of the registers that they implement.
# A name changes no function; without it the checker finds no partner for a register that random runs rarely move.
if args.rename:
    if not args.rename_from or not os.path.exists(args.rename_from):
        fail("--rename needs the synthesized netlist of --rename-from")
    with open(args.rename_from) as source:
        synthesized = source.read()
    renamed = 0
    with open(args.rename) as pairs:
        for line in pairs:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                fail(f"{args.rename}: line not understood: {line.strip()}")
            instance, register = words
            names = set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s*\(", synthesized))
            if len(names) != 1:
                fail(f"{register} names {len(names)} registers in {args.rename_from}")
            pattern = re.compile(r"(^\s*\w+\s+)\\?" + re.escape(instance) + r"(\s*\()", re.M)
            text, count = pattern.subn(lambda match: match.group(1) + "\\" + names.pop() + " " + match.group(2), text,
                                       count=1)
            if count != 1:
                fail(f"instance {instance} not found in {args.netlist}")
            renamed += 1
    step(f"named {renamed} instances after the registers that they implement")
with open(os.path.join(inputs, "net.v"), "w") as netlist:
    netlist.write(text)

# Copy the synthesis stages, which guide the search
shutil.copytree(args.stages, os.path.join(inputs, "stages"))

# Write the job
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "equiv.yaml")) as template:
    job = string.Template(template.read()).substitute(
        top=args.top,
        libraries=", ".join(f"'{library}'" for library in libraries),
        budget=args.budget,
        threads=args.threads)
with open(os.path.join(work, "job.yaml"), "w") as output:
    output.write("# Generated by tools/equiv.py from tools/equiv.yaml\n")
    output.write(job)

# Prove
step(f"proof in {work}, at most {args.budget} s")
try:
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, timeout=args.budget + 300)
except subprocess.TimeoutExpired:
    fail("the checker ran past its budget")
if result.returncode != 0:
    verdicts = {1: "not equivalent", 2: "no answer", 3: "netlist refused", 4: "job, library or reference refused",
                5: "the checker could not run"}
    fail(f"exit {result.returncode} ({verdicts.get(result.returncode, 'unknown')}); see {work}/eqcheck.log")
print("equiv: PASS", flush=True)
