# ============================================================================
# test_xcheck.py
# Four-state reset check on broken design copies
# ============================================================================

import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tools", "xcheck", "xcheck.py")
BRIDGE = "rtl/fct_reg_bridge.sv"


def xcheck(work, *options):
    command = [sys.executable, SCRIPT, "--root", ROOT, "--work", str(work), "--timeout", "300", *options]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_ack_without_reset_fails(tmp_path):
    text = open(os.path.join(ROOT, BRIDGE)).read()
    reset = "if (!mgmt_rst_n) begin"
    ack_low = "reg_ack <= 1'b0;"
    position = text.index(reset)
    assert text.index(ack_low, position) < text.index("end else", position)
    mutant = text[:position] + text[position:].replace(ack_low, "", 1)
    copy = tmp_path / "fct_reg_bridge.sv"
    copy.write_text(mutant)

    result = tmp_path / "result.txt"
    code, output = xcheck(tmp_path / "run", "--replace", f"{BRIDGE}={copy}", "--result", str(result))
    assert code == 1, output
    assert re.search(r"^XCHECK MISS [\d.]+ ns reg_ack ", output, re.M), output
    assert "xcheck: FAIL" in output, output
    assert result.read_text().startswith("FAIL fct:own_xcheck:reset "), output


def test_undriven_output_fails(tmp_path):
    wrapper = tmp_path / "fct_open_tdo.sv"
    wrapper.write_text(
        "module fct_open_tdo import fct_pkg::*; (\n"
        "  input logic clk, rst_n, desc_valid, input logic [KEY_W-1:0] desc_key,\n"
        "  input logic [LEN_W-1:0] desc_len, input logic [TS_W-1:0] desc_ts,\n"
        "  input logic [FLAGS_W-1:0] desc_flags, output logic exp_tvalid, input logic exp_tready,\n"
        "  output logic [RECORD_W-1:0] exp_tdata, output logic exp_tlast,\n"
        "  input logic mgmt_clk, mgmt_rst_n, reg_req, reg_we, input logic [15:0] reg_addr,\n"
        "  input logic [31:0] reg_wdata, output logic reg_ack, output logic [31:0] reg_rdata,\n"
        "  input logic tck, trst_n, tms, tdi, output wire tdo, input logic scan_en,\n"
        "  input logic [SCAN_CHAINS-1:0] scan_in, output logic [SCAN_CHAINS-1:0] scan_out);\n"
        "  fct u_fct (.clk, .rst_n, .desc_valid, .desc_key, .desc_len, .desc_ts, .desc_flags,\n"
        "    .exp_tvalid, .exp_tready, .exp_tdata, .exp_tlast, .mgmt_clk, .mgmt_rst_n, .reg_req,\n"
        "    .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .tck, .trst_n, .tms, .tdi,\n"
        "    .tdo (), .scan_en, .scan_in, .scan_out);\n"
        "endmodule\n")

    code, output = xcheck(tmp_path / "run", "--extra", str(wrapper), "--dut", "fct_open_tdo")
    assert code == 1, output
    assert re.search(r"^XCHECK MISS [\d.]+ ns tdo unknown", output, re.M), output


def test_build_failure_fails(tmp_path):
    copy = tmp_path / "fct_reg_bridge.sv"
    copy.write_text(open(os.path.join(ROOT, BRIDGE)).read().replace("endmodule", ""))
    code, output = xcheck(tmp_path / "run", "--replace", f"{BRIDGE}={copy}")
    assert code == 1 and "xcheck: FAIL iverilog" in output, output


def test_missing_source_fails(tmp_path):
    result = tmp_path / "own" / "result.txt"
    code, output = xcheck(tmp_path / "run", "--replace", f"{BRIDGE}={tmp_path / 'none.sv'}", "--result", str(result))
    assert code == 1 and "cannot read" in output, output
    assert result.read_text().startswith("FAIL fct:own_xcheck:reset not run: design: cannot read"), output


def test_design_option_names_the_sources(tmp_path):
    design = json.load(open(os.path.join(ROOT, "designs", "fct.json")))
    design["files"] = [name.replace("rtl/", "build/eco/src/rtl/") if name == BRIDGE else name
                       for name in design["files"]]
    (tmp_path / "eco.json").write_text(json.dumps(design))
    result = tmp_path / "own" / "result.txt"
    code, output = xcheck(tmp_path / "run", "--design", str(tmp_path / "eco.json"),
                          "--key", "fct_eco1:own_xcheck:reset", "--result", str(result))
    assert code == 1, output
    assert result.read_text().startswith("FAIL fct_eco1:own_xcheck:reset not run: design: cannot read "
                                         f"{ROOT}/build/eco/src/rtl/fct_reg_bridge.sv"), output


def test_clean_design_passes(tmp_path):
    result = tmp_path / "result.txt"
    code, output = xcheck(tmp_path / "run", "--result", str(result))
    assert code == 0, output
    assert result.read_text().startswith("PASS fct:own_xcheck:reset 0 misses over "), output


# ----------------------------------------------------------------------------
# Netlist mode
# ----------------------------------------------------------------------------
CASES = os.path.join(ROOT, "tests", "cases")


def test_missing_netlist_fails(tmp_path):
    result = tmp_path / "own" / "result.txt"
    code, output = xcheck(tmp_path / "run", "--netlist", str(tmp_path / "none.v"), "--result", str(result))
    assert code == 1 and "cannot read" in output, output
    assert result.read_text().startswith("FAIL fct:own_xcheck:netlist not run: netlist: cannot read"), output


def test_netlist_of_another_module_fails(tmp_path):
    code, output = xcheck(tmp_path / "run", "--netlist", os.path.join(CASES, "scan_shift_two_chains.v"))
    assert code == 1 and "top module two_chains, expected fct" in output, output


def test_block_not_instantiated_fails(tmp_path):
    code, output = xcheck(tmp_path / "run", "--netlist", os.path.join(CASES, "scan_shift_block_top.v"),
                          "--dut", "block_top", "--block", os.path.join(CASES, "scan_shift_two_chains.v"))
    assert code == 1 and "block_top has no instance of the block two_chains" in output, output
