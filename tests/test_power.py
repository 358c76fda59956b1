# ============================================================================
# test_power.py
# Activity extraction and power ratios on small inputs
# ============================================================================

import hashlib
import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
ACTIVITY = os.path.join(ROOT, "tools", "power", "activity.py")
POWER = os.path.join(ROOT, "tools", "power", "power.py")
sys.path.insert(0, os.path.join(ROOT, "tools", "power"))
import workload  # noqa: E402


def run(*command):
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True, cwd=ROOT, timeout=60)
    return result.returncode, result.stdout + result.stderr


def read_table(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline()
        for line in stream:
            name, rate, duty = line.rstrip("\n").split("\t")
            rows[name] = (float(rate), float(duty))
    return header, rows


# ---- activity
def test_activity_counts_toggles_and_duty(tmp_path):
    output = tmp_path / "window.tsv"
    code, text = run(ACTIVITY, os.path.join(CASES, "power_window.vcd"), "--scope", "fct_tb.dut",
                     "--period-ns", "0.1", "--from-ns", "0", "--to-ns", "4", "--output", str(output))
    assert code == 0, text
    header, rows = read_table(output)
    assert "cycles 40.0" in header
    assert rows["clk"] == (0.2, 0.5)
    assert rows["count[0]"] == (0.1, 0.5)
    assert rows["count[1]"] == (0.05, 0.5)
    assert rows["count[2]"] == (0.025, 0.0)
    assert rows["count[3]"] == (0.0, 0.0)
    assert rows["enable"] == (0.05, 0.5)
    assert "level" not in rows


def test_activity_window_from_signal(tmp_path):
    output = tmp_path / "enable.tsv"
    code, text = run(ACTIVITY, os.path.join(CASES, "power_window.vcd"), "--scope", "fct_tb.dut",
                     "--period-ns", "0.1", "--window-signal", "fct_tb.dut.enable", "--output", str(output))
    assert code == 0, text
    header, rows = read_table(output)
    assert "window_ns 1.000 3.000" in header
    assert rows["enable"][1] == 1.0


def test_activity_fails_when_the_file_ends_early(tmp_path):
    output = tmp_path / "short.tsv"
    code, text = run(ACTIVITY, os.path.join(CASES, "power_truncated.vcd"), "--scope", "fct_tb.dut",
                     "--period-ns", "0.1", "--from-ns", "0", "--to-ns", "4", "--output", str(output))
    assert code == 1
    assert "activity: FAIL vcd: ends at 1.0 ns" in text
    assert not output.exists()


def test_activity_fails_on_an_unknown_scope(tmp_path):
    code, text = run(ACTIVITY, os.path.join(CASES, "power_window.vcd"), "--scope", "fct_tb.other",
                     "--period-ns", "1.0", "--from-ns", "0", "--to-ns", "4", "--output", str(tmp_path / "x.tsv"))
    assert code == 1
    assert "no signal under scope fct_tb.other" in text


# ---- ratios
def judge(tmp_path, idle):
    output = tmp_path / "own-power.txt"
    code, text = run(POWER, "--power-work", str(tmp_path), "--part-out", str(tmp_path), "--top-out", str(tmp_path),
                     "--levels", "fct_subtable", "--output", str(output),
                     "--summary", f"idle={os.path.join(CASES, idle)}",
                     "--summary", f"quarter={os.path.join(CASES, 'power_summary_quarter.txt')}",
                     "--summary", f"full={os.path.join(CASES, 'power_summary_full.txt')}")
    return code, output.read_text().splitlines()


def test_power_ratios_pass_within_the_budget(tmp_path):
    code, lines = judge(tmp_path, "power_summary_idle.txt")
    assert code == 0
    assert lines[0].startswith("PASS fct_subtable:own_power:idle_ratio 0.0409 (at most 0.15;")
    assert lines[1].startswith("PASS fct_subtable:own_power:quarter_ratio 0.3409 (at most 0.40;")


def test_power_ratio_fails_on_high_idle_power(tmp_path):
    code, lines = judge(tmp_path, "power_summary_idle_high.txt")
    assert code == 1
    assert lines[0].startswith("FAIL fct_subtable:own_power:idle_ratio 0.1591 (at most 0.15;")
    assert lines[1].startswith("PASS fct_subtable:own_power:quarter_ratio")


def test_power_fails_on_an_unreadable_summary(tmp_path):
    code, lines = judge(tmp_path, "power_summary_unreadable.txt")
    assert code == 1
    assert all(line.startswith("FAIL fct_subtable:own_power:") and "cannot run" in line for line in lines)


def test_power_fails_without_final_views(tmp_path):
    output = tmp_path / "own-power.txt"
    code, text = run(POWER, "--power-work", str(tmp_path), "--part-out", str(tmp_path / "none"),
                     "--top-out", str(tmp_path / "none"), "--output", str(output))
    assert code == 1
    lines = output.read_text().splitlines()
    assert len(lines) == 4
    assert all("cannot run" in line and "final.odb missing" in line for line in lines)


# ---- sources of the final views
def views(tmp_path, digest):
    out_dir = tmp_path / "out"
    (out_dir / "layout").mkdir(parents=True)
    (out_dir / "parasitics").mkdir()
    (out_dir / "layout" / "final.odb").write_bytes(b"")
    (out_dir / "parasitics" / "TT.spef").write_bytes(b"")
    (out_dir / "report.json").write_text(json.dumps({"inputs": {"rtl/block.sv": digest}}))
    source = tmp_path / "source"
    (source / "rtl").mkdir(parents=True)
    (source / "rtl" / "block.sv").write_text("module block;\nendmodule\n")
    return str(out_dir), str(source)


def test_sources_of_the_views_match(tmp_path):
    digest = hashlib.sha256(b"module block;\nendmodule\n").hexdigest()
    out_dir, source = views(tmp_path, digest)
    workload.SOURCE_ROOT = source
    try:
        assert workload.check_views(out_dir, "fct_subtable")[0].endswith("final.odb")
    finally:
        workload.SOURCE_ROOT = workload.ROOT


def test_changed_source_fails(tmp_path):
    out_dir, source = views(tmp_path, "0" * 64)
    workload.SOURCE_ROOT = source
    try:
        with pytest.raises(workload.Miss, match="1 sources under .* differ .* first rtl/block.sv"):
            workload.check_views(out_dir, "fct_subtable")
    finally:
        workload.SOURCE_ROOT = workload.ROOT
