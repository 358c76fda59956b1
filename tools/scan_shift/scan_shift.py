#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain shift simulation of a placed netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time

CELL_DIR = "platforms/asap7/verilog/stdcell"
CELL_SUFFIX = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL)\b")

# Flop and latch outputs get this delay in ns, against a 10 ns shift clock.
# With zero-delay models a flop behind a clock gate or a clock buffer fires
# delta cycles after an ungated one, and could sample its neighbour's new
# value. Clock gates and buffers keep zero delay.
STATE_DELAY_NS = 1
STATE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s+\S+\s*\(", re.M)


class Miss(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path, scan_ports=True):
    try:
        text = open(path).read()
    except OSError as error:
        raise Miss(f"netlist: cannot read {path} ({error})")
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise Miss(f"netlist: {len(modules)} modules in {path}, expected one")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        size = 1
        if width:
            high, low = map(int, width[1:-1].split(":"))
            size = high - low + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    needed = ("clk", "scan_en", "scan_in", "scan_out") if scan_ports else ()
    for name in needed:
        if name not in ports:
            raise Miss(f"netlist: port {name} missing in {path}")
    cells = sorted(set(CELL_SUFFIX.findall(text)))
    macros = sorted(set(re.findall(r"^\s*(fake\w+)\s+\S", text, re.M)))
    flops = len(SCAN_FLOP.findall(text))
    return modules[0], text, ports, cells, macros, flops


def count_instances(text, module):
    return len(re.findall(rf"^\s*{module}\s+\S+\s*\(", text, re.M))


# ----------------------------------------------------------------------------
# Cell wrappers
# ----------------------------------------------------------------------------
# Every cell of the netlist is renamed to NAME_VT_sim and mapped onto the
# kit's RVT model, which is the only flavour the platform ships as Verilog.
# The timing flavour does not change the function. The platform's dff.v
# redefines the plain flops for Verilator, so the first definition in file
# order, the kit's own, is taken.
def read_cell_models(cell_dir):
    models = {}
    for name in sorted(os.listdir(cell_dir)):
        if not name.endswith(".v"):
            continue
        text = open(os.path.join(cell_dir, name)).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            module, body = match.group(1), match.group(3)
            if module in models:
                continue
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in match.group(2).split(",") if port.strip()]
            models[module] = (os.path.join(cell_dir, name), order, directions)
    return models


