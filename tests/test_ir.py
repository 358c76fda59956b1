# ============================================================================
# test_ir.py
# Drop judgement, storm activity, feed points and map on small inputs
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "tools", "ir"))
import ir  # noqa: E402

VOLTS = 0.7


def rails(vss):
    return {"VDD": ir.read_voltages(os.path.join(CASES, "power_ir_good_VDD.voltage.csv")),
            "VSS": ir.read_voltages(os.path.join(CASES, vss))}


# ---- partition share
def test_partition_drop_within_its_share():
    limit = ir.read_limit(os.path.join(CASES, "power_ir_limits.toml"))
    lines = ir.judge("fct_subtable", rails("power_ir_good_VSS.voltage.csv"), VOLTS, limit, {}, "case")
    assert lines[0].startswith("PASS fct_subtable:own_ir:VDD 0.357 % of 0.7 V (2.50 mV; at most 0.8,")
    assert lines[1].startswith("PASS fct_subtable:own_ir:VSS 0.357 % of 0.7 V")
    assert "worst at (20.0, 4.7) um" in lines[1]


def test_partition_drop_over_its_share_fails():
    limit = ir.read_limit(os.path.join(CASES, "power_ir_limits.toml"))
    lines = ir.judge("fct_subtable", rails("power_ir_bad_VSS.voltage.csv"), VOLTS, limit, {}, "case")
    assert lines[0].startswith("PASS fct_subtable:own_ir:VDD")
    assert lines[1].startswith("FAIL fct_subtable:own_ir:VSS 0.929 % of 0.7 V (6.50 mV; at most 0.8,")


# ---- top total
def test_top_adds_the_partition_drop():
    shares = {"VDD": 2.7, "VSS": 0.5}
    lines = ir.judge("fct", rails("power_ir_good_VSS.voltage.csv"), VOLTS, 3.0, shares, "case")
    assert lines[0].startswith("FAIL fct:own_ir:VDD 3.057 % of 0.7 V (at most 3.0; top 0.357 % plus partition 2.700 %;")
    assert lines[1].startswith("PASS fct:own_ir:VSS 0.857 % of 0.7 V")


def test_top_needs_the_partition_drop():
    lines = ir.judge("fct", rails("power_ir_good_VSS.voltage.csv"), VOLTS, 3.0, {"VDD": 0.2}, "case")
    assert lines[0].startswith("PASS fct:own_ir:VDD 0.557 %")
    assert lines[1].startswith("FAIL fct:own_ir:VSS cannot run: the partition's own drop of VSS")


def test_unsolved_rail_fails_alone():
    solved = rails("power_ir_good_VSS.voltage.csv")
    solved["VSS"] = ir.Miss("solver: VSS not solved, PSM-0069 Check connectivity failed on VSS.")
    lines = ir.judge("fct_subtable", solved, VOLTS, 0.8, {}, "case")
    assert lines[0].startswith("PASS fct_subtable:own_ir:VDD")
    assert lines[1] == ("FAIL fct_subtable:own_ir:VSS cannot run: solver: VSS not solved, "
                        "PSM-0069 Check connectivity failed on VSS.")


# ---- current that the solver dropped
def test_solver_total_matches_the_table():
    text = open(os.path.join(CASES, "power_ir_solver.log")).read()
    ir.check_attached(text, "VDD", 0.014115, "case")
    with pytest.raises(ir.Miss, match="VSS carries 12.000 mW of the 14.115 mW given"):
        ir.check_attached(text, "VSS", 0.014115, "case")


# ---- unreadable inputs
def test_unreadable_voltage_file_fails():
    with pytest.raises(ir.Miss, match="unreadable line"):
        ir.read_voltages(os.path.join(CASES, "power_ir_unreadable.voltage.csv"))


def test_limits_without_a_drop_limit_fail():
    with pytest.raises(ir.Miss, match="no ir_drop_pct"):
        ir.read_limit(os.path.join(CASES, "power_ir_limits_bad.toml"))


