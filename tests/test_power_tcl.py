# ============================================================================
# test_power_tcl.py
# saif_power.tcl on a five-cell netlist
# ============================================================================

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "tools", "power", "saif_power.tcl")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBS = [os.path.join(PLATFORM, "lib", "NLDM", name) for name in (
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz")]
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]

sys.path.insert(0, os.path.join(ROOT, "tools", "power"))
import power as power_check  # noqa: E402

pytestmark = pytest.mark.skipif(shutil.which("openroad") is None or not os.path.isdir(PLATFORM),
                                reason="needs openroad and the ASAP7 platform")


def openroad(script, log, env=None):
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, cwd=ROOT, env=env, timeout=120)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def database(tmp_path_factory):
    folder = tmp_path_factory.mktemp("tiny")
    script = folder / "link.tcl"
    lines = [f"read_lef {path}" for path in LEFS] + [f"read_liberty {path}" for path in LIBS]
    lines += [f"read_verilog {os.path.join(CASES, 'power_tiny.v')}", "link_design power_tiny",
              f"write_db {folder / 'tiny.odb'}"]
    script.write_text("\n".join(lines) + "\n")
    code, text = openroad(script, folder / "link.log")
    assert code == 0, text
    return folder / "tiny.odb"


# ---- gate-level activity
def saif_power(database, tmp_path, scope, saif="power_tiny.saif"):
    env = dict(os.environ)
    env.update({"POWER_LIBS": " ".join(LIBS), "POWER_ODB": str(database), "POWER_SPEF": "",
                "POWER_SDC": os.path.join(CASES, "power_tiny.sdc"), "POWER_SAIF": os.path.join(CASES, saif),
                "POWER_SCOPE": scope, "POWER_OUT": str(tmp_path)})
    return openroad(SCRIPT, tmp_path / "power.log", env)


def test_saif_annotates_pins_and_sorts_instances(database, tmp_path):
    code, text = saif_power(database, tmp_path, "fct_tb/dut/u_sub0")
    assert code == 0, text
    run = power_check.read_run(str(tmp_path))
    assert run["counts"] == {"saif": 15, "unannotated": 2}
    assert run["unannotated_pins"] == ["out_buffer/A", "out_buffer/Y"]
    rows = {row[0]: row[2:4] for row in run["rows"]}
    assert rows == {"count$_DFF_P_": ("register_free", "own"), "mix_gate": ("logic", "own"),
                    "out_buffer": ("logic", "ports"), "repair_buffer": ("logic", "own"),
                    "sum_gate": ("logic", "own")}
    assert abs(sum(row[7] for row in run["rows"]) - run["cells_mw"]) < 1e-5


def test_saif_of_another_scope_annotates_nothing(database, tmp_path):
    code, text = saif_power(database, tmp_path, "fct_tb/dut/u_sub1")
    assert code == 0, text
    run = power_check.read_run(str(tmp_path))
    assert run["annotated"] == 0 and run["pins"] == 17
    lines = power_check.judge_runs("fct_subtable", [(load, "u_sub1", run) for load in power_check.LOADS])
    assert lines[2].startswith("FAIL fct_subtable:own_power:annotated 0.00% in the lowest run")


def test_missing_saif_stops_the_run(database, tmp_path):
    code, text = saif_power(database, tmp_path, "fct_tb/dut/u_sub0", saif="power_none.saif")
    assert code != 0
    assert not (tmp_path / "summary.txt").exists()
