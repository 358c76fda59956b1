# ============================================================================
# test_vt_mix.py
# SLVT share on small netlists
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "tools" / "vt_mix" / "vt_mix.py"
CASES = ROOT / "tests" / "cases"


def mix(block, top, *options):
    command = [sys.executable, str(SCRIPT), "--block-name", "vt_mix_block", "--block-netlist", str(block),
               "--netlist", str(top), *options]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def verdicts(output):
    return {line.split()[1]: line.split()[0] for line in output.splitlines()}


def test_mix_within_bound_passes():
    code, output = mix(CASES / "vt_mix_block.v", CASES / "vt_mix_top.v")
    assert code == 0, output
    assert "20.00% SLVT of 10 instances" in output
    assert "10.00% SLVT of 10 instances" in output
    assert "18.00% SLVT of 50 instances" in output and "4 copies" in output


def test_block_over_bound_fails(tmp_path):
    block = tmp_path / "block.v"
    text = (CASES / "vt_mix_block.v").read_text()
    block.write_text(text.replace("INVx1_ASAP7_75t_R second_inv", "INVx1_ASAP7_75t_SL second_inv"))
    code, output = mix(block, CASES / "vt_mix_top.v")
    assert code == 1, output
    assert verdicts(output) == {"vt_mix_block:own_vt_mix:level": "FAIL", "fct:own_vt_mix:level": "PASS",
                                "fct:own_vt_mix:hierarchy": "PASS"}
    assert "30.00% SLVT" in output


def test_top_over_bound_fails(tmp_path):
    top = tmp_path / "top.v"
    text = (CASES / "vt_mix_top.v").read_text()
    top.write_text(text.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ").replace("_ASAP7_75t_L ", "_ASAP7_75t_SL "))
    code, output = mix(CASES / "vt_mix_block.v", top)
    assert code == 1, output
    assert verdicts(output)["fct:own_vt_mix:level"] == "FAIL"
    assert verdicts(output)["fct:own_vt_mix:hierarchy"] == "FAIL"
    assert "36.00% SLVT of 50 instances" in output


def test_unknown_cell_fails(tmp_path):
    block = tmp_path / "block.v"
    block.write_text((CASES / "vt_mix_block.v").read_text().replace("INVx1_ASAP7_75t_R", "INVx1_OTHER"))
    code, output = mix(block, CASES / "vt_mix_top.v")
    assert code == 1, output
    assert "cannot run: cell INVx1_OTHER" in output


def test_wrong_copy_count_fails():
    code, output = mix(CASES / "vt_mix_block.v", CASES / "vt_mix_top.v", "--copies", "3")
    assert code == 1, output
    assert "FAIL fct:own_vt_mix:hierarchy cannot run: 4 instances" in output


def test_missing_top_fails(tmp_path):
    code, output = mix(CASES / "vt_mix_block.v", tmp_path / "absent.v")
    assert code == 1, output
    assert verdicts(output) == {"vt_mix_block:own_vt_mix:level": "PASS", "fct:own_vt_mix:level": "FAIL",
                                "fct:own_vt_mix:hierarchy": "FAIL"}
