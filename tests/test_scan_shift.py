# ============================================================================
# test_scan_shift.py
# Scan shift check on good and broken netlists
# ============================================================================

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tools", "scan_shift", "scan_shift.py")
SMALL = os.path.join(ROOT, "tests", "cases", "scan_shift_two_chains.v")
PLACED = os.path.join(ROOT, "build", "checks", "fct_subtable_place.v")
MODELS = ["tb/models/fct_mem_monitor_pkg.sv", "tb/models/fakeram_256x128.sv"]


def shift(netlist, work, chains, cycles):
    command = [sys.executable, SCRIPT, str(netlist), "--work", str(work),
               "--chains", str(chains), "--cycles", str(cycles)]
    for model in MODELS:
        command += ["--macro-model", os.path.join(ROOT, model)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def swap_scan_inputs(text):
    return re.sub(r"scan_in\[([01])\]", lambda match: f"scan_in[{1 - int(match.group(1))}]", text)


# ----------------------------------------------------------------------------
# Two short chains
# ----------------------------------------------------------------------------
def test_small_chains_pass(tmp_path):
    code, output = shift(SMALL, tmp_path, 2, 40)
    assert code == 0, output
    assert re.search(r"^\s+0\s+3\s+1\s+6\s+0$", output, re.M), output
    assert re.search(r"^\s+1\s+2\s+0\s+4\s+0$", output, re.M), output


def test_swapped_inputs_fail(tmp_path):
    netlist = tmp_path / "swapped.v"
    netlist.write_text(swap_scan_inputs(open(SMALL).read()))
    code, output = shift(netlist, tmp_path / "run", 2, 40)
    assert code == 1, output
    assert "MISS chain 0:" in output and "bits wrong" in output, output


def test_cut_chain_fails(tmp_path):
    netlist = tmp_path / "cut.v"
    netlist.write_text(open(SMALL).read().replace(".SI(chain0_a)", ".SI(1'b0)"))
    code, output = shift(netlist, tmp_path / "run", 2, 40)
    assert code == 1, output
    assert "MISS chain 0:" in output, output


def test_undriven_chain_fails(tmp_path):
    netlist = tmp_path / "open.v"
    netlist.write_text(open(SMALL).read().replace(".SI(chain1_a)", ".SI()"))
    code, output = shift(netlist, tmp_path / "run", 2, 40)
    assert code == 1, output
    assert "chain 1: scan_out never known" in output, output


def test_missing_netlist_fails(tmp_path):
    code, output = shift(tmp_path / "none.v", tmp_path / "run", 2, 40)
    assert code == 1 and "cannot read" in output, output


def test_build_failure_fails(tmp_path):
    netlist = tmp_path / "broken.v"
    netlist.write_text(open(SMALL).read().replace(".SI(chain0_b));", ".SI(chain0_b)"))
    code, output = shift(netlist, tmp_path / "run", 2, 40)
    assert code == 1 and "scan-shift: FAIL iverilog" in output, output


def test_missing_model_fails(tmp_path):
    netlist = tmp_path / "unknown.v"
    netlist.write_text(open(SMALL).read().replace("BUFx2_ASAP7_75t_L", "BUFx99_ASAP7_75t_L"))
    code, output = shift(netlist, tmp_path / "run", 2, 40)
    assert code == 1 and "no model of BUFx99" in output, output


# ----------------------------------------------------------------------------
# Placed partition
# ----------------------------------------------------------------------------
@pytest.mark.skipif(not os.path.exists(PLACED),
                    reason="no placed netlist; make scan-shift writes build/checks/fct_subtable_place.v")
def test_placed_swapped_inputs_fail(tmp_path):
    netlist = tmp_path / "placed_swapped.v"
    netlist.write_text(swap_scan_inputs(open(PLACED).read()))
    code, output = shift(netlist, tmp_path / "run", 8, 850)
    assert code == 1, output
    assert "MISS chain 0:" in output and "MISS chain 1:" in output, output
    assert "MISS chain 2:" not in output, output
