#!/usr/bin/env python3
# ============================================================================
# mbist_tap.py
# MBIST through the TAP on the final netlists
# ============================================================================

import argparse
import os
import sys
import time

TOOLS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(TOOLS, "scan_shift"))
sys.path.insert(0, TOOLS)
import own_check  # noqa: E402
import scan_shift  # noqa: E402
from own_check import Miss  # noqa: E402

BENCH = os.path.join(TOOLS, "gls", "fct_mbist_tap_tb.sv")
MACROS = 40
SUB_BANKS = 9
SUBTABLES = 4
IDCODE = 0x1FC70001
BENCH_PORTS = ("tck", "trst_n", "tms", "tdi", "tdo", "mgmt_clk", "rst_n", "mgmt_rst_n")


def memory_name(index):
    if index < SUBTABLES * SUB_BANKS:
        return f"u_sub{index // SUB_BANKS} memory {index % SUB_BANKS}"
    return f"FIFO macro {index - SUBTABLES * SUB_BANKS}"


def memories(bits):
    return ", ".join(memory_name(index) for index in range(MACROS) if bits >> index & 1) or "none"


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
# Status words are the MBIST data register as captured, bit 0 the start level,
# bit 1 done, bit 2 any fail, bits 45:6 one per memory.
def judge(lines):
    misses = []
    found = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "GLS":
            if fields[1] == "MISS":
                misses.append(" ".join(fields[2:]))
            elif fields[1] not in found:
                found[fields[1]] = fields[2:]

    def field(name, index=0):
        if name not in found or len(found[name]) <= index:
            raise Miss(f"the bench printed no {name} line")
        return found[name][index]

    def status(name):
        try:
            return int(field(name), 16)
        except ValueError:
            raise Miss(f"{name} status {field(name)} is not hexadecimal")

    if "TIMEOUT" in found:
        raise Miss(f"done never read within {field('TIMEOUT')} us of the start")
    if "END" not in found:
        raise Miss("the bench did not reach its end")
    if field("MACROS") != str(MACROS) or field("MACROS", 1) != "unknown=0":
        misses.append(f"macros {' '.join(found['MACROS'])}, expected {MACROS} unknown=0")
    if field("IDCODE") != f"{IDCODE:08x}":
        misses.append(f"IDCODE {field('IDCODE')}, expected {IDCODE:08x}")
    if not field("IR").endswith("01"):
        misses.append(f"instruction register captured {field('IR')}, expected ..01")

    start, done, release = status("START"), status("DONE"), status("RELEASE")
    if start & 0x3:
        misses.append(f"start and done read {start & 0x3:02b} before the start")
    fail_bits = done >> 6
    if done & 0x3 != 0x3 or done & 0x38:
        misses.append(f"status {done:012x} at done, expected start and done set and bits 5:3 clear")
    if bool(done & 0x4) != bool(fail_bits):
        misses.append(f"fail bit {done >> 2 & 1} against per-memory bits {fail_bits:010x}")
    if release & 0x3 != 0x2 or release >> 6 != fail_bits:
        misses.append(f"status {release:012x} after the start level fell, expected done and "
                      f"fail bits {fail_bits:010x} held")
    try:
        cycles = int(field("DONE", 1).split("=")[1])
    except (IndexError, ValueError):
        raise Miss(f"DONE line {' '.join(found['DONE'])} has no cycle count")
    return fail_bits, cycles, misses


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def build(args):
    top = scan_shift.read_netlist(args.netlist)
    module, text, ports, _, _, _ = top
    if module != "fct":
        raise Miss(f"netlist: top module {module}, expected fct")
    for port in BENCH_PORTS:
        if port not in ports:
            raise Miss(f"netlist: port {port} missing")
    if scan_shift.count_instances(text, "fct_subtable") and not args.block:
        raise Miss("netlist: fct instantiates fct_subtable and no block netlist is given")
    models = scan_shift.cell_models(args.flow_home)
    sources, _ = scan_shift.simulation_sources(top, args.block, args.work, models, args.macro_model)
    image = os.path.join(args.work, "mbist_tap.vvp")
    own_check.run(["iverilog", "-g2012", "-I", os.path.dirname(BENCH), "-o", image, "-s", "fct_mbist_tap_tb",
                   *args.macro_model, *sources, BENCH], os.path.join(args.work, "build.log"), args.timeout)
    return image


def parse_fault(text):
    try:
        fault = [int(value) for value in text.split(":")]
    except ValueError:
        fault = []
    if len(fault) != 3 or not 0 <= fault[0] < MACROS or fault[2] not in (0, 1):
        raise Miss(f"--fault {text}: expected MACRO:BIT:VALUE with MACRO below {MACROS}")
    return fault


# A clean run passes with no memory failing. A run with a fault passes when
# the faulty memory, and no other, is reported.
def verdict(fail_bits, misses, cycles, fault):
    figure = (f"done read {cycles} clk cycles after the start, fail bits {fail_bits:010x} "
              f"({memories(fail_bits)} failing), {len(misses)} TAP misses")
    if not fault:
        return ("FAIL" if misses or fail_bits else "PASS"), figure + " (done, every fail bit 0)"
    figure = (f"fault in {memory_name(fault[0])}, bit {fault[1]} stuck at {fault[2]}, "
              f"{'reported' if fail_bits >> fault[0] & 1 else 'not reported'}; " + figure +
              " (that memory alone failing)")
    return ("FAIL" if misses or fail_bits != 1 << fault[0] else "PASS"), figure


def mbist(args):
    start = time.time()
    fault = parse_fault(args.fault) if args.fault else None

    log = args.log
    if not log:
        os.makedirs(args.work, exist_ok=True)
        image = build(args)
        log = os.path.join(args.work, "fault.log" if fault else "simulation.log")
        plusargs = []
        if fault:
            plusargs = [f"+fault_macro={fault[0]}", f"+fault_bit={fault[1]}", f"+fault_value={fault[2]}"]
        own_check.run(["vvp", "-n", image, *plusargs], log, args.timeout)
    lines = own_check.read_text(log, "log").splitlines()
    fail_bits, cycles, misses = judge(lines)

    for line in lines:
        if line.startswith("GLS") and not line.startswith("GLS POLL"):
            print(line)
    for miss in misses:
        print(f"mbist-tap: MISS {miss}")
    if fault:
        seen = "reported" if fail_bits >> fault[0] & 1 else "not reported"
        print(f"mbist-tap: fault in {memory_name(fault[0])} {seen}")
    result, figure = verdict(fail_bits, misses, cycles, fault)
    print(f"mbist-tap: {result} {time.time() - start:.0f} s, log {log}")
    return result, figure


def main():
    parser = argparse.ArgumentParser(description="run MBIST through the TAP on the top's netlist")
    scan_shift.add_netlist_arguments(parser, "top")
    parser.add_argument("--fault", help="MACRO:BIT:VALUE, a read bit of one memory stuck at VALUE")
    parser.add_argument("--log", help="judge this simulation log instead of building and running")
    own_check.add_run_arguments(parser, 3600, "fct:own_mbist_tap:run, or :fault")
    args = parser.parse_args()
    key = "fct:own_mbist_tap:fault" if args.fault else "fct:own_mbist_tap:run"
    return own_check.run_check("mbist-tap", args, key, mbist)


if __name__ == "__main__":
    sys.exit(main())
