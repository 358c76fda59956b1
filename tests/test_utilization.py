# ============================================================================
# test_utilization.py
# Utilization on small layouts below and above the bound
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "tools" / "utilization" / "utilization.py"
CASES = ROOT / "tests" / "cases"
LEF = Path("/opt/orfs/flow/platforms/asap7/lef")
LEFS = [LEF / "asap7_tech_1x_201209.lef"] + [LEF / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
                                             for flavour in ("R", "L", "SL")]


def measure(tmp_path, layout, *options):
    command = [sys.executable, str(SCRIPT), "--name", "fct_subtable", "--def", str(layout),
               "--work", str(tmp_path), "--report", str(tmp_path / "report.txt"), *options]
    for lef in LEFS:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_sparse_layout_passes(tmp_path):
    code, output = measure(tmp_path, CASES / "utilization_sparse.def")
    assert code == 0, output
    assert output.startswith("PASS fct_subtable:own_utilization:core 9.00% of the core 14.6 um2"), output
    assert "die 3.645 x 2.430 um (1.5:1)" in output


def test_dense_layout_fails(tmp_path):
    code, output = measure(tmp_path, CASES / "utilization_dense.def")
    assert code == 1, output
    assert output.startswith("FAIL fct_subtable:own_utilization:core 57.00%"), output
    assert (tmp_path / "report.txt").read_text().startswith("FAIL")


# Fill and decap are left out, so the same layout passes a bound just above
# its cells and taps.
def test_fill_is_not_counted(tmp_path):
    code, output = measure(tmp_path, CASES / "utilization_dense.def", "--max", "57.1")
    assert code == 0, output


def test_missing_database_fails(tmp_path):
    command = [sys.executable, str(SCRIPT), "--odb", str(tmp_path / "absent.odb"), "--work", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "FAIL fct_subtable:own_utilization:core cannot run: database missing" in result.stdout


def test_missing_top_fails(tmp_path):
    code, output = measure(tmp_path, CASES / "utilization_sparse.def", "--top-odb", str(tmp_path / "absent.odb"))
    assert code == 1, output
    assert "FAIL fct:own_utilization:areas cannot run" in output
