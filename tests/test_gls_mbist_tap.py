# ============================================================================
# test_gls_mbist_tap.py
# Verdicts of the MBIST-through-TAP run on good and bad logs
# ============================================================================

import os
import subprocess
import sys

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
def test_fail_bit_without_memory_fails(tmp_path):
    log = edited(tmp_path, "GLS DONE 000000000003", "GLS DONE 000000000007")
    code, output, line = judge(tmp_path, log)
    assert code == 1 and "fail bit 1 against per-memory bits 0000000000" in output, output
    assert line.startswith("FAIL "), line


def test_wrong_idcode_fails(tmp_path):
    log = edited(tmp_path, "GLS IDCODE 1fc70001", "GLS IDCODE 1fc70003")
    code, output, line = judge(tmp_path, log)
    assert code == 1 and "IDCODE 1fc70003, expected 1fc70001" in output, output


def test_unknown_status_fails(tmp_path):
    log = edited(tmp_path, "GLS DONE 000000000003", "GLS DONE 00000000000X")
    code, output, line = judge(tmp_path, log)
    assert code == 1 and "is not hexadecimal" in output, output
    assert line.startswith("FAIL fct:own_mbist_tap:run not run"), line


def test_done_not_held_fails(tmp_path):
    log = edited(tmp_path, "GLS RELEASE 000000000002", "GLS RELEASE 000000000000")
    code, output, line = judge(tmp_path, log)
    assert code == 1 and "after the start level fell" in output, output


def test_timeout_fails(tmp_path):
    text = open(PASS_LOG).read()
    log = tmp_path / "timeout.log"
    log.write_text(text[:text.index("GLS DONE")] + "GLS TIMEOUT 500 us\n")
    code, output, line = judge(tmp_path, log)
    assert code == 1 and "done never read within 500 us" in output, output
    assert line.startswith("FAIL fct:own_mbist_tap:run not run"), line


def test_truncated_log_fails(tmp_path):
    text = open(PASS_LOG).read()
    log = tmp_path / "truncated.log"
    log.write_text(text[:text.index("GLS RELEASE")])
    code, output, line = judge(tmp_path, log)
    assert code == 1 and "did not reach its end" in output, output


def test_macro_numbering_miss_fails(tmp_path):
    log = edited(tmp_path, "GLS MACROS 40 unknown=0", "GLS MISS macro 7 claimed 0 times\nGLS MACROS 40 unknown=1")
    code, output, line = judge(tmp_path, log)
    assert code == 1 and "MISS macro 7 claimed 0 times" in output, output


def test_missing_netlist_fails(tmp_path):
    result = tmp_path / "result.txt"
    command = [sys.executable, SCRIPT, str(tmp_path / "none.v"), "--work", str(tmp_path / "run"),
               "--result", str(result)]
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert run.returncode == 1 and "cannot read" in run.stdout, run.stdout
    assert result.read_text().startswith("FAIL fct:own_mbist_tap:run not run: netlist"), result.read_text()
