# ============================================================================
# test_power_cells.py
# Cell models of the gate-level power bench
# ============================================================================

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CELLS = os.path.join(ROOT, "tools", "power", "cells.py")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

pytestmark = pytest.mark.skipif(not os.path.isdir(os.path.join(FLOW_HOME, "platforms", "asap7")),
                                reason="needs the ASAP7 platform")


def models(tmp_path, netlist):
    output = tmp_path / "cells.v"
    result = subprocess.run([sys.executable, CELLS, os.path.join(CASES, netlist), "--flow-home", FLOW_HOME,
                             "--output", str(output)], capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr, output


def module(text, name):
    start = text.index(f"module {name} ")
    return text[start:text.index("endmodule", start)]


def test_models_follow_the_liberty_functions(tmp_path):
    code, text, output = models(tmp_path, "power_tiny.v")
    assert code == 0, text
    assert "cells: 3 models" in text
    written = output.read_text()
    flop = module(written, "DFFHQNx1_ASAP7_75t_R")
    assert "always @(posedge CLK) IQN <= ~D;" in flop
    assert "assign QN = IQN;" in flop
    assert "assign Y = A;" in module(written, "BUFx2_ASAP7_75t_R")
    xor = module(written, "XOR2xp5_ASAP7_75t_R")
    assert "assign Y = (A & ~B) | (~A & B);" in xor
    assert written.count("/* verilator tracing_on */") == 3


@pytest.mark.skipif(shutil.which("verilator") is None, reason="needs verilator")
def test_models_compile(tmp_path):
    code, text, output = models(tmp_path, "power_tiny.v")
    assert code == 0, text
    result = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", "-Wno-DECLFILENAME", "-Wno-MULTITOP",
                             str(output)], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr


def test_unknown_cell_fails(tmp_path):
    code, text, output = models(tmp_path, "power_unknown_cell.v")
    assert code == 1
    assert "cells: FAIL cells: 1 cells not in the kit's TT Liberty, first NOTACELLx1_ASAP7_75t_R" in text
    assert not output.exists()