def write_wrappers(cells, models, path):
    files = set()
    lines = ["`timescale 1ns/10ps", ""]
    for base, flavour in cells:
        name = f"{base}_ASAP7_75t_{flavour}_sim"
        model = f"{base}_ASAP7_75t_R"
        if model not in models:
            if base.startswith(("TAPCELL", "FILLER", "DECAP")):
                lines += [f"module {name} ();", "endmodule", ""]
                continue
            raise Miss(f"cells: no model of {base}_ASAP7_75t_{flavour} in the kit's RVT Verilog")
        source, order, directions = models[model]
        files.add(source)
        delay = f"#{STATE_DELAY_NS} " if STATE_CELLS.match(base) else ""
        lines.append(f"module {name} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        outputs = [port for port in order if directions[port] == "output"]
        for port in outputs:
            lines.append(f"  wire {port}_cell;")
        connections = ", ".join(
            f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in order)
        lines.append(f"  {model} u_cell ({connections});")
        for port in outputs:
            lines.append(f"  assign {delay}{port} = {port}_cell;")
        lines += ["endmodule", ""]
    open(path, "w").write("\n".join(lines))
    return sorted(files)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_bench(module, ports, clocks, cycles, seed, path):
    chains = ports["scan_in"][1]
    random.seed(seed)
    pattern = [random.getrandbits(chains) for _ in range(cycles)]
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    for name, (direction, size) in sorted(ports.items()):
        width = f"[{size - 1}:0] " if size > 1 else ""
        kind = "wire" if direction == "output" else "reg"
        lines.append(f"  {kind} {width}{name};")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines.append(f"  {module} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  initial begin")
    for index, value in enumerate(pattern):
        lines.append(f"    pattern[{index}] = {chains}'h{value:x};")
    for name, (direction, size) in sorted(ports.items()):
        if direction == "input" and name not in ("scan_en", "scan_in", *clocks):
            lines.append(f"    {name} = {1 if name.endswith('rst_n') else 0};")
    lines += [
        "    scan_en = 1;",
        *(f"    {clock} = 0;" for clock in clocks),
        "    scan_in = pattern[0];",
        "    #5;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #4 $display(\"SHIFT %0d %b %b\", cycle, scan_in, scan_out);",
        "      #1 " + " ".join(f"{clock} = 1;" for clock in clocks),
        "      #5 " + " ".join(f"{clock} = 0;" for clock in clocks),
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")
    return chains


# ----------------------------------------------------------------------------
# Stream analysis
# ----------------------------------------------------------------------------
# Line "SHIFT n in out" holds scan_in as driven before edge n+1 and scan_out
# as seen after edge n, both MSB first. A chain of L flops shows the bit of
# cycle t after edge t + L, inverted when L is odd.
def analyse(log_lines, chains, cycles):
    inputs, outputs = [], []
    for line in log_lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "SHIFT":
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
    if "SHIFT DONE" not in (line.strip() for line in log_lines) or len(outputs) != cycles:
        raise Miss(f"simulation: {len(outputs)} of {cycles} cycles logged, or no end line")
    results, misses = [], []
    for chain in range(chains):
        stream = [out[chain] for out in outputs]
        fed = [value[chain] for value in inputs]
        known = [index for index, bit in enumerate(stream) if bit in "01"]
        if not known:
            misses.append(f"chain {chain}: scan_out never known in {cycles} cycles")
            continue
        length = known[0]
        if 3 * length > cycles:
            misses.append(f"chain {chain}: {length} flops, {cycles} cycles cannot shift 2x that through")
            continue
        unknown = [index for index in range(length, cycles) if stream[index] not in "01"]
        if unknown:
            misses.append(f"chain {chain}: scan_out {stream[unknown[0]]} at cycle {unknown[0]} after the fill")
        parity = length % 2
        wrong = [index for index in range(length, 3 * length)
                 if int(stream[index]) != int(fed[index - length]) ^ parity]
        if wrong:
            misses.append(f"chain {chain}: {len(wrong)} of {2 * length} bits wrong, "
                          f"first at cycle {wrong[0]} (inversion {parity})")
        results.append((chain, length, parity, len(wrong)))
    return results, misses


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Miss(f"{command[0]}: timeout after {timeout} s, see {log}")
    except OSError as error:
        raise Miss(f"{command[0]}: cannot run ({error})")
    if result.returncode != 0:
        tail = open(log).read().strip().splitlines()[-5:]
        raise Miss(f"{command[0]}: exit {result.returncode}, see {log}: " + " | ".join(tail))


def record(path, verdict, key, figure):
    line = f"{verdict} {key} {figure}"
    print(line)
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "a") as result:
            result.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="shift patterns through every scan chain of a netlist")
    parser.add_argument("netlist", help="netlist of the level whose scan ports are driven")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the level instantiates")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--macro-model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--clock", action="append", default=[], help="clock port pulsed on every shift (default clk)")
    parser.add_argument("--chains", type=int, default=8, help="expected number of chains")
    parser.add_argument("--cycles", type=int, default=1800, help="shift cycles, at least 3x the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--key", default="fct_subtable:own_scan_shift:chains", help="key of the result line")
    parser.add_argument("--result", help="file that the result line is appended to")
    args = parser.parse_args()
    clocks = args.clock or ["clk"]

    start = time.time()
    try:
        os.makedirs(args.work, exist_ok=True)
        module, text, ports, cells, macros, flops = read_netlist(args.netlist)
        if ports["scan_in"][1] != args.chains or ports["scan_out"][1] != args.chains:
            raise Miss(f"netlist: scan ports of {ports['scan_in'][1]} and {ports['scan_out'][1]} bits, "
                       f"expected {args.chains}")
        for clock in clocks:
            if ports.get(clock, ("", 0))[0] != "input":
                raise Miss(f"netlist: clock {clock} is not an input of {module}")

        # ---- run-time netlists with renamed cells
        netlists = []
        cell_set = set(cells)
        macro_set = set(macros)
        for index, path in enumerate([args.netlist, *args.block]):
            if index:
                block, block_text, _, block_cells, block_macros, block_flops = read_netlist(path, False)
                copies = count_instances(text, block)
                if not copies:
                    raise Miss(f"netlist: {module} has no instance of the block {block}")
                flops += copies * block_flops
                cell_set.update(block_cells)
                macro_set.update(block_macros)
            else:
                block_text = text
            netlist = os.path.join(args.work, f"netlist_sim_{index}.v" if index else "netlist_sim.v")
            open(netlist, "w").write("`timescale 1ns/10ps\n" + CELL_SUFFIX.sub(r"\1_ASAP7_75t_\2_sim", block_text))
            netlists.append(netlist)

        # ---- wrappers, bench
        cell_dir = os.path.join(args.flow_home, CELL_DIR)
        models = read_cell_models(cell_dir)
        if not models:
            raise Miss(f"cells: no models in {cell_dir}")
        wrappers = os.path.join(args.work, "cells_sim.v")
        cell_files = write_wrappers(sorted(cell_set), models, wrappers)
        known_macros = {os.path.splitext(os.path.basename(path))[0] for path in args.macro_model}
        for macro in sorted(macro_set):
            if macro not in known_macros:
                raise Miss(f"macros: no model given for {macro}")
        bench = os.path.join(args.work, "scan_shift_tb.v")
        chains = write_bench(module, ports, clocks, args.cycles, args.seed, bench)

        # ---- build and simulate
        image = os.path.join(args.work, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", *args.macro_model,
             *cell_files, wrappers, *netlists, bench], os.path.join(args.work, "build.log"), args.timeout)
        simulation_log = os.path.join(args.work, "simulation.log")
        run(["vvp", "-n", image], simulation_log, args.timeout)
        results, misses = analyse(open(simulation_log).read().splitlines(), chains, args.cycles)
    except Miss as miss:
        print(f"scan-shift: FAIL {miss}")
        record(args.result, "FAIL", args.key, f"not run: {miss}")
        return 1

    print(f"{'chain':>5}  {'flops':>5}  {'inversion':>9}  {'bits':>5}  {'wrong':>5}")
    for chain, length, parity, wrong in results:
        print(f"{chain:>5}  {length:>5}  {parity:>9}  {2 * length:>5}  {wrong:>5}")

    # Every scan flop of the netlists must sit on a chain, so a flop that
    # stitching skipped shows as a difference of the sums.
    chained = sum(result[1] for result in results)
    if chained != flops:
        misses.append(f"{chained} flops on the chains, {flops} scan flops in the netlists")
    for miss in misses:
        print(f"scan-shift: MISS {miss}")
    seconds = time.time() - start
    verdict = "FAIL" if misses else "PASS"
    bits = sum(2 * result[1] for result in results)
    wrong = sum(result[3] for result in results)
    longest = max((result[1] for result in results), default=0)
    print(f"scan-shift: {verdict} {len(results)} chains, {chained} flops, "
          f"{args.cycles} cycles, {seconds:.0f} s")
    record(args.result, verdict,
           args.key, f"{len(results)} of {chains} chains shifted, {wrong} of {bits} bits wrong, "
           f"{chained} of {flops} scan flops chained, longest {longest}, {len(misses)} misses "
           f"(every chain, 0 wrong bits, every scan flop)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
