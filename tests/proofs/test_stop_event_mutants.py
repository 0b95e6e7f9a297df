# Verdicts of the STOPPED-event mutant proofs

import importlib.util
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent / "stop_event_mutants.py"
SPEC = importlib.util.spec_from_file_location("stop_event_mutants", SCRIPT)
mutants = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(mutants)


def log(status, engine="abc pdr", extra=""):
    return (f"SBY 10:00:00 [proof] engine_0: {engine}\n{extra}"
            f"SBY 10:00:09 [proof] summary: engine_0 ({engine}) returned {status}\n"
            f"SBY 10:00:09 [proof] DONE ({status}, rc=0)\n")


def test_proof_passes_only_when_equal_was_expected():
    print("judge: a PDR pass")
    assert mutants.judge("equal", log("PASS"))[0] == "ok"
    assert mutants.judge("differs", log("PASS"))[0] == "fail"


def test_counterexample_passes_only_when_a_difference_was_expected():
    print("judge: a counterexample")
    text = log("FAIL", extra="SBY 10:00:08 [proof] summary:   failed assertion miter.sv:1 step 61\n")
    assert mutants.judge("differs", text) == ("ok", "differs at solver step 61")
    assert mutants.judge("equal", text)[0] == "fail"


@pytest.mark.parametrize("status", ["UNKNOWN", "TIMEOUT", "ERROR"])
def test_undecided_proof_fails(status):
    print(f"judge: {status}")
    for expect in ("equal", "differs"):
        verdict, detail = mutants.judge(expect, log(status))
        assert verdict == "fail" and status in detail


def test_bounded_pass_is_no_proof():
    print("judge: a bounded pass")
    text = log("PASS", engine="smtbmc")
    assert mutants.judge("equal", text) == ("fail", "PASS without the PDR engine")


def test_missing_verdict_fails():
    print("judge: no verdict")
    assert mutants.judge("equal", "SBY 10:00:00 [proof] engine_0: abc pdr\n")[0] == "fail"


def test_proof_copy_drops_assertions_and_renames_the_mutant():
    print("proof copy: assertions and module name")
    text = "module cfr_registers (\n  logic a;\n  assert property (@(posedge clk) a);\nendmodule\n"
    copy = mutants.proof_copy(text, True)
    assert "assert" not in copy and "module cfr_registers_mutant (" in copy
    assert "module cfr_registers (" in mutants.proof_copy(text, False)