def test_bumps_become_feed_points(tmp_path):
    points = ir.read_feeds(os.path.join(CASES, "power_ir_bumps.txt"))
    counts = ir.write_sources(points, str(tmp_path), VOLTS, 1.6)
    assert counts == {"VDD": 2, "VSS": 1}
    assert (tmp_path / "VDD.vsrc").read_text().splitlines() == [
        "18.6760,8.8400,1.6000,0.7000", "18.6760,12.0400,1.6000,0.7000"]
    assert (tmp_path / "VSS.vsrc").read_text() == "23.4760,58.8400,1.6000,0.0000\n"


def test_bad_bump_line_fails():
    with pytest.raises(ir.Miss, match="unreadable line"):
        ir.read_feeds(os.path.join(CASES, "power_ir_bumps_bad.txt"))


# ---- bump array
# Four bumps in a checkerboard at 50 um pitch on a 100 um square, each with
# five points on each of the two straps of its net under its 16 um pad.
def test_shared_array_at_the_pitch_passes():
    points = ir.read_feeds(os.path.join(CASES, "power_ir_bumps_shared.txt"))
    assert [net for net, *_ in ir.pads(points, 16.0)] == ["VDD", "VDD", "VSS", "VSS"]
    line = ir.judge_bumps("fct", points, (0.0, 0.0, 100.0, 100.0), 16.0, 50.0)
    assert line.startswith("PASS fct:own_ir:bumps 4 bumps (2 VDD, 2 VSS) on the 100.0 x 100.0 um outline, "
                           "none closer than the 50.0 um pitch, farthest point of the outline 31.9 um"), line


def test_separate_arrays_half_a_pitch_apart_fail():
    points = ir.read_feeds(os.path.join(CASES, "power_ir_bumps_apart.txt"))
    line = ir.judge_bumps("fct", points, (0.0, 0.0, 100.0, 100.0), 16.0, 50.0)
    assert line.startswith("FAIL fct:own_ir:bumps a VDD bump near (14.1, 25.0) um and a VSS bump near "
                           "(35.9, 25.0) um are at most 31.8 um apart, under the 50.0 um pitch"), line


def test_array_short_of_the_outline_fails():
    points = ir.read_feeds(os.path.join(CASES, "power_ir_bumps_shared.txt"))
    line = ir.judge_bumps("fct", points, (0.0, 0.0, 150.0, 100.0), 16.0, 50.0)
    assert line.startswith("FAIL fct:own_ir:bumps 4 bumps"), line
    assert "farthest point of the outline 75.4 um from a bump at (150.0, 0.0) um (at most 35.4)" in line


def test_feed_points_wider_than_a_pad_fail():
    points = {"VDD": [(10.0, 10.0), (20.0, 10.0), (30.0, 10.0)], "VSS": [(60.0, 10.0)]}
    with pytest.raises(ir.Miss, match="VDD feed points around \\(10.0, 10.0\\) um spread over more than one"):
        ir.pads(points, 16.0)


def test_outline_from_the_solver_log():
    assert ir.read_die("IR-POWER 3 instances\nIR-DIE 0.000 0.000 100.000 150.000\n", "case") == (0, 0, 100, 150)
    with pytest.raises(ir.Miss, match="no outline in case"):
        ir.read_die("IR-POWER 3 instances\n", "case")


def test_map_is_a_png(tmp_path):
    path = tmp_path / "map.png"
    top = ir.draw_map(str(path), rails("power_ir_bad_VSS.voltage.csv"), VOLTS, 1.0)
    assert abs(top - 0.0065) < 1e-9
    data = path.read_bytes()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    width = int.from_bytes(data[16:20], "big")
    height = int.from_bytes(data[20:24], "big")
    assert (width, height) == (2 * 21 + 3 * 12 + 16, 9 + 2 * 12)


