# ============================================================================
# test_clock_tree.py
# Clock insertion and skew on small session tables
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "tools" / "clock_tree" / "clock_tree.py"
FLAT = ROOT / "tools" / "flat_timing" / "flat_timing.py"
CASES = ROOT / "tests" / "cases"


def judge(flat, *options):
    command = [sys.executable, str(SCRIPT), "--flat", str(flat), "--corners", "SS",
               "--report", str(flat / "report.txt"), *options]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def session(tmp_path, case):
    folder = tmp_path / "func_SS"
    folder.mkdir(parents=True)
    shutil.copy(CASES / f"clock_tree_{case}.tsv", folder / "session.tsv")
    return tmp_path


def verdict(output, key):
    found = [line for line in output.splitlines() if line.split()[1:2] == [key]]
    assert len(found) == 1, output
    return found[0].split()[0]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def test_balanced_tree_passes(tmp_path):
    code, output = judge(session(tmp_path, "good"))
    assert code == 0, output
    assert verdict(output, "fct:own_clock_tree:insertion/SS") == "PASS"
    assert verdict(output, "fct:own_clock_tree:skew/SS") == "PASS"
    assert "530.2 ps late at u_sub1/" in output
    assert "INFO fct:own_clock_tree:level/u_sub0/SS 1 registers" in output


def test_late_tree_fails_insertion(tmp_path):
    code, output = judge(session(tmp_path, "late"))
    assert code == 1, output
    assert verdict(output, "fct:own_clock_tree:insertion/SS") == "FAIL"
    assert verdict(output, "fct:own_clock_tree:skew/SS") == "PASS"


def test_early_top_register_fails_skew(tmp_path):
    code, output = judge(session(tmp_path, "skewed"))
    assert code == 1, output
    assert verdict(output, "fct:own_clock_tree:skew/SS") == "FAIL"
    assert "134.7 ps" in output


def test_unreached_registers_fail(tmp_path):
    code, output = judge(session(tmp_path, "unreached"))
    assert code == 1, output
    assert "cannot run: no register clock pin reached" in output


def test_missing_session_fails(tmp_path):
    code, output = judge(tmp_path)
    assert code == 1, output
    assert verdict(output, "fct:own_clock_tree:insertion/SS") == "FAIL"
    assert "cannot run" in output


def test_incomplete_session_fails(tmp_path):
    folder = session(tmp_path, "good")
    table = folder / "func_SS" / "session.tsv"
    table.write_text(table.read_text().replace("\nend\n", "\n"))
    code, output = judge(folder)
    assert code == 1, output
    assert "incomplete" in output


# ----------------------------------------------------------------------------
# From a flat session of the small top
# ----------------------------------------------------------------------------
def test_flat_session_against_a_tight_bound(tmp_path):
    command = [sys.executable, str(FLAT), "--root", str(ROOT), "--top", "flat_top",
               "--netlist", str(CASES / "flat_top.v"), "--spef", str(CASES / "flat_top.spef"),
               "--block-module", "flat_block", "--block-netlist", str(CASES / "flat_block.v"),
               "--block-spef", str(CASES / "flat_block.spef"), "--copies", "2",
               "--libs-from", str(CASES / "flat_libs_{corner}.tcl"), "--sdc", "tests/cases/flat_func.sdc",
               "--modes", "func", "--corners", "SS", "--work", str(tmp_path), "--sessions-only"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    code, output = judge(tmp_path, "--block-instance", r"u_blk\d+")
    assert code == 0, output
    assert "INFO fct:own_clock_tree:level/u_blk1/SS 2 registers" in output
    code, output = judge(tmp_path, "--block-instance", r"u_blk\d+", "--max-insertion", "60", "--max-skew", "20")
    assert code == 1, output
    assert verdict(output, "fct:own_clock_tree:insertion/SS") == "FAIL"
    assert verdict(output, "fct:own_clock_tree:skew/SS") == "FAIL"


# ----------------------------------------------------------------------------
# The block alone, for information
# ----------------------------------------------------------------------------
def test_block_alone_is_information(tmp_path):
    flat = session(tmp_path / "flat", "good")
    alone = session(tmp_path / "alone", "late")
    code, output = judge(flat, "--alone", str(alone))
    assert code == 0, output
    assert "INFO fct_subtable:own_clock_tree:alone/SS from its clk port: 4 registers from 535.5 to 610.2 ps late" \
        in output


def test_block_alone_missing_is_reported(tmp_path):
    code, output = judge(session(tmp_path / "flat", "good"), "--alone", str(tmp_path / "absent"))
    assert code == 0, output
    assert "INFO fct_subtable:own_clock_tree:alone/SS not measured: cannot read" in output
