# ============================================================================
# test_signoff_summary.py
# Summary of own reports under make signoff-own
# ============================================================================

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


# A stand-in target copies a report, or writes none.
def summary(tmp_path, case, pending=""):
    (tmp_path / "pending").write_text(pending)
    copy = f"@cp {CASES / case} $(OWN_DIR)/own-demo.txt" if case else "@true"
    command = ["make", "--no-print-directory", "-s", "signoff-own", "SIGNOFF_OWN=own-demo",
               f"OWN_DIR={tmp_path}", f"SIGNOFF_PENDING={tmp_path / 'pending'}",
               "--eval", f"own-demo: ; {copy}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_passing_report_passes(tmp_path):
    code, output = summary(tmp_path, "signoff_summary_pass.txt")
    assert code == 0, output
    assert "signoff: PASS, 1 own figures passed, 0 open, 0 failed" in output


def test_failing_report_fails(tmp_path):
    code, output = summary(tmp_path, "signoff_summary_fail.txt")
    assert code != 0, output
    assert "signoff: FAIL, 1 own figures passed, 0 open, 1 failed: fct:own_demo:second" in output


def test_pending_row_opens_a_failure(tmp_path):
    code, output = summary(tmp_path, "signoff_summary_fail.txt", "fct:own_demo:sec*  not met yet\n")
    assert code == 0, output
    assert "OPEN fct:own_demo:second" in output
    assert "signoff: OPEN" in output


def test_missing_report_fails(tmp_path):
    code, output = summary(tmp_path, "")
    assert code != 0, output
    assert "FAIL own-demo: no report" in output


def test_unparsed_line_fails(tmp_path):
    code, output = summary(tmp_path, "signoff_summary_garbled.txt")
    assert code != 0, output
    assert "unparsed line: second line without a verdict" in output


def test_pending_row_leaves_an_unrun_check_failed(tmp_path):
    code, output = summary(tmp_path, "signoff_summary_unrun.txt", "fct:own_demo:*  not met yet\n")
    assert code != 0, output
    assert "signoff: FAIL" in output
