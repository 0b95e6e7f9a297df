#!/usr/bin/env python3
# STOPPED-event mutant proofs

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PROOFS = ROOT / "tests/proofs/stop_event"
RTL_PATCH = ROOT / "stop_event/patch/rtl.patch"
SOURCES = ["cfr_registers.sv", "cfr_sequencer.sv", "cfr.sv"]
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$ff"}
DONE = re.compile(r"DONE \((\w+), rc=(\d+)\)")


@dataclass
class Job:
    name: str
    patch: str
    scope: str
    expect: str
    same_registers: bool = False
    core_reset_cycles: int = 1
    cfg_reset_cycles: int = 1


JOBS = [
    Job("stopped_uncopied", "tests/proofs/stop_event/stopped_uncopied.patch", "sequencer", "equal",
        same_registers=True),
    Job("clear_toggle_reset", "tests/proofs/stop_event/clear_toggle_reset.patch", "registers", "equal"),
    Job("clear_seen_reset", "tests/proofs/stop_event/clear_seen_reset.patch", "registers", "equal"),
    Job("stopped_uncopied_alone", "tests/proofs/stop_event/stopped_uncopied.patch", "registers", "differs"),
    Job("any_change", "tests/faults/stop_event_any_change.patch", "sequencer", "differs"),
    Job("clear_wins", "tests/faults/stop_event_clear_wins.patch", "registers", "differs"),
    Job("held_read", "tests/faults/stop_event_held_read.patch", "registers", "differs"),
]


def say(message):
    print(f"stop-event-mutants: {message}", flush=True)


def run(command, cwd=None):
    result = subprocess.run(command, cwd=cwd, stdin=subprocess.DEVNULL, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(map(str, command))} failed:\n{result.stdout}{result.stderr}")
    return result.stdout


def judge(expect, log_text):
    """Judge one sby log against the expectation: ('ok' or 'fail', what was found)."""
    match = None
    for match in DONE.finditer(log_text):
        pass
    if match is None:
        return "fail", "sby printed no DONE line"
    status = match.group(1)
    if status == "PASS" and "engine_0 (abc pdr)" not in log_text:
        return "fail", "PASS without the PDR engine"
    if status == "PASS":
        return ("ok" if expect == "equal" else "fail"), "proved equal (PDR, unbounded)"
    if status == "FAIL":
        steps = re.findall(r"failed assertion .*? step (\d+)", log_text)
        where = f" at solver step {steps[-1]}" if steps else ""
        return ("ok" if expect == "differs" else "fail"), f"differs{where}"
    return "fail", f"undecided ({status})"


def mutant_copy(job, source, folder):
    """Write the mutant's copy of the RTL, from a patch of the 1.7 RTL or a planted fault of its RTL patch."""
    patch = ROOT / job.patch
    folder.mkdir(parents=True)
    (folder / "rtl").mkdir()
    for name in SOURCES:
        shutil.copy(source / name, folder / "rtl" / name)
    if "stop_event/patch/rtl.patch" in patch.read_text():
        # Apply the fault to a copy of the RTL patch, then swap the clean patch for it
        faulty = folder / "fault"
        (faulty / "stop_event/patch").mkdir(parents=True)
        shutil.copy(RTL_PATCH, faulty / "stop_event/patch/rtl.patch")
        run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", faulty, "-i", patch])
        run(["patch", "-R", "-p1", "-s", "--no-backup-if-mismatch", "-d", folder, "-i", RTL_PATCH])
        run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", folder, "-i",
             faulty / "stop_event/patch/rtl.patch"])
    else:
        run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", folder, "-i", patch])
    return folder / "rtl"


def proof_copy(text, mutant):
    # Drop the concurrent assertions, because the formal front end cannot read them
    text = "".join(line for line in text.splitlines(keepends=True) if not line.lstrip().startswith("assert property"))
    if mutant:
        text = text.replace("module cfr_registers (", "module cfr_registers_mutant (")
    return text


def start_equal(job, work):
    """List every register of the reference scope, for the assumption that both copies power up alike."""
    top = "stop_event_scope" if job.scope == "sequencer" else "cfr_registers"
    files = ["cfr_registers.sv", "cfr_sequencer.sv", str(PROOFS / "scope.sv")]
    run(["yosys", "-q", "-p", f"read_slang {' '.join(files)} --top {top}; proc; write_json registers.json"], cwd=work)
    module = json.loads((work / "registers.json").read_text())["modules"][top]
    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif "ff" in cell["type"] or "latch" in cell["type"]:
            raise RuntimeError(f"unexpected storage cell {cell['type']}")
    names = []
    covered = set()
    for name, net in module["netnames"].items():
        if not net.get("hide_name") and flop_bits.intersection(net["bits"]):
            names.append(name)
            covered.update(net["bits"])
    if flop_bits - covered:
        raise RuntimeError(f"{len(flop_bits - covered)} register bits have no public name")
    pairs = [f"(u_reference.{name} == u_mutant.{name});\n" for name in sorted(names)]
    (work / "start_equal.svh").write_text("".join("assume " + pair for pair in pairs))
    (work / "same_registers.svh").write_text("".join("assert " + pair for pair in pairs))
    return len(flop_bits), len(names)


