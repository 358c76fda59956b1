# ============================================================================
# test_power_tree.py
# Branch table of tree_power.py
# ============================================================================

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools", "power"))
import tree_power  # noqa: E402
from workload import Miss  # noqa: E402

ROWS = [
    "buffer\tBUFx24_ASAP7_75t_L\tclk_pin_buffer6120\t2.0e-05\t6.0e-06\t1.0e-07",
    "buffer\tBUFx2_ASAP7_75t_L\tslimdelay_0_06132\t1.0e-06\t5.0e-07\t1.0e-08",
    "gate\tICGx8DC_ASAP7_75t_L\tu_root_gate.u_icg\t2.0e-05\t0.0\t1.0e-07",
    "register\tSDFHx1_ASAP7_75t_L\twake$_DFF_P_\t1.0e-06\t0.0\t1.0e-08",
]


def write(tmp_path, lines):
    path = tmp_path / "tree.tsv"
    path.write_text("".join(line + "\n" for line in lines))
    return str(path)


def test_branches(tmp_path):
    text = tree_power.summary(tree_power.read_rows(write(tmp_path, ROWS)))
    lines = {line.split()[0] + " " + line.split()[1]: line for line in text.splitlines()[1:]}
    assert "0.0261" in lines["clock pin"]
    assert "0.0015" in lines["delay chains"]
    assert lines["total 4"].split()[-1] == "0.0487"


def test_unparsed_line_fails(tmp_path):
    with pytest.raises(Miss, match="unparsed"):
        tree_power.read_rows(write(tmp_path, ROWS + ["buffer\tBUFx2\tonly_three"]))


def test_unknown_kind_fails(tmp_path):
    with pytest.raises(Miss, match="unparsed"):
        tree_power.read_rows(write(tmp_path, ["latch\tDLLx1\tx\t1\t1\t1"]))


def test_empty_table_fails(tmp_path):
    with pytest.raises(Miss, match="no cells"):
        tree_power.read_rows(write(tmp_path, []))
