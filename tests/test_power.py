# ============================================================================
# test_power.py
# Activity windows and power ratios on small inputs
# ============================================================================

import hashlib
import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
POWER = os.path.join(ROOT, "tools", "power", "power.py")
SAIF = os.path.join(ROOT, "tools", "power", "saif.py")
sys.path.insert(0, os.path.join(ROOT, "tools", "power"))
import activity  # noqa: E402
import gatelevel  # noqa: E402
import workload  # noqa: E402


def run(*command):
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True, cwd=ROOT, timeout=60)
    return result.returncode, result.stdout + result.stderr


# ---- activity window
def test_window_from_a_signal():
    assert activity.signal_window(os.path.join(CASES, "power_window.vcd"), "fct_tb.dut.enable",
                                  "fct_tb.dut") == (1.0, 3.0)


def test_window_under_an_unknown_scope_fails():
    with pytest.raises(workload.Miss, match="no signal under scope fct_tb.other"):
        activity.signal_window(os.path.join(CASES, "power_window.vcd"), "fct_tb.dut.enable", "fct_tb.other")


# ---- gate-level window
def test_saif_keeps_the_hierarchy_of_a_window(tmp_path):
    output = tmp_path / "window.saif"
    code, text = run(SAIF, os.path.join(CASES, "power_cells.vcd"), "--scope", "fct_tb.dut",
                     "--from-ns", "1", "--to-ns", "4", "--output", str(output))
    assert code == 0, text
    lines = [line.strip() for line in output.read_text().splitlines()]
    assert "(DURATION 3000)" in lines
    assert "(clk (T0 1500) (T1 1500) (TX 0) (TC 7))" in lines
    assert lines.index("(INSTANCE fct_tb") < lines.index("(INSTANCE dut") < lines.index("(INSTANCE u_x.g[0]$_DFF_P_")
    assert "(count\\[0\\] (T0 1000) (T1 2000) (TX 0) (TC 4))" in lines
    assert "(count\\[1\\] (T0 1000) (T1 2000) (TX 0) (TC 2))" in lines
    assert "(QN (T0 2000) (T1 1000) (TX 0) (TC 1))" in lines
    assert not any("level" in line for line in lines)


def test_saif_fails_when_the_file_ends_early(tmp_path):
    output = tmp_path / "short.saif"
    code, text = run(SAIF, os.path.join(CASES, "power_truncated.vcd"), "--scope", "fct_tb.dut",
                     "--from-ns", "0", "--to-ns", "4", "--output", str(output))
    assert code == 1
    assert "saif: FAIL vcd: ends at 1.0 ns" in text
    assert not output.exists()


def test_gate_level_log_without_a_pass_fails():
    with pytest.raises(workload.Miss, match="no BENCH PASS"):
        activity.window_from_log(os.path.join(CASES, "power_gls_fail.log"))


# ---- ratios and annotation
def run_folder(tmp_path, name, summary, annotation="power_run_annotation.txt",
               instances="power_run_instances.tsv"):
    folder = tmp_path / name
    folder.mkdir()
    shutil.copy(os.path.join(CASES, summary), folder / "summary.txt")
    shutil.copy(os.path.join(CASES, annotation), folder / "annotation.txt")
    shutil.copy(os.path.join(CASES, instances), folder / "instances.tsv")
    return str(folder)


def judge(tmp_path, idle="power_summary_idle.txt", **files):
    folders = {load: run_folder(tmp_path, load, summary) for load, summary in (
        ("idle", idle), ("quarter", "power_summary_quarter.txt"))}
    folders["full"] = run_folder(tmp_path, "full", "power_summary_full.txt", **files)
    output = tmp_path / "own-power.txt"
    code, text = run(POWER, "--power-work", str(tmp_path), "--part-out", str(tmp_path), "--top-out", str(tmp_path),
                     "--levels", "fct_subtable", "--output", str(output),
                     *[argument for load in ("idle", "quarter", "full")
                       for argument in ("--run", f"{load}={folders[load]}")])
    return code, output.read_text().splitlines()