# ---- the script without its inputs
def test_ir_fails_without_final_views(tmp_path):
    output = tmp_path / "own-ir.txt"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "ir", "ir.py"),
                             "--work", str(tmp_path), "--power-work", str(tmp_path),
                             "--part-out", str(tmp_path / "none"), "--top-out", str(tmp_path / "none"),
                             "--map-dir", str(tmp_path), "--output", str(output)],
                            capture_output=True, text=True, cwd=ROOT, timeout=60)
    assert result.returncode == 1
    lines = output.read_text().splitlines()
    assert [line.split()[1] for line in lines] == ["fct_subtable:own_ir:VDD", "fct_subtable:own_ir:VSS",
                                                   "fct:own_ir:VDD", "fct:own_ir:VSS", "fct:own_ir:bumps"]
    assert all(line.startswith("FAIL") and "final.odb missing" in line for line in lines)


def test_ir_names_the_top_by_its_option(tmp_path):
    output = tmp_path / "own-ir.txt"
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "ir", "ir.py"),
                             "--work", str(tmp_path), "--power-work", str(tmp_path),
                             "--part-out", str(tmp_path / "none"), "--top-out", str(tmp_path / "none"),
                             "--top-name", "fct_eco1", "--map-dir", str(tmp_path), "--output", str(output)],
                            capture_output=True, text=True, cwd=ROOT, timeout=60)
    assert result.returncode == 1
    lines = output.read_text().splitlines()
    assert [line.split()[1] for line in lines] == ["fct_subtable:own_ir:VDD", "fct_subtable:own_ir:VSS",
                                                   "fct_eco1:own_ir:VDD", "fct_eco1:own_ir:VSS",
                                                   "fct_eco1:own_ir:bumps"]
    assert all(line.startswith("FAIL") and "final.odb missing" in line for line in lines)


# ---- storm activity from the gate-level run
# The bench binary is replaced by a script that leaves the case's VCD and
# the log lines that the run ends with. The VCD has two descriptors, at 1 and
# 3 ns, so with a fill of one the eviction window opens at 3 ns.
def bench_stand_in(tmp_path, monkeypatch, verdict="BENCH PASS", start="3", end="4"):
    script = tmp_path / "bench"
    figures = "".join(f"echo 'FIGURE {name} {value}'\n" for name, value in
                      (("storm_evict_start_ns", start), ("storm_evict_end_ns", end)) if value is not None)
    script.write_text("#!/bin/sh\nfor argument; do\n  case $argument in +vcd=*) "
                      f"cp {os.path.join(CASES, 'ir_storm.vcd')} \"${{argument#+vcd=}}\" ;; esac\n"
                      f"done\n{figures}echo '{verdict}'\n")
    script.chmod(0o755)
    monkeypatch.setattr(ir.gatelevel, "build", lambda *args: str(script))
    monkeypatch.setattr(ir.workload, "TABLE_ENTRIES", 1)
    return argparse.Namespace(power_work=str(tmp_path), part_out="", top_out="", flow_home="", jobs=1, timeout=60)


def test_storm_window_holds_the_evictions_alone(tmp_path, monkeypatch):
    args = bench_stand_in(tmp_path, monkeypatch)
    path = ir.charges.run_saif(args, "storm", ir.workload.STORM_WINDOW)
    assert os.path.basename(path) == "storm_evictions.saif"
    assert not (tmp_path / "gls" / "storm.vcd").exists()
    span, rows = ir.charges.read_saif(path, "fct_tb/dut/u_sub0", ["u_fp_bank.u_macro"])
    assert span == 1.0
    assert rows["u_fp_bank.u_macro.ce_in"][1] == 1.0
    path = ir.charges.run_saif(args, "storm", ir.charges.WHOLE)
    span, rows = ir.charges.read_saif(path, "fct_tb/dut/u_sub0", ["u_fp_bank.u_macro"])
    assert (span, rows["u_fp_bank.u_macro.ce_in"][1]) == (6.0, 0.5)


