#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain shift simulation of a placed netlist
# ============================================================================

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import own_check  # noqa: E402
from own_check import Miss  # noqa: E402

CELL_DIR = "platforms/asap7/verilog/stdcell"
CELL_SUFFIX = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL)\b")

# Flop and latch outputs get this delay in ns, against a 10 ns shift clock.
# With zero-delay models a flop behind a clock gate or a clock buffer fires
# delta cycles after an ungated one, and could sample its neighbour's new
# value. Clock gates and buffers keep zero delay.
STATE_DELAY_NS = 1
STATE_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s+\S+\s*\(", re.M)

# A chain of L flops needs 3L shift cycles, to fill it and then compare 2L
# bits. The bench runs this many cycles beyond that for the longest chain.
SPARE_CYCLES = 10

KEY = "fct_subtable:own_scan_shift:chains"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path, scan_ports=True):
    text = own_check.read_text(path, "netlist")
    module = own_check.only_module(text, path, "netlist")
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
    return module, text, ports, cells, macros, flops


def count_instances(text, module):
    return len(re.findall(rf"^\s*{module}\s+\S+\s*\(", text, re.M))


# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# Connections are read bit by bit, MSB first as written. An escaped name
# loses its backslash, and an unconnected pin reads as an empty name.
NAME = r"\\\S+|[A-Za-z_][\w$]*"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
INSTANCE = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def expand(expression, buses):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [bit for part in expression[1:-1].split(",") for bit in expand(part, buses)]
    match = re.fullmatch(rf"({NAME})\s*\[(\d+)(?::(\d+))?\]", expression)
    if match and not match.group(1).startswith("\\"):
        high = int(match.group(2))
        low = high if match.group(3) is None else int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if match:
        return [f"1'b{bit}" for bit in match.group(2).replace("_", "")][-int(match.group(1)):]
    name = plain(expression)
    if name in buses:
        high, low = buses[name]
        return expand(f"{name}[{high}:{low}]", {})
    return [name]