def prove(job, source, work_root, timeout):
    work = work_root / job.name
    if work.exists():
        shutil.rmtree(work)
    started = time.time()
    try:
        mutant_rtl = mutant_copy(job, source, work / "mutant")
        for name in ("cfr_registers.sv", "cfr_sequencer.sv"):
            (work / name).write_text(proof_copy((source / name).read_text(), False))
        reference_text = (source / "cfr_registers.sv").read_text()
        mutant_text = (mutant_rtl / "cfr_registers.sv").read_text()
        if mutant_text == reference_text:
            return job, "fail", "the mutant does not change the register block", 0.0
        (work / "cfr_registers_mutant.sv").write_text(proof_copy(mutant_text, True))
        # Give the mutant a scope of its own, or its proof would compare the reference with itself
        scope = (PROOFS / "scope.sv").read_text()
        renames = [("module stop_event_scope (", "module stop_event_scope_mutant ("),
                   ("cfr_registers u_registers", "cfr_registers_mutant u_registers")]
        scope_mutant = scope
        for old, new in renames:
            if scope_mutant.count(old) != 1:
                raise RuntimeError(f"scope.sv does not hold '{old}' once")
            scope_mutant = scope_mutant.replace(old, new)
        (work / "scope_mutant.sv").write_text(scope_mutant)
        bits, names = start_equal(job, work)

        define = "-D SEQUENCER " if job.scope == "sequencer" else ""
        define += "-D SAME_REGISTERS " if job.same_registers else ""
        files = ["cfr_registers.sv", "cfr_sequencer.sv", "cfr_registers_mutant.sv",
                 "scope.sv", "scope_mutant.sv", "miter.sv"]
        listed = files + ["clocks.v", "start_equal.svh", "same_registers.svh"]
        (work / "scope.sv").write_text(scope)
        shutil.copy(PROOFS / "miter.sv", work / "miter.sv")
        shutil.copy(PROOFS / "clocks.v", work / "clocks.v")
        (work / "proof.sby").write_text(
            "[options]\nmode prove\nmulticlock on\n"
            f"timeout {timeout}\n\n"
            "[engines]\nabc pdr\n\n"
            "[script]\n"
            "read_verilog -formal clocks.v\n"
            f"read_slang {define}-I . {' '.join(files)} --top stop_event_miter "
            f"-G CORE_RESET_CYCLES={job.core_reset_cycles} -G CFG_RESET_CYCLES={job.cfg_reset_cycles}\n"
            "prep -top stop_event_miter\n\n"
            "[files]\n" + "".join(f"{name}\n" for name in listed))
        say(f"{job.name}: {job.scope} scope, {bits} register bits in {names} registers started alike, "
            f"resets of at least {job.core_reset_cycles} core and {job.cfg_reset_cycles} cfg cycles, "
            f"expect {job.expect}")
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True)
        (work / "sby.log").write_text(result.stdout + result.stderr)
        verdict, detail = judge(job.expect, result.stdout)
    except (RuntimeError, OSError) as error:
        verdict, detail = "fail", str(error).strip()
    return job, verdict, detail, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Prove the STOPPED-event mutants equal to the 1.7 RTL at the ports")
    parser.add_argument("--source", default="build/cfr_1g25_low_power_stop_event/src/rtl",
                        help="the 1.7 RTL, as make stop-event-src writes it")
    parser.add_argument("--work", default="build/stop_event_proofs", help="work folder, emptied per proof")
    parser.add_argument("--only", action="append", default=[], help="run only the named proofs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one proof")
    args = parser.parse_args()

    source = (ROOT / args.source).resolve()
    work = (ROOT / args.work).resolve()
    for name in SOURCES:
        if not (source / name).is_file():
            say(f"FAIL, {source / name} is missing (run make stop-event-src)")
            return 1
    for tool in ("sby", "yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            say(f"FAIL, {tool} is not installed")
            return 1
    jobs = [job for job in JOBS if not args.only or job.name in args.only]
    unknown = set(args.only) - {job.name for job in JOBS}
    if unknown or not jobs:
        say(f"FAIL, no such proof: {', '.join(sorted(unknown)) or 'none selected'}")
        return 1
    work.mkdir(parents=True, exist_ok=True)

    failed = 0
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        results = pool.map(lambda job: prove(job, source, work, args.timeout), jobs)
        for job, verdict, detail, seconds in results:
            word = "PASS" if verdict == "ok" else "FAIL"
            failed += verdict != "ok"
            say(f"{word} {job.name}: {detail}, expected {job.expect}, {seconds:.0f} s")
    say(f"{len(jobs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
