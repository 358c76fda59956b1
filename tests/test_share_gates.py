# ============================================================================
# test_share_gates.py
# Gate open cycles per descriptor on small logs
# ============================================================================

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHARE = os.path.join(ROOT, "tools", "share", "share.py")

BITS = {
    "groups": [
        {"port": "clk", "source": "clk", "bits": 5},
        {"port": "clk", "source": "u_ingress.u_stage_gate.u_icg", "bits": 3},
        {"port": "clk", "source": "u_sub0.u_root_gate.u_icg", "bits": 2},
        {"port": "clk", "source": "u_sub0.u_fp_stage.u_fpcmp_gate.u_icg", "bits": 4},
        {"port": "clk", "source": "u_sub1.u_root_gate.u_icg", "bits": 2},
        {"port": "clk", "source": "u_sub1.u_fp_stage.u_fpcmp_gate.u_icg", "bits": 4},
        {"port": "tck", "source": "tck", "bits": 7},
    ],
    "ports": {"clk": 20, "tck": 7},
    "chains": {
        "u_ingress.u_stage_gate.u_icg": [],
        "u_sub0.u_root_gate.u_icg": [],
        "u_sub0.u_fp_stage.u_fpcmp_gate.u_icg": ["u_sub0.u_root_gate.u_icg"],
        "u_sub1.u_root_gate.u_icg": [],
        "u_sub1.u_fp_stage.u_fpcmp_gate.u_icg": ["u_sub1.u_root_gate.u_icg"],
    },
}

# clk, stage, root 0, fpcmp 0, root 1, fpcmp 1, offered, taken
RUNS = {
    "full": (80, 80, 80, 40, 80, 40, 40, 40),
    "quarter": (80, 60, 70, 10, 50, 10, 10, 10),
    "idle": (80, 0, 0, 0, 0, 0, 0, 0),
}


def log_text(figures, passed=True, descriptors=True, drop=None, extra=None):
    clk, stage, root0, fpcmp0, root1, fpcmp1, offered, taken = figures
    counts = {
        "u_ingress.u_stage_gate": stage,
        "u_sub0.u_root_gate": root0,
        "u_sub0.u_fp_stage.u_fpcmp_gate": fpcmp0,
        "u_sub1.u_root_gate": root1,
        "u_sub1.u_fp_stage.u_fpcmp_gate": fpcmp1,
    }
    if extra:
        counts[extra] = 1
    lines = [f"GATE_EDGES fct_tb.dut.{gate}.u_share_probe {count}" for gate, count in counts.items() if gate != drop]
    lines.append(f"GATE_EDGES fct_tb.dut.u_share_clock {clk}")
    if descriptors:
        lines.append(f"DESCRIPTORS fct_tb.dut.u_ingress.u_share_descriptors offered {offered} taken {taken}")
    if passed:
        lines.append("BENCH PASS")
    return "\n".join(lines) + "\n"


def setup(tmp_path, **changes):
    bits = tmp_path / "bits.json"
    bits.write_text(json.dumps(BITS))
    arguments = []
    for run, figures in RUNS.items():
        log = tmp_path / f"run_{run}.log"
        log.write_text(log_text(figures, **changes.get(run, {})))
        arguments.append(f"{run}={log}")
    return str(bits), arguments


def run(*arguments):
    result = subprocess.run([sys.executable, SHARE, *arguments], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def row(text, first):
    return next(line.split() for line in text.splitlines() if line.startswith(first + " ") or line == first)


# ---- report
def test_open_cycles_per_descriptor(tmp_path):
    bits, arguments = setup(tmp_path)
    code, text = run("--gates", bits, *arguments)
    assert code == 0, text
    assert row(text, "full")[1:] == ["80", "40", "40", "2.000"]
    assert row(text, "quarter")[1:] == ["80", "10", "10", "8.000"]
    assert row(text, "u_root_gate")[1:] == ["2", "2", "160", "2.000", "120", "6.000", "0", "0.000", "3.00"]
    assert row(text, "u_fp_stage.u_fpcmp_gate")[1:] == ["2", "4", "80", "1.000", "20", "1.000", "0", "0.000", "1.00"]
    assert row(text, "u_ingress.u_stage_gate")[1:] == ["1", "3", "80", "2.000", "60", "6.000", "0", "0.000", "3.00"]


def test_bit_weighted_totals(tmp_path):
    bits, arguments = setup(tmp_path)
    code, text = run("--gates", bits, *arguments)
    assert code == 0, text
    # u_sub0: full 2 x 80 + 4 x 40 = 320, quarter 2 x 70 + 4 x 10 = 180
    assert row(text, "u_sub0")[1:] == ["6", "320", "8.000", "180", "18.000", "0", "0.000", "2.25"]
    assert row(text, "clk,")[3:] == ["5", "400", "10.000", "400", "40.000", "400", "5000.000", "-"]


def test_share_figure_still_given(tmp_path):
    bits, arguments = setup(tmp_path)
    code, text = run(bits, arguments[0].split("=", 1)[1], "full")
    assert code == 0, text
    # (5 x 80 + 3 x 80 + 2 x 80 + 4 x 40 + 2 x 80 + 4 x 40) / (20 x 80)
    assert "FIGURE clocked_register_share_full 0.8000" in text.splitlines()


# ---- bad inputs
def test_log_without_descriptor_count_fails(tmp_path):
    bits, arguments = setup(tmp_path, quarter={"descriptors": False})
    code, text = run("--gates", bits, *arguments)
    assert code != 0
    assert "run quarter has no ingress descriptor count" in text


def test_missing_log_fails(tmp_path):
    bits, arguments = setup(tmp_path)
    code, text = run("--gates", bits, *arguments, f"storm={tmp_path / 'run_storm.log'}")
    assert code != 0
    assert "run storm has no log" in text


def test_log_without_a_gate_fails(tmp_path):
    bits, arguments = setup(tmp_path, full={"drop": "u_sub1.u_root_gate"})
    code, text = run("--gates", bits, *arguments)
    assert code != 0
    assert "run full has no edge count for u_sub1.u_root_gate" in text


def test_gate_unknown_to_the_netlist_fails(tmp_path):
    bits, arguments = setup(tmp_path, idle={"extra": "u_sub2.u_root_gate"})
    code, text = run("--gates", bits, *arguments)
    assert code != 0
    assert "run idle counts gates that the netlist lacks: u_sub2.u_root_gate" in text


def test_failed_run_fails(tmp_path):
    bits, arguments = setup(tmp_path, full={"passed": False})
    code, text = run("--gates", bits, *arguments)
    assert code != 0
    assert "run full did not pass" in text


def test_run_argument_without_log_fails(tmp_path):
    bits, _ = setup(tmp_path)
    code, text = run("--gates", bits, "full")
    assert code != 0
    assert "run argument full is not RUN=LOG" in text


def test_no_run_fails(tmp_path):
    bits, _ = setup(tmp_path)
    code, text = run("--gates", bits)
    assert code != 0
    assert "usage" in text
