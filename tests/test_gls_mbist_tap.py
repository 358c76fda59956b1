# ============================================================================
# test_gls_mbist_tap.py
# Verdicts of the MBIST-through-TAP run on good and bad logs
# ============================================================================

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tools", "gls", "mbist_tap.py")
CASES = os.path.join(ROOT, "tests", "cases")
PASS_LOG = os.path.join(CASES, "gls_mbist_tap_pass.log")
FAULT_LOG = os.path.join(CASES, "gls_mbist_tap_fault.log")


def judge(tmp_path, log, *options):
    result = tmp_path / "own" / "result.txt"
    command = [sys.executable, SCRIPT, "none.v", "--work", str(tmp_path / "run"), "--log", str(log),
               "--result", str(result), *options]
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    line = result.read_text() if result.exists() else ""
    return run.returncode, run.stdout + run.stderr, line


def edited(tmp_path, old, new):
    text = open(PASS_LOG).read()
    assert old in text
    log = tmp_path / "edited.log"
    log.write_text(text.replace(old, new))
    return log


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def test_clean_run_passes(tmp_path):
    code, output, line = judge(tmp_path, PASS_LOG)
    assert code == 0, output
    assert line.startswith("PASS fct:own_mbist_tap:run done read 3450 clk cycles after the start"), line
    assert "fail bits 0000000000 (none failing), 0 TAP misses" in line, line


def test_injected_fault_is_reported(tmp_path):
    code, output, line = judge(tmp_path, FAULT_LOG, "--fault", "12:37:1")
    assert code == 0, output
    assert "mbist-tap: fault in u_sub1 memory 3 reported" in output, output
    assert line.startswith("PASS fct:own_mbist_tap:fault fault in u_sub1 memory 3, bit 37 stuck at 1, reported;"), line
    assert "fail bits 0000001000 (u_sub1 memory 3 failing)" in line, line


def test_fault_judged_as_a_clean_run_fails(tmp_path):
    code, output, line = judge(tmp_path, FAULT_LOG)
    assert code == 1, output
    assert line.startswith("FAIL fct:own_mbist_tap:run "), line


def test_fault_not_reported_fails(tmp_path):
    code, output, line = judge(tmp_path, PASS_LOG, "--fault", "12:37:1")
    assert code == 1, output
    assert "mbist-tap: fault in u_sub1 memory 3 not reported" in output, output
    assert line.startswith("FAIL fct:own_mbist_tap:fault fault in u_sub1 memory 3, bit 37 stuck at 1, "
                           "not reported;"), line


def test_fault_reported_in_another_memory_too_fails(tmp_path):
    text = open(FAULT_LOG).read()
    log = tmp_path / "two.log"
    log.write_text(text.replace("GLS DONE 000000040007", "GLS DONE 0000000c0007")
                   .replace("GLS RELEASE 000000040006", "GLS RELEASE 0000000c0006"))
    code, output, line = judge(tmp_path, log, "--fault", "12:37:1")
    assert code == 1, output
    assert "(u_sub1 memory 3, u_sub1 memory 4 failing)" in line, line
    assert line.startswith("FAIL fct:own_mbist_tap:fault "), line


# ----------------------------------------------------------------------------
# Bad logs
# ----------------------------------------------------------------------------
# Each case edits the clean log. Where the log cannot be judged at all, the
# line is "not run".
EDITED_LOGS = {
    "fail_bit_without_memory": ("GLS DONE 000000000003", "GLS DONE 000000000007",
                                "fail bit 1 against per-memory bits 0000000000", False),
    "wrong_idcode":            ("GLS IDCODE 1fc70001", "GLS IDCODE 1fc70003",
                                "IDCODE 1fc70003, expected 1fc70001", False),
    "unknown_status":          ("GLS DONE 000000000003", "GLS DONE 00000000000X",
                                "is not hexadecimal", True),
    "done_not_held":           ("GLS RELEASE 000000000002", "GLS RELEASE 000000000000",
                                "after the start level fell", False),
    "macro_numbering_miss":    ("GLS MACROS 40 unknown=0", "GLS MISS macro 7 claimed 0 times\nGLS MACROS 40 unknown=1",
                                "MISS macro 7 claimed 0 times", False),
}

# These cases cut the clean log at a line and may put another in its place.
CUT_LOGS = {
    "timeout":   ("GLS DONE", "GLS TIMEOUT 500 us\n", "done never read within 500 us"),
    "truncated": ("GLS RELEASE", "", "did not reach its end"),
}


def fails(tmp_path, log, message, not_run):
    code, output, line = judge(tmp_path, log)
    assert code == 1 and message in output, output
    assert line.startswith("FAIL fct:own_mbist_tap:run " + ("not run: " if not_run else "done read")), line


@pytest.mark.parametrize("case", EDITED_LOGS)
def test_edited_log_fails(tmp_path, case):
    old, new, message, not_run = EDITED_LOGS[case]
    fails(tmp_path, edited(tmp_path, old, new), message, not_run)


@pytest.mark.parametrize("case", CUT_LOGS)
def test_cut_log_fails(tmp_path, case):
    marker, tail, message = CUT_LOGS[case]
    text = open(PASS_LOG).read()
    log = tmp_path / "cut.log"
    log.write_text(text[:text.index(marker)] + tail)
    fails(tmp_path, log, message, True)


def test_missing_netlist_fails(tmp_path):
    result = tmp_path / "result.txt"
    command = [sys.executable, SCRIPT, str(tmp_path / "none.v"), "--work", str(tmp_path / "run"),
               "--result", str(result)]
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert run.returncode == 1 and "cannot read" in run.stdout, run.stdout
    assert result.read_text().startswith("FAIL fct:own_mbist_tap:run not run: netlist"), result.read_text()
