# ============================================================================
# test_power_toml.py
# Sign-off power table from bump feed points
# ============================================================================

import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "tools", "bumps", "power_toml.py")


def run(bumps, output):
    return subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, bumps), str(output)],
                          capture_output=True, text=True, timeout=60)


def test_table_holds_the_eviction_window_and_every_point(tmp_path):
    output = tmp_path / "fct.power.toml"
    result = run("power_ir_bumps_shared.txt", output)
    assert result.returncode == 0, result.stderr
    power = tomllib.loads(output.read_text())["power"]
    assert (power["workload"], power["from_ns"], power["to_ns"]) == (
        "test=storm", "storm_evict_start_ns", "storm_evict_end_ns")
    assert [len(power["sources"][net]) for net in ("VDD", "VSS")] == [20, 20]
    assert power["sources"]["VDD"][0] == ["M9", 23.438, 18.6]


def test_unreadable_bump_line_stops(tmp_path):
    output = tmp_path / "fct.power.toml"
    result = run("power_ir_bumps_bad.txt", output)
    assert result.returncode != 0
    assert "cannot read 'VDD  M9        18.676'" in result.stderr
    assert not output.exists()