def test_storm_window_over_the_fill_fails(tmp_path, monkeypatch):
    args = bench_stand_in(tmp_path, monkeypatch, start="0")
    with pytest.raises(ir.Miss, match="0 descriptors before storm_evict_start_ns at 0.0 ns, where the table's "
                                      "fill is 1"):
        ir.charges.run_saif(args, "storm", ir.workload.STORM_WINDOW)
    assert not (tmp_path / "gls" / "storm_evictions.saif").exists()


def test_storm_window_past_the_fill_fails(tmp_path, monkeypatch):
    args = bench_stand_in(tmp_path, monkeypatch, start="4", end="5")
    with pytest.raises(ir.Miss, match="2 descriptors before storm_evict_start_ns at 4.0 ns"):
        ir.charges.run_saif(args, "storm", ir.workload.STORM_WINDOW)


# At a 0.25 ns period each 1 ns pulse stands for four descriptors.
def test_storm_window_short_of_the_last_descriptor_fails(tmp_path, monkeypatch):
    args = bench_stand_in(tmp_path, monkeypatch, start="2", end="3.25")
    monkeypatch.setattr(ir.workload, "PERIOD_NS", 0.25)
    monkeypatch.setattr(ir.workload, "TABLE_ENTRIES", 4)
    with pytest.raises(ir.Miss, match="3 descriptors after storm_evict_end_ns at 3.2 ns, which must be the last"):
        ir.charges.run_saif(args, "storm", ir.workload.STORM_WINDOW)


def test_storm_run_without_window_figures_fails(tmp_path, monkeypatch):
    args = bench_stand_in(tmp_path, monkeypatch, start=None)
    with pytest.raises(ir.Miss, match="no FIGURE storm_evict_start_ns in .*run_storm.log"):
        ir.charges.run_saif(args, "storm", ir.workload.STORM_WINDOW)
    assert not (tmp_path / "gls" / "storm_evictions.saif").exists()


def test_storm_window_ending_before_it_starts_fails(tmp_path, monkeypatch):
    args = bench_stand_in(tmp_path, monkeypatch, start="4", end="3")
    with pytest.raises(ir.Miss, match="ends at 3.0 ns, not after its start at 4.0 ns"):
        ir.charges.run_saif(args, "storm", ir.workload.STORM_WINDOW)


def test_storm_run_without_a_pass_fails(tmp_path, monkeypatch):
    args = bench_stand_in(tmp_path, monkeypatch, "BENCH FAIL")
    with pytest.raises(ir.Miss, match="no BENCH PASS"):
        ir.charges.run_saif(args, "storm", ir.workload.STORM_WINDOW)
    assert not (tmp_path / "gls" / "storm_evictions.saif").exists()


def test_vcd_without_descriptors_fails():
    lines = ["FIGURE storm_evict_start_ns 1", "FIGURE storm_evict_end_ns 2"]
    with pytest.raises(ir.Miss, match="no signal fct_tb.dut.desc_valid"):
        ir.charges.bounds(ir.workload.STORM_WINDOW, os.path.join(CASES, "power_window.vcd"), lines, "case")


def test_saif_cut_short_fails():
    with pytest.raises(ir.Miss, match="ends inside fct_tb/dut/u_sub0"):
        ir.charges.read_saif(os.path.join(CASES, "ir_macro_storm_cut.saif"), "fct_tb/dut/u_sub0", [])


def saved_run(tmp_path, annotation):
    folder = tmp_path / "storm_u_sub0"
    folder.mkdir()
    for case, name in (("power_summary_full.txt", "summary.txt"), (annotation, "annotation.txt"),
                       ("power_run_instances.tsv", "instances.tsv")):
        shutil.copy(os.path.join(CASES, case), folder / name)
    return ir.power.read_run(str(folder))


