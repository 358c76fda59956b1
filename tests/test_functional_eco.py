# ============================================================================
# test_functional_eco.py
# The ECO patch finder on small netlists
# ============================================================================

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco"
LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBS = [LIB / name for name in (
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
)]


def run(*args, libs=LIBS):
    command = [sys.executable, str(ROOT / "tools" / "eco" / "functional_eco.py"),
               "--liberty", *map(str, libs), *map(str, args)]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_libraries_present():
    missing = [str(path) for path in LIBS if not path.is_file()]
    assert not missing, f"kit Liberty missing: {missing}"


def test_check_passes_on_equal_netlists():
    result = run("--start", CASES / "start.v", "--target", CASES / "start.v", "--check")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ECO CHECK PASS" in result.stdout


def test_check_fails_on_changed_function():
    result = run("--start", CASES / "start.v", "--target", CASES / "target.v", "--check")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "differs: reg_b[0]$_DFF_P_/D" in result.stdout
    assert "differs: reg_b_held[0]$_DFF_P_/D" in result.stdout
    assert "ECO CHECK FAIL" in result.stdout


def test_patch_meets_target(tmp_path):
    edits = tmp_path / "edits.json"
    result = run("--start", CASES / "start.v", "--target", CASES / "target.v", "--edits", edits)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "points differing after the patch: 0" in result.stdout
    ops = json.loads(edits.read_text())["ops"]
    created = {op["inst"]: op["master"] for op in ops if op["op"] == "create_inst"}
    assert created["reg_b_held[0]$_DFF_P_"] == "SDFHx1_ASAP7_75t_R"
    # The old mux of register b has no load left and is removed.
    assert {"op": "remove_inst", "inst": "mux_b"} in ops


def test_port_change_is_refused(tmp_path):
    result = run("--start", CASES / "start.v", "--target", CASES / "target_port.v",
                 "--edits", tmp_path / "edits.json")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "output port out_b differs" in result.stdout


def test_cell_without_liberty_fails():
    result = run("--start", CASES / "start.v", "--target", CASES / "target.v", "--check",
                 libs=LIBS[:1])
    assert result.returncode == 2, result.stdout + result.stderr
    assert "no Liberty cell" in result.stdout