def connections(text, models, blocks):
    """Ports, the driver of every net and the pins of every instance of a netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    ports, buses, drivers, instances = {}, {}, {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith(("module", "endmodule")) or not statement:
            continue
        match = DECLARATION.match(statement)
        if match:
            for name in match.group(4).split(","):
                name = plain(name)
                if match.group(2):
                    buses[name] = (int(match.group(2)), int(match.group(3)))
                if match.group(1) in ("input", "output"):
                    ports[name] = match.group(1)
            continue
        if statement.startswith("assign"):
            target, _, source = statement[6:].partition("=")
            for bit, driver in zip(expand(target, buses), expand(source, buses)):
                drivers[bit] = ("assign", "", driver)
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name = match.group(1), plain(match.group(2))
        pins = {pin: expand(value, buses) for pin, value in PIN.findall(match.group(3))}
        instances[name] = (cell, pins)
        base = CELL_SUFFIX.match(cell)
        model = models.get(f"{base.group(1)}_ASAP7_75t_R") if base else None
        if model:
            outputs = [port for port, direction in model[2].items() if direction == "output"]
        elif cell in blocks:
            outputs = blocks[cell]["outputs"]
        else:
            continue
        for pin in outputs:
            for bit in pins.get(pin, []):
                drivers[bit] = (name, pin, "")
    return ports, buses, drivers, instances


def port_bits(name, buses):
    if name not in buses:
        return [name]
    high, low = buses[name]
    return [f"{name}[{index}]" for index in range(low, high + 1)] if high >= low else \
        [f"{name}[{index}]" for index in range(low, high - 1, -1)]


# Each chain is followed back from its scan_out bit through buffers,
# inverters, scan flops (QN or Q to SI) and block copies (scan_out[k] to
# scan_in[k] of the copy, counting the block's own chain k) until it meets
# a scan_in bit. It must meet the scan_in bit of its own index.
def trace_chains(text, models, blocks):
    _, buses, drivers, instances = connections(text, models, blocks)
    inputs = port_bits("scan_in", buses)
    outputs = port_bits("scan_out", buses)
    chains = []
    for index, end in enumerate(outputs):
        net, length, stop, visited = end, 0, None, set()
        while stop is None:
            if net in inputs:
                if net != inputs[index]:
                    stop = f"reaches {net}, not {inputs[index]}"
                break
            if net in visited:
                stop = f"loops at {net}"
                break
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                stop = f"stops at {net or 'an unconnected pin'}, which no cell drives"
            elif driver[0] == "assign":
                net = driver[2]
            else:
                cell, pins = instances[driver[0]]
                base = CELL_SUFFIX.match(cell)
                kind = base.group(1) if base else cell
                if kind.startswith("SDF") and driver[1] in ("Q", "QN"):
                    length += 1
                    net = pins.get("SI", [""])[0]
                elif base and set(pins) == {"A", "Y"}:
                    net = pins["A"][0]
                elif cell in blocks and driver[1] == "scan_out":
                    bit = len(pins["scan_out"]) - 1 - pins["scan_out"].index(net)
                    inner, problem = blocks[cell]["chains"][bit]
                    if problem:
                        stop = f"passes {driver[0]}, whose chain {bit} {problem}"
                    length += inner
                    net = pins.get("scan_in", [""] * (bit + 1))[-1 - bit]
                else:
                    stop = f"stops at pin {driver[1]} of {cell} {driver[0]}"
        chains.append((length, stop))
    return chains


def block_facts(text, models):
    ports, buses, _, _ = connections(text, models, {})
    outputs = [name for name, direction in ports.items() if direction == "output"]
    return {"outputs": outputs, "chains": trace_chains(text, models, {})}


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


def write_wrappers(cells, models, path, state_delay=STATE_DELAY_NS):
    files = set()
    lines = ["`timescale 1ns/1ps", ""]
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
        delay = f"#{state_delay:g} " if STATE_CELLS.match(base) else ""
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


def add_netlist_arguments(parser, level):
    parser.add_argument("netlist", help=f"netlist of the {level}")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that it instantiates")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--macro-model", action="append", default=[], help="Verilog model of a macro")


def cell_models(flow_home):
    cell_dir = os.path.join(flow_home, CELL_DIR)
    try:
        models = read_cell_models(cell_dir)
    except OSError as error:
        raise Miss(f"cells: cannot read {cell_dir} ({error})")
    if not models:
        raise Miss(f"cells: no models in {cell_dir}")
    return models


# The top and each block netlist are copied with renamed cells, and every
# block must be instantiated by the top. Returns the files to compile after
# the macro models, and each block as read.
def simulation_sources(top, block_paths, work, models, macro_models, state_delay=STATE_DELAY_NS):
    module, text, _, cells, macros, _ = top
    cell_set, macro_set = set(cells), set(macros)
    netlists, blocks = [], []
    for index, path in enumerate([None, *block_paths]):
        block_text = text
        if path:
            block = read_netlist(path, False)
            if not count_instances(text, block[0]):
                raise Miss(f"netlist: {module} has no instance of the block {block[0]}")
            block_text = block[1]
            cell_set.update(block[3])
            macro_set.update(block[4])
            blocks.append(block)
        netlist = os.path.join(work, f"netlist_sim_{index}.v")
        open(netlist, "w").write("`timescale 1ns/10ps\n" + CELL_SUFFIX.sub(r"\1_ASAP7_75t_\2_sim", block_text))
        netlists.append(netlist)

    wrappers = os.path.join(work, "cells_sim.v")
    cell_files = write_wrappers(sorted(cell_set), models, wrappers, state_delay)
    known = {os.path.splitext(os.path.basename(path))[0] for path in macro_models}
    for macro in sorted(macro_set):
        if macro not in known:
            raise Miss(f"macros: no model given for {macro}")
    return [*cell_files, wrappers, *netlists], blocks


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
def shift(args):
    clocks = args.clock or ["clk"]
    start = time.time()
    misses = []

    os.makedirs(args.work, exist_ok=True)
    top = read_netlist(args.netlist)
    module, text, ports, _, _, flops = top
    if ports["scan_in"][1] != args.chains or ports["scan_out"][1] != args.chains:
        raise Miss(f"netlist: scan ports of {ports['scan_in'][1]} and {ports['scan_out'][1]} bits, "
                   f"expected {args.chains}")
    for clock in clocks:
        if ports.get(clock, ("", 0))[0] != "input":
            raise Miss(f"netlist: clock {clock} is not an input of {module}")
    models = cell_models(args.flow_home)
    sources, blocks = simulation_sources(top, args.block, args.work, models, args.macro_model)

    # ---- chains as stitched, and the cycles that cover the longest
    facts = {}
    for block, block_text, _, _, _, block_flops in blocks:
        flops += count_instances(text, block) * block_flops
        facts[block] = block_facts(block_text, models)
    traced = trace_chains(text, models, facts)
    for chain, (length, stop) in enumerate(traced):
        if stop:
            misses.append(f"chain {chain}: traced back over {length} flops, {stop}")
    longest = max(length for length, _ in traced)
    cycles = args.cycles or 3 * longest + SPARE_CYCLES
    for chain, (length, _) in enumerate(traced):
        if 3 * length > cycles:
            misses.append(f"chain {chain}: {length} flops in the netlist, more than the {cycles} cycles "
                          f"cover ({cycles // 3})")

    # ---- build and simulate
    bench = os.path.join(args.work, "scan_shift_tb.v")
    chains = write_bench(module, ports, clocks, cycles, args.seed, bench)
    image = os.path.join(args.work, "scan_shift.vvp")
    own_check.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", *args.macro_model, *sources, bench],
                  os.path.join(args.work, "build.log"), args.timeout)
    simulation_log = os.path.join(args.work, "simulation.log")
    own_check.run(["vvp", "-n", image], simulation_log, args.timeout)
    results, shifted = analyse(open(simulation_log).read().splitlines(), chains, cycles)
    misses += shifted

    print(f"{'chain':>5}  {'flops':>5}  {'traced':>6}  {'inversion':>9}  {'bits':>5}  {'wrong':>5}")
    for chain, length, parity, wrong in results:
        print(f"{chain:>5}  {length:>5}  {traced[chain][0]:>6}  {parity:>9}  {2 * length:>5}  {wrong:>5}")
        if length != traced[chain][0] and not traced[chain][1]:
            misses.append(f"chain {chain}: {length} flops shifted, {traced[chain][0]} traced in the netlist")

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
    print(f"scan-shift: {verdict} {len(results)} chains, {chained} flops, {cycles} cycles, {seconds:.0f} s")
    return verdict, (f"{len(results)} of {chains} chains shifted, {wrong} of {bits} bits wrong, "
                     f"{chained} of {flops} scan flops chained, longest {longest} traced in {cycles} cycles, "
                     f"{len(misses)} misses (every chain, 0 wrong bits, every scan flop)")


def main():
    parser = argparse.ArgumentParser(description="shift patterns through every scan chain of a netlist")
    add_netlist_arguments(parser, "level whose scan ports are driven")
    parser.add_argument("--clock", action="append", default=[], help="clock port pulsed on every shift (default clk)")
    parser.add_argument("--chains", type=int, default=8, help="expected number of chains")
    parser.add_argument("--cycles", type=int,
                        help="shift cycles; by default three times the longest chain traced in the netlists, "
                             f"plus {SPARE_CYCLES}")
    parser.add_argument("--seed", type=int, default=1)
    own_check.add_run_arguments(parser, 1200, KEY)
    args = parser.parse_args()
    return own_check.run_check("scan-shift", args, KEY, shift)


if __name__ == "__main__":
    sys.exit(main())