def test_power_ratios_pass_within_the_budget(tmp_path):
    code, lines = judge(tmp_path)
    assert code == 0
    assert lines[0].startswith("PASS fct_subtable:own_power:idle_ratio 0.0409 (at most 0.15;")
    assert lines[1].startswith("PASS fct_subtable:own_power:quarter_ratio 0.3409 (at most 0.40;")
    assert lines[2].startswith("PASS fct_subtable:own_power:annotated 98.00% in the lowest run")
    assert "8 fakeram_256x128/addr_in" in "\n".join(lines)


def test_power_ratio_fails_on_high_idle_power(tmp_path):
    code, lines = judge(tmp_path, "power_summary_idle_high.txt")
    assert code == 1
    assert lines[0].startswith("FAIL fct_subtable:own_power:idle_ratio 0.1591 (at most 0.15;")
    assert lines[1].startswith("PASS fct_subtable:own_power:quarter_ratio")


def test_power_fails_under_95_percent_annotated(tmp_path):
    code, lines = judge(tmp_path, annotation="power_run_annotation_low.txt")
    assert code == 1
    assert lines[0].startswith("PASS fct_subtable:own_power:idle_ratio")
    assert lines[2].startswith("FAIL fct_subtable:own_power:annotated 90.00% in the lowest run")


def test_power_fails_without_annotation_counts(tmp_path):
    code, lines = judge(tmp_path, annotation="power_run_annotation_cut.txt")
    assert code == 1
    assert len(lines) == 3
    assert all(line.startswith("FAIL fct_subtable:own_power:") and "no annotation counts" in line
               for line in lines)


def test_power_fails_on_a_cut_instance_table(tmp_path):
    code, lines = judge(tmp_path, instances="power_run_instances_cut.tsv")
    assert code == 1
    assert all("cannot run" in line and "instances.tsv is incomplete" in line for line in lines)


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
    assert len(lines) == 6
    assert all("cannot run" in line and "final.odb missing" in line for line in lines)


# ---- bench of the gate-level runs
def bench_root(tmp_path, digest):
    source = tmp_path / "source"
    for name in ("designs", "rtl", "tb/models"):
        (source / name).mkdir(parents=True)
    (source / "designs" / "fct.json").write_text(json.dumps(
        {"files": ["rtl/fct_pkg.sv", "rtl/fct.sv"], "bench": {"files": ["tb/fct_tb.sv"]}}))
    inputs = {}
    for name in ["rtl/fct_pkg.sv", "tb/fct_tb.sv", *gatelevel.MODELS]:
        text = f"// {name}\n".encode()
        (source / name).write_bytes(text)
        inputs[name] = hashlib.sha256(text).hexdigest()
    inputs["tb/fct_tb.sv"] = digest or inputs["tb/fct_tb.sv"]
    top_out = tmp_path / "top"
    top_out.mkdir()
    (top_out / "report.json").write_text(json.dumps({"inputs": inputs}))
    return str(source), str(top_out)


def test_bench_of_the_top_run_matches(tmp_path):
    source, top_out = bench_root(tmp_path, None)
    workload.SOURCE_ROOT = source
    try:
        gatelevel.check_bench(top_out)
    finally:
        workload.SOURCE_ROOT = workload.ROOT


def test_changed_bench_fails(tmp_path):
    source, top_out = bench_root(tmp_path, "0" * 64)
    workload.SOURCE_ROOT = source
    try:
        with pytest.raises(workload.Miss, match="1 bench files under .* differ .* first tb/fct_tb.sv"):
            gatelevel.check_bench(top_out)
    finally:
        workload.SOURCE_ROOT = workload.ROOT


# ---- the top under another name and design
def views(folder):
    for name in ("layout/final.odb", "layout/final.v", "parasitics/TT.spef"):
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text("")
    return str(folder)


