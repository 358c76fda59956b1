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

import scan_shift  # noqa: E402

BENCH = os.path.join(TOOLS, "gls", "fct_mbist_tap_tb.sv")
MACROS = 40
SUB_BANKS = 9
SUBTABLES = 4
IDCODE = 0x1FC70001
BENCH_PORTS = ("tck", "trst_n", "tms", "tdi", "tdo", "mgmt_clk", "rst_n", "mgmt_rst_n")


class Miss(Exception):
    pass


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
def record(path, verdict, key, figure):
    line = f"{verdict} {key} {figure}"
    print(line)
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "a") as result:
            result.write(line + "\n")


def build(args):
    module, text, ports, cells, macros, _ = scan_shift.read_netlist(args.netlist)
    if module != "fct":
        raise Miss(f"netlist: top module {module}, expected fct")
    for port in BENCH_PORTS:
        if port not in ports:
            raise Miss(f"netlist: port {port} missing")
    cell_set, macro_set = set(cells), set(macros)
    netlists = []
    for index, path in enumerate([args.netlist, *args.block]):
        if index:
            block, block_text, _, block_cells, block_macros, _ = scan_shift.read_netlist(path, False)
            if not scan_shift.count_instances(text, block):
                raise Miss(f"netlist: fct has no instance of the block {block}")
            cell_set.update(block_cells)
            macro_set.update(block_macros)
        else:
            block_text = text
        netlist = os.path.join(args.work, f"netlist_sim_{index}.v")
        open(netlist, "w").write("`timescale 1ns/10ps\n" +
                                 scan_shift.CELL_SUFFIX.sub(r"\1_ASAP7_75t_\2_sim", block_text))
        netlists.append(netlist)
    if scan_shift.count_instances(text, "fct_subtable") and not args.block:
        raise Miss("netlist: fct instantiates fct_subtable and no block netlist is given")

    cell_dir = os.path.join(args.flow_home, scan_shift.CELL_DIR)
    models = scan_shift.read_cell_models(cell_dir)
    if not models:
        raise Miss(f"cells: no models in {cell_dir}")
    wrappers = os.path.join(args.work, "cells_sim.v")
    cell_files = scan_shift.write_wrappers(sorted(cell_set), models, wrappers)
    known = {os.path.splitext(os.path.basename(path))[0] for path in args.macro_model}
    for macro in sorted(macro_set):
        if macro not in known:
            raise Miss(f"macros: no model given for {macro}")

    image = os.path.join(args.work, "mbist_tap.vvp")
    scan_shift.run(["iverilog", "-g2012", "-o", image, "-s", "fct_mbist_tap_tb", *args.macro_model,
                    *cell_files, wrappers, *netlists, BENCH], os.path.join(args.work, "build.log"), args.timeout)
    return image


def main():
    parser = argparse.ArgumentParser(description="run MBIST through the TAP on the top's netlist")
    parser.add_argument("netlist", help="netlist of the top")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the top instantiates")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--macro-model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--fault", help="MACRO:BIT:VALUE, a read bit of one memory stuck at VALUE")
    parser.add_argument("--log", help="judge this simulation log instead of building and running")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--key", default="fct:own_mbist_tap:run", help="key of the result line")
    parser.add_argument("--result", help="file that the result line is appended to")
    args = parser.parse_args()

    start = time.time()
    fault = None
    try:
        if args.fault:
            try:
                fault = [int(value) for value in args.fault.split(":")]
            except ValueError:
                fault = []
            if len(fault) != 3 or not 0 <= fault[0] < MACROS or fault[2] not in (0, 1):
                raise Miss(f"--fault {args.fault}: expected MACRO:BIT:VALUE with MACRO below {MACROS}")
        log = args.log
        if not log:
            os.makedirs(args.work, exist_ok=True)
            image = build(args)
            log = os.path.join(args.work, "fault.log" if fault else "simulation.log")
            plusargs = []
            if fault:
                plusargs = [f"+fault_macro={fault[0]}", f"+fault_bit={fault[1]}", f"+fault_value={fault[2]}"]
            scan_shift.run(["vvp", "-n", image, *plusargs], log, args.timeout)
        try:
            lines = open(log).read().splitlines()
        except OSError as error:
            raise Miss(f"log: cannot read {log} ({error})")
        fail_bits, cycles, misses = judge(lines)
    except (Miss, scan_shift.Miss) as miss:
        print(f"mbist-tap: FAIL {miss}")
        record(args.result, "FAIL", args.key, f"not run: {miss}")
        return 1

    for line in lines:
        if line.startswith("GLS") and not line.startswith("GLS POLL"):
            print(line)
    for miss in misses:
        print(f"mbist-tap: MISS {miss}")
    if fault:
        seen = "reported" if fail_bits >> fault[0] & 1 else "not reported"
        print(f"mbist-tap: fault in {memory_name(fault[0])} {seen}")
    verdict = "FAIL" if misses or fail_bits else "PASS"
    print(f"mbist-tap: {verdict} {time.time() - start:.0f} s, log {log}")
    figure = (f"done read {cycles} clk cycles after the start, fail bits {fail_bits:010x} ({memories(fail_bits)} failing), "
              f"{len(misses)} TAP misses (done, every fail bit 0)")
    if fault:
        figure += f", fault injected in {memory_name(fault[0])}"
    record(args.result, verdict, args.key, figure)
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