def test_instance_power_charges_the_banks(tmp_path, monkeypatch):
    run = saved_run(tmp_path, "power_run_annotation.txt")
    monkeypatch.setattr(ir.power, "netlist_power", lambda *args: run)
    args = argparse.Namespace(power_work="", flow_home="", timeout=60)
    watts, _ = ir.cell_and_macro_power("", "fct_subtable", os.path.join(CASES, "ir_macro_storm.saif"),
                                       "fct_tb/dut/u_sub0", args)
    assert abs(watts["u_fp_bank.u_macro"] - (2.2 * 0.7 + 0.08 * 0.3) * 1e-3) < 1e-12
    assert abs(watts["clkbuf_0_clk"] - 1.5001e-4) < 1e-12
    assert len(watts) == 3


def test_instance_power_under_95_percent_annotated_fails(tmp_path, monkeypatch):
    run = saved_run(tmp_path, "power_run_annotation_low.txt")
    monkeypatch.setattr(ir.power, "netlist_power", lambda *args: run)
    args = argparse.Namespace(power_work="", flow_home="", timeout=60)
    with pytest.raises(ir.Miss, match="storm: 900 of 1000 pins of fct_tb/dut/u_sub0 annotated"):
        ir.cell_and_macro_power("", "fct_subtable", os.path.join(CASES, "ir_macro_storm.saif"),
                                "fct_tb/dut/u_sub0", args)


# ---- exit status on a figure over its bar
def run_main(tmp_path, monkeypatch, vss, levels=("--levels", "fct_subtable")):
    monkeypatch.setattr(ir.gatelevel, "views", lambda *args: None)
    monkeypatch.setattr(ir.gatelevel, "check_bench", lambda *args: None)
    monkeypatch.setattr(ir.charges, "run_saif", lambda *args: "storm_evictions.saif")
    monkeypatch.setattr(ir, "run_level", lambda *args: (rails(vss), 0.0125, "case feeds", "INFO case", []))
    monkeypatch.setattr(ir.workload, "TOP_NAME", ir.workload.TOP_NAME)
    output = tmp_path / "own-ir.txt"
    monkeypatch.setattr(sys, "argv", ["ir.py", "--work", str(tmp_path), "--power-work", str(tmp_path),
                                      "--part-out", str(tmp_path), "--top-out", str(tmp_path),
                                      "--part-limits", os.path.join(CASES, "power_ir_limits.toml"),
                                      *levels, "--map-dir", str(tmp_path), "--output", str(output)])
    return ir.main(), output.read_text().splitlines()


def test_ir_exits_zero_within_the_share(tmp_path, monkeypatch):
    code, lines = run_main(tmp_path, monkeypatch, "power_ir_good_VSS.voltage.csv")
    assert code == 0, lines
    assert lines[1].startswith("PASS fct_subtable:own_ir:VSS 0.357 %"), lines


def test_ir_exits_non_zero_over_the_share(tmp_path, monkeypatch):
    code, lines = run_main(tmp_path, monkeypatch, "power_ir_bad_VSS.voltage.csv")
    assert code == 1, lines
    assert lines[1].startswith("FAIL fct_subtable:own_ir:VSS 0.929 %"), lines


def test_renamed_top_adds_the_partition_drop(tmp_path, monkeypatch):
    code, lines = run_main(tmp_path, monkeypatch, "power_ir_bad_VSS.voltage.csv", ("--top-name", "fct_eco1"))
    assert code == 1, lines
    assert lines[1].startswith("FAIL fct_subtable:own_ir:VSS 0.929 %"), lines
    assert lines[2].startswith("PASS fct_eco1:own_ir:VDD 0.714 % of 0.7 V (at most 3.0; top 0.357 % plus "
                               "partition 0.357 %;"), lines
    assert lines[3].startswith("PASS fct_eco1:own_ir:VSS 1.857 %"), lines
    assert (tmp_path / "fct_eco1_ir_map.png").exists()
