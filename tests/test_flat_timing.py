# ============================================================================
# test_flat_timing.py
# Flat timing of a small top with two blocks
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "tools" / "flat_timing" / "flat_timing.py"
CASES = ROOT / "tests" / "cases"


def flat(work, block_spef="flat_block.spef", top_spef=None, copies=2, sdc="tests/cases/flat_func.sdc",
         netlist="flat_top.v"):
    command = [sys.executable, str(SCRIPT), "--root", str(ROOT), "--name", "fct", "--top", "flat_top",
               "--netlist", str(CASES / netlist),
               "--spef", str(top_spef or CASES / "flat_top.spef"),
               "--block-module", "flat_block", "--block-netlist", str(CASES / "flat_block.v"),
               "--block-spef", str(CASES / block_spef if isinstance(block_spef, str) else block_spef),
               "--copies", str(copies), "--libs-from", str(CASES / "flat_libs_{corner}.tcl"),
               "--sdc", str(sdc), "--modes", "func", "--corners", "SS",
               "--work", str(work), "--report", str(work / "report.txt"), "--threads", "1",
               "--timeout", "120"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def line(output, key):
    found = [text for text in output.splitlines() if text.split()[1:2] == [key]]
    assert len(found) == 1, output
    return found[0]


# ----------------------------------------------------------------------------
# Good and slow block parasitics
# ----------------------------------------------------------------------------
def test_good_design_passes(tmp_path):
    code, output = flat(tmp_path)
    assert code == 0, output
    assert line(output, "fct:own_flat_timing:setup/func/SS").startswith("PASS")
    assert line(output, "fct:own_flat_timing:hold/func/SS").startswith("PASS")
    assert line(output, "fct:own_flat_timing:parasitics/func/SS").startswith("PASS")
    assert (tmp_path / "report.txt").read_text().count("PASS") == 3


# The slow copy loads the block's input net, so this also fails if reading
# the parasitics again after the constraints drops a block's part of a net.
def test_slow_block_net_fails_setup(tmp_path):
    code, output = flat(tmp_path, "flat_block_slow.spef")
    assert code == 1, output
    setup = line(output, "fct:own_flat_timing:setup/func/SS")
    assert setup.startswith("FAIL"), output
    assert re.search(r"WNS -\d+\.\d+ ns", setup), setup
    assert line(output, "fct:own_flat_timing:parasitics/func/SS").startswith("PASS")


def test_clock_arrivals_cover_both_copies(tmp_path):
    code, output = flat(tmp_path)
    assert code == 0, output
    sinks = [text.split("\t") for text in (tmp_path / "func_SS" / "session.tsv").read_text().splitlines()
             if text.startswith("sink")]
    names = sorted(fields[2] for fields in sinks if fields[5] != "-")
    assert names == ["capture_reg/CLK", "launch_reg/CLK", "u_blk0/out_reg/CLK", "u_blk0/stage_reg/CLK",
                     "u_blk1/out_reg/CLK", "u_blk1/stage_reg/CLK"], names


# ----------------------------------------------------------------------------
# Inputs that stop the run
# ----------------------------------------------------------------------------
def test_missing_top_parasitics_fail(tmp_path):
    code, output = flat(tmp_path, top_spef=tmp_path / "absent.spef")
    assert code == 1, output
    assert "cannot run: missing top parasitics" in line(output, "fct:own_flat_timing:setup/func/SS")
    assert line(output, "fct:own_flat_timing:hold/func/SS").startswith("FAIL")
    assert not (tmp_path / "func_SS").exists()


def test_missing_block_net_fails_annotation(tmp_path):
    text = (CASES / "flat_block.spef").read_text()
    cut = re.sub(r"\*D_NET stage_d .*?\*END\n", "", text, flags=re.S)
    assert cut != text
    spef = tmp_path / "cut.spef"
    spef.write_text(cut)
    code, output = flat(tmp_path / "run", spef)
    assert code == 1, output
    assert re.match(r"FAIL \S+ 2 unannotated", line(output, "fct:own_flat_timing:parasitics/func/SS")), output


def test_unread_input_port_is_not_counted(tmp_path):
    code, output = flat(tmp_path, netlist="flat_top_spare.v")
    assert code == 0, output
    assert line(output, "fct:own_flat_timing:parasitics/func/SS").startswith("PASS")


def test_wrong_copy_count_fails(tmp_path):
    code, output = flat(tmp_path, copies=4)
    assert code == 1, output
    assert "2 instances of flat_block" in line(output, "fct:own_flat_timing:setup/func/SS")


def test_constraint_on_missing_port_fails(tmp_path):
    sdc = tmp_path / "broken.sdc"
    sdc.write_text((CASES / "flat_func.sdc").read_text().replace("[get_ports in]", "[get_ports no_such_port]"))
    code, output = flat(tmp_path / "run", sdc=sdc)
    assert code == 1, output
    assert "broken.sdc" in line(output, "fct:own_flat_timing:setup/func/SS"), output
    assert not (tmp_path / "run" / "func_SS" / "session.tsv").exists()


def test_session_is_reused(tmp_path):
    code, output = flat(tmp_path)
    assert code == 0 and "session run" in output, output
    code, output = flat(tmp_path)
    assert code == 0 and "session reused" in output, output