def eco_root(tmp_path):
    """A checkout whose ECO design takes its RTL and bench from a patched copy."""
    source = tmp_path / "source"
    files = ["build/eco/src/rtl/fct_pkg.sv", "build/eco/src/rtl/fct.sv"]
    bench = ["build/eco/src/tb/models/fct_mem_monitor_pkg.sv", "build/eco/src/tb/fct_tb.sv"]
    (source / "designs").mkdir(parents=True)
    (source / "designs" / "eco.json").write_text(json.dumps({"files": files, "bench": {"files": bench}}))
    inputs = {}
    for name in [*files, *bench, *gatelevel.MODELS]:
        text = f"// {name}\n".encode()
        (source / name).parent.mkdir(parents=True, exist_ok=True)
        (source / name).write_bytes(text)
        inputs[name] = hashlib.sha256(text).hexdigest()
    return source, inputs


def eco_run(tmp_path, source, inputs, *options):
    top_out = tmp_path / "top"
    views(top_out)
    (top_out / "report.json").write_text(json.dumps({"inputs": inputs}))
    output = tmp_path / "own-power.txt"
    code, text = run(POWER, "--power-work", str(tmp_path / "work"), "--part-out", views(tmp_path / "part"),
                     "--top-out", str(top_out), "--source-root", str(source), "--output", str(output), *options)
    return code, text, output


def test_bench_of_the_eco_design_matches(tmp_path):
    source, inputs = eco_root(tmp_path)
    (tmp_path / "report.json").write_text(json.dumps({"inputs": inputs}))
    workload.SOURCE_ROOT, workload.DESIGN = str(source), "designs/eco.json"
    try:
        gatelevel.check_bench(str(tmp_path))
    finally:
        workload.SOURCE_ROOT, workload.DESIGN = workload.ROOT, "designs/fct.json"


def test_missing_design_fails(tmp_path):
    source, inputs = eco_root(tmp_path)
    (tmp_path / "report.json").write_text(json.dumps({"inputs": inputs}))
    workload.SOURCE_ROOT, workload.DESIGN = str(source), "designs/none.json"
    try:
        with pytest.raises(workload.Miss, match="gls: cannot read the files of designs/none.json"):
            gatelevel.check_bench(str(tmp_path))
    finally:
        workload.SOURCE_ROOT, workload.DESIGN = workload.ROOT, "designs/fct.json"


def test_eco_bench_against_the_release_run_fails(tmp_path):
    source, inputs = eco_root(tmp_path)
    release = {name.replace("build/eco/src/", ""): digest for name, digest in inputs.items()}
    code, text, output = eco_run(tmp_path, source, release, "--top-name", "fct_eco1", "--design", "designs/eco.json")
    assert code == 1, text
    lines = output.read_text().splitlines()
    assert [line.split()[1] for line in lines] == [
        f"{level}:own_power:{item}" for level in ("fct_subtable", "fct_eco1")
        for item in ("idle_ratio", "quarter_ratio", "annotated")]
    assert all("cannot run: fct_eco1: 3 bench files under" in line and
               "first build/eco/src/rtl/fct_pkg.sv (not in the report)" in line for line in lines), lines


def test_top_without_views_is_named_by_its_option(tmp_path):
    output = tmp_path / "own-power.txt"
    code, text = run(POWER, "--power-work", str(tmp_path), "--part-out", views(tmp_path / "part"),
                     "--top-out", str(tmp_path / "none"), "--top-name", "fct_eco1", "--levels", "fct_eco1",
                     "--output", str(output))
    assert code == 1, text
    lines = output.read_text().splitlines()
    assert len(lines) == 3
    assert all(line.startswith("FAIL fct_eco1:own_power:") and "cannot run: fct_eco1: " in line and
               "none/layout/final.odb missing" in line for line in lines), lines


def test_level_of_another_top_is_refused(tmp_path):
    output = tmp_path / "own-power.txt"
    code, text = run(POWER, "--power-work", str(tmp_path), "--part-out", str(tmp_path), "--top-out", str(tmp_path),
                     "--top-name", "fct_eco1", "--levels", "fct", "--output", str(output))
    assert code == 2, text
    assert "--levels: fct is neither of fct_subtable and fct_eco1" in text
    assert not output.exists()
