# ============================================================================
# test_power_macro.py
# Sign-off macro power against the requirement's charge on small inputs
# ============================================================================

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "tools", "power"))
import macro_power  # noqa: E402

ACTIVITY = os.path.join(CASES, "ir_macro_storm.saif")


def judge(report, scope="fct_tb/dut/u_sub0", window_ns=None):
    return macro_power.judge_cell("fct_subtable", "fakeram_256x128", os.path.join(CASES, report),
                                  ACTIVITY, scope, "storm", window_ns=window_ns)


def test_macro_power_within_the_charge():
    line = judge("power_macro_within.tsv")
    assert line.startswith("INFO fct_subtable:own_macro_power:fakeram_256x128 0.962 of the charge (note, no limit; "
                           "sign-off 2.600 mW against 2.704 mW over 2 instances, run test=storm,")
    assert "worst u_fp_bank.u_macro at 1.023" in line


def test_macro_power_over_the_charge_is_a_note():
    line = judge("power_macro_over.tsv")
    assert line.startswith("INFO fct_subtable:own_macro_power:fakeram_256x128 1.368 of the charge")
    assert "worst g_slot[0].u_count_bank.u_macro at 1.667" in line


def test_macro_without_activity_fails():
    with pytest.raises(macro_power.Miss, match="no activity for g_slot"):
        judge("power_macro_within.tsv", "fct_tb/dut/u_sub2")


def test_unreadable_report_fails():
    with pytest.raises(macro_power.Miss, match="unexpected header"):
        judge("power_macro_activity.tsv")


def test_window_other_than_the_report_fails():
    with pytest.raises(macro_power.Miss, match="the gate-level run gives 16000.0 ns, the report 19741.2 ns"):
        judge("power_macro_within.tsv", window_ns=19741.234)
    assert judge("power_macro_within.tsv", window_ns=16100.0).startswith("INFO")


# ---- exit status on a figure over its bar
def run_main(tmp_path, monkeypatch, report):
    monkeypatch.setattr(macro_power, "judge_item", lambda level, cell, side, args, details: macro_power.judge_cell(
        level, cell, os.path.join(CASES, report), ACTIVITY, "fct_tb/dut/u_sub0", "storm", details))
    output = tmp_path / "own-macro-power.txt"
    monkeypatch.setattr(sys, "argv", ["macro_power.py", "--power-work", str(tmp_path), "--part-out", str(tmp_path),
                                      "--top-out", str(tmp_path), "--levels", "fct_subtable",
                                      "--output", str(output)])
    return macro_power.main(), output.read_text().splitlines()


def test_macro_power_exits_zero_within_the_charge(tmp_path, monkeypatch):
    code, lines = run_main(tmp_path, monkeypatch, "power_macro_within.tsv")
    assert code == 0, lines
    assert lines[0].startswith("INFO fct_subtable:own_macro_power:fakeram_256x128 0.962"), lines


def test_macro_power_exits_zero_over_the_charge(tmp_path, monkeypatch):
    code, lines = run_main(tmp_path, monkeypatch, "power_macro_over.tsv")
    assert code == 0, lines
    assert lines[0].startswith("INFO fct_subtable:own_macro_power:fakeram_256x128 1.368"), lines
    assert lines[1].startswith("INFO fct_subtable:own_macro_power:"), lines


# ---- configuration of a renamed top
def test_top_configuration_gives_the_design():
    power, design = macro_power.config_power("signoff/fct_eco1.toml")
    assert design == "designs/fct_eco1.json"
    assert power["workload"] == "test=storm"


def test_top_configuration_without_a_design_fails(tmp_path, monkeypatch):
    config = tmp_path / "top.toml"
    config.write_text('[power]\nworkload = "test=storm"\n')
    top_out = tmp_path / "top"
    (top_out / "power").mkdir(parents=True)
    (top_out / "power" / "instances.tsv").write_text(open(os.path.join(CASES, "power_macro_within.tsv")).read())
    (top_out / "report.json").write_text(
        '{"checks": {"power": {"items": [{"name": "total", "text": "2.6 mW on the run test=storm, at TT"}]}}, '
        '"figures": {"workload_ns": 16000.0}}')
    output = tmp_path / "own-macro-power.txt"
    monkeypatch.setattr(macro_power.workload, "TOP_NAME", macro_power.workload.TOP_NAME)
    monkeypatch.setattr(sys, "argv", ["macro_power.py", "--power-work", str(tmp_path), "--part-out", str(tmp_path),
                                      "--top-out", str(top_out), "--top-name", "fct_eco1", "--levels", "fct_eco1",
                                      "--top-config", str(config), "--output", str(output)])
    assert macro_power.main() == 1
    lines = output.read_text().splitlines()
    assert lines[0].startswith("FAIL fct_eco1:own_macro_power:fakeram_256x128 cannot run: report: "), lines
    assert lines[1] == f"FAIL fct_eco1:own_macro_power:fakeregfile_128x64 cannot run: config: no design in {config}"
