# ============================================================================
# test_scan_shift.py
# Scan shift check on good and broken netlists
# ============================================================================

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tools", "scan_shift", "scan_shift.py")
SMALL = os.path.join(ROOT, "tests", "cases", "scan_shift_two_chains.v")
BLOCK_TOP = os.path.join(ROOT, "tests", "cases", "scan_shift_block_top.v")
BLOCK = os.path.join(ROOT, "tests", "cases", "scan_shift_block.v")
PLACED = os.path.join(ROOT, "build", "checks", "fct_subtable_place.v")
MODELS = ["tb/models/fct_mem_monitor_pkg.sv", "tb/models/fakeram_256x128.sv"]


def shift(netlist, work, chains, cycles, *options):
    command = [sys.executable, SCRIPT, str(netlist), "--work", str(work), "--chains", str(chains), *options]
    if cycles:
        command += ["--cycles", str(cycles)]
    for model in MODELS:
        command += ["--macro-model", os.path.join(ROOT, model)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def swap_scan_inputs(text):
    return re.sub(r"scan_in\[([01])\]", lambda match: f"scan_in[{1 - int(match.group(1))}]", text)


# ----------------------------------------------------------------------------
# Two short chains
# ----------------------------------------------------------------------------
def test_small_chains_pass(tmp_path):
    code, output = shift(SMALL, tmp_path, 2, 40)
    assert code == 0, output
    assert re.search(r"^\s+0\s+3\s+3\s+1\s+6\s+0$", output, re.M), output
    assert re.search(r"^\s+1\s+2\s+2\s+0\s+4\s+0$", output, re.M), output


def test_cycles_follow_the_longest_chain(tmp_path):
    code, output = shift(SMALL, tmp_path, 2, None)
    assert code == 0, output
    assert "scan-shift: PASS 2 chains, 5 flops, 19 cycles" in output, output


def test_chain_longer_than_the_bench_fails(tmp_path):
    code, output = shift(SMALL, tmp_path, 2, 8)
    assert code == 1, output
    assert "MISS chain 0: 3 flops in the netlist, more than the 8 cycles cover (2)" in output, output
    assert "MISS chain 1:" not in output, output


def replacing(old, new):
    return lambda text: text.replace(old, new)


# Each case edits the two-chain netlist and shifts it for the given cycles,
# or for those of the longest traced chain.
BROKEN = {
    "swapped_inputs_traced": (swap_scan_inputs, None,
                              ["MISS chain 0: traced back over 3 flops, reaches scan_in[1], not scan_in[0]"]),
    "swapped_inputs":        (swap_scan_inputs, 40, ["MISS chain 0:", "bits wrong"]),
    "cut_chain":             (replacing(".SI(chain0_a)", ".SI(1'b0)"), 40, ["MISS chain 0:"]),
    "undriven_chain":        (replacing(".SI(chain1_a)", ".SI()"), 40, ["chain 1: scan_out never known"]),
    "build_failure":         (replacing(".SI(chain0_b));", ".SI(chain0_b)"), 40, ["scan-shift: FAIL iverilog"]),
    "missing_model":         (replacing("BUFx2_ASAP7_75t_L", "BUFx99_ASAP7_75t_L"), 40, ["no model of BUFx99"]),
}


@pytest.mark.parametrize("case", BROKEN)
def test_broken_netlist_fails(tmp_path, case):
    edit, cycles, messages = BROKEN[case]
    text = open(SMALL).read()
    netlist = tmp_path / "broken.v"
    netlist.write_text(edit(text))
    assert netlist.read_text() != text
    code, output = shift(netlist, tmp_path / "run", 2, cycles)
    assert code == 1, output
    assert all(message in output for message in messages), output


def test_missing_netlist_writes_fail_line(tmp_path):
    result = tmp_path / "own" / "result.txt"
    code, output = shift(tmp_path / "none.v", tmp_path / "run", 2, None, "--result", str(result))
    assert code == 1 and "cannot read" in output, output
    assert result.read_text().startswith("FAIL fct_subtable:own_scan_shift:chains not run: netlist"), output


# ----------------------------------------------------------------------------
# Block copies under a top
# ----------------------------------------------------------------------------
def shift_blocks(tmp_path, top, block, *clocks):
    result = tmp_path / "result.txt"
    options = ["--block", str(block), "--key", "fct:own_scan_shift:chains", "--result", str(result)]
    for clock in clocks:
        options += ["--clock", clock]
    code, output = shift(top, tmp_path / "run", 3, None, *options)
    return code, output, result.read_text() if result.exists() else ""


def test_block_copies_pass(tmp_path):
    code, output, line = shift_blocks(tmp_path, BLOCK_TOP, BLOCK, "clk", "mgmt_clk")
    assert code == 0, output
    assert re.search(r"^\s+0\s+2\s+2\s+0\s+4\s+0$", output, re.M), output
    assert re.search(r"^\s+2\s+3\s+3\s+1\s+6\s+0$", output, re.M), output
    assert line.startswith("PASS fct:own_scan_shift:chains 3 of 3 chains shifted, 0 of 14 bits wrong, "
                           "7 of 7 scan flops chained, longest 3 traced in 19 cycles"), line


def test_second_clock_missing_fails(tmp_path):
    code, output, line = shift_blocks(tmp_path, BLOCK_TOP, BLOCK)
    assert code == 1, output
    assert "chain 2: scan_out never known" in output, output
    assert line.startswith("FAIL fct:own_scan_shift:chains 2 of 3 chains"), line


def test_flop_off_the_chain_fails(tmp_path):
    block = tmp_path / "block_spare.v"
    block.write_text(open(BLOCK).read().replace(
        "endmodule",
        " SDFHx1_ASAP7_75t_L spare (.CLK(clk),\n    .D(data_in),\n    .QN(),\n    .SE(scan_en),\n"
        "    .SI(1'b0));\nendmodule"))
    code, output, line = shift_blocks(tmp_path, BLOCK_TOP, block, "clk", "mgmt_clk")
    assert code == 1, output
    assert "MISS 7 flops on the chains, 9 scan flops in the netlists" in output, output
    assert line.startswith("FAIL "), line


def test_block_not_instantiated_fails(tmp_path):
    block = tmp_path / "other_block.v"
    block.write_text(open(BLOCK).read().replace("module shift_block", "module other_block"))
    code, output, line = shift_blocks(tmp_path, BLOCK_TOP, block, "clk", "mgmt_clk")
    assert code == 1 and "no instance of the block other_block" in output, output
    assert line.startswith("FAIL fct:own_scan_shift:chains not run"), line


# ----------------------------------------------------------------------------
# A chain beyond the old partition bench
# ----------------------------------------------------------------------------
# One chain of 400 flops behind an input and an output buffer, longer than
# the 333 flops that a bench of 1000 cycles covers.
def long_chain(path, flops):
    lines = ["module long_chain (clk, scan_en, data_in, scan_in, scan_out);",
             " input clk;", " input scan_en;", " input data_in;", " input [0:0] scan_in;",
             " output [0:0] scan_out;", " wire link_0;"]
    lines += [f" wire link_{index + 1};" for index in range(flops)]
    lines.append(" BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]), .Y(link_0));")
    for index in range(flops):
        lines.append(f" SDFHx1_ASAP7_75t_R flop_{index} (.CLK(clk), .D(data_in), .QN(link_{index + 1}), "
                     f".SE(scan_en), .SI(link_{index}));")
    lines += [f" BUFx2_ASAP7_75t_R out_buffer (.A(link_{flops}), .Y(scan_out[0]));", "endmodule", ""]
    path.write_text("\n".join(lines))
    return path


def test_long_chain_sets_the_cycles(tmp_path):
    netlist = long_chain(tmp_path / "long_chain.v", 400)
    code, output = shift(netlist, tmp_path / "run", 1, None)
    assert code == 0, output
    assert re.search(r"^\s+0\s+400\s+400\s+0\s+800\s+0$", output, re.M), output
    assert "1210 cycles" in output, output


def test_long_chain_beyond_a_fixed_bench_fails(tmp_path):
    netlist = long_chain(tmp_path / "long_chain.v", 400)
    code, output = shift(netlist, tmp_path / "run", 1, 1000)
    assert code == 1, output
    assert "MISS chain 0: 400 flops in the netlist, more than the 1000 cycles cover (333)" in output, output


# ----------------------------------------------------------------------------
# Placed partition
# ----------------------------------------------------------------------------
@pytest.mark.skipif(not os.path.exists(PLACED),
                    reason="no placed netlist; make scan-shift writes build/checks/fct_subtable_place.v")
def test_placed_swapped_inputs_fail(tmp_path):
    netlist = tmp_path / "placed_swapped.v"
    netlist.write_text(swap_scan_inputs(open(PLACED).read()))
    code, output = shift(netlist, tmp_path / "run", 8, 850)
    assert code == 1, output
    assert "MISS chain 0:" in output and "MISS chain 1:" in output, output
    assert "MISS chain 2:" not in output, output
