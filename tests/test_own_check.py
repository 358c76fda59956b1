# ============================================================================
# test_own_check.py
# Result lines, tool runs and exit status of own checks
# ============================================================================

import argparse
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import own_check  # noqa: E402


# ---- exit status
def test_finish_passes_without_a_fail_line(tmp_path):
    report = tmp_path / "own" / "report.txt"
    lines = ["PASS fct:own_demo:first 1.0 ps (at most 2 ps)", "INFO fct:own_demo:note for information"]
    assert own_check.finish(lines, str(report)) == 0
    assert report.read_text().splitlines() == lines


def test_finish_fails_on_a_figure_over_its_bar(tmp_path):
    report = tmp_path / "report.txt"
    lines = ["PASS fct:own_demo:first 1.0 ps (at most 2 ps)", "FAIL fct:own_demo:second 3.0 ps (at most 2 ps)"]
    assert own_check.finish(lines, str(report)) == 1


def test_not_run_appends_a_fail_line(tmp_path):
    report = tmp_path / "report.txt"
    own_check.record(str(report), "PASS", "fct_subtable:own_demo:run", "first run")
    assert own_check.not_run("demo", str(report), "fct:own_demo:run", own_check.Miss("netlist: cannot read")) == 1
    assert report.read_text().splitlines() == ["PASS fct_subtable:own_demo:run first run",
                                               "FAIL fct:own_demo:run not run: netlist: cannot read"]


# ---- tool runs
def test_run_failure_quotes_the_error(tmp_path):
    log = tmp_path / "tool.log"
    command = [sys.executable, "-c", "print('sorry: constant selects'); print('error: no such module'); exit(3)"]
    with pytest.raises(own_check.Miss, match=r"exit 3, see .*: error: no such module$"):
        own_check.run(command, str(log), 30, quiet="sorry: constant selects")


def test_run_timeout_fails(tmp_path):
    with pytest.raises(own_check.Miss, match="timeout after 1 s"):
        own_check.run([sys.executable, "-c", "import time; time.sleep(5)"], str(tmp_path / "slow.log"), 1)


def test_missing_tool_fails(tmp_path):
    with pytest.raises(own_check.Miss, match="cannot run"):
        own_check.run([str(tmp_path / "no_tool")], str(tmp_path / "none.log"), 5)


# ---- inputs
def test_missing_file_fails(tmp_path):
    with pytest.raises(own_check.Miss, match=r"^netlist: cannot read .*none\.v"):
        own_check.read_text(str(tmp_path / "none.v"), "netlist")


def test_second_module_fails():
    with pytest.raises(own_check.Miss, match=r"^netlist: 2 modules in two\.v, expected one$"):
        own_check.only_module("module first;\nendmodule\nmodule second;\nendmodule\n", "two.v", "netlist")


# ---- checks of one run
def arguments(*options):
    parser = argparse.ArgumentParser()
    own_check.add_run_arguments(parser, 60, "fct:own_demo:run")
    return parser.parse_args(list(options))


def test_run_check_appends_its_line(tmp_path):
    report = tmp_path / "report.txt"
    args = arguments("--result", str(report))
    assert own_check.run_check("demo", args, "fct:own_demo:run", lambda args: ("PASS", "first run")) == 0
    assert own_check.run_check("demo", args, "fct:own_demo:run", lambda args: ("FAIL", "second run")) == 1
    assert report.read_text().splitlines() == ["PASS fct:own_demo:run first run", "FAIL fct:own_demo:run second run"]


def test_run_check_miss_is_not_run(tmp_path):
    report = tmp_path / "report.txt"
    args = arguments("--result", str(report), "--key", "fct_subtable:own_demo:run")

    def body(args):
        raise own_check.Miss("log: cannot read run.log")

    assert own_check.run_check("demo", args, "fct:own_demo:run", body) == 1
    assert report.read_text() == "FAIL fct_subtable:own_demo:run not run: log: cannot read run.log\n"
