#!/usr/bin/env python3
# ============================================================================
# clock_tree.py
# Core clock insertion and skew over every level
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import own_check  # noqa: E402
from own_check import Miss  # noqa: E402


# ----------------------------------------------------------------------------
# Session tables
# ----------------------------------------------------------------------------
# A sink line is "sink KIND PIN EDGE CELL LATE EARLY" in ps, with "-" where
# the clock does not reach the pin.
def read_sinks(folder):
    path = os.path.join(folder, "session.tsv")
    lines = own_check.read_table(path)
    reached, missed = [], []
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "sink":
            continue
        if len(fields) != 7 or fields[1] not in ("register", "macro"):
            raise Miss(f"unparsed line in {path}: {line[:80]}")
        if fields[5] == "-":
            missed.append((fields[1], fields[2]))
            continue
        try:
            reached.append((fields[1], fields[2], float(fields[5]), float(fields[6])))
        except ValueError:
            raise Miss(f"unparsed line in {path}: {line[:80]}")
    if not any(kind == "register" for kind, *_ in reached):
        raise Miss(f"no register clock pin reached by the clock in {path}")
    return reached, missed


def level(pin, pattern):
    match = pattern.match(pin)
    return match.group(1) if match else "top"


def spread(sinks):
    late = [sink[2] for sink in sinks]
    return min(late), max(late)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def judge(args, corner, pattern):
    name = args.name
    insertion_key = f"{name}:own_clock_tree:insertion/{corner}"
    skew_key = f"{name}:own_clock_tree:skew/{corner}"
    folder = os.path.join(args.flat, f"{args.mode}_{corner}")
    lines = []
    try:
        reached, missed = read_sinks(folder)
    except Miss as miss:
        return [own_check.cannot_run(insertion_key, miss), own_check.cannot_run(skew_key, miss)]

    registers = [sink for sink in reached if sink[0] == "register"]
    macros = [sink for sink in reached if sink[0] == "macro"]
    latest = max(reached, key=lambda sink: sink[2])
    low, high = spread(registers)
    earliest = min(registers, key=lambda sink: sink[2])
    slowest = max(registers, key=lambda sink: sink[2])

    insertion = latest[2]
    figure = (f"{insertion:.1f} ps late at {latest[1]} (at most {args.max_insertion:g} ps), "
              f"registers {high:.1f} ps over {len(registers)}")
    if macros:
        figure += f", macros {spread(macros)[1]:.1f} ps over {len(macros)}"
    lines.append(own_check.result(insertion <= args.max_insertion, insertion_key, figure))

    skew = high - low
    lines.append(own_check.result(skew <= args.max_skew, skew_key,
                                  f"{skew:.1f} ps, {low:.1f} at {earliest[1]} to {high:.1f} at {slowest[1]} "
                                  f"(at most {args.max_skew:g} ps)"))

    # ---- each level, for information
    levels = {}
    for sink in registers:
        levels.setdefault(level(sink[1], pattern), []).append(sink)
    for label in sorted(levels):
        low, high = spread(levels[label])
        lines.append(f"INFO {name}:own_clock_tree:level/{label}/{corner} {len(levels[label])} registers "
                     f"from {low:.1f} to {high:.1f} ps, skew {high - low:.1f} ps")
    if macros:
        low, high = spread(macros)
        lines.append(f"INFO {name}:own_clock_tree:macros/{corner} {len(macros)} macro clock pins "
                     f"from {low:.1f} to {high:.1f} ps")
    if missed:
        lines.append(f"INFO {name}:own_clock_tree:other/{corner} {len(missed)} clock pins not reached by "
                     f"{args.clock} (other clocks or constant), e.g. {missed[0][1]}")
    return lines


def alone(args, corner):
    folder = os.path.join(args.alone, f"{args.mode}_{corner}")
    try:
        reached, _ = read_sinks(folder)
    except Miss as miss:
        return [f"INFO {args.block}:own_clock_tree:alone/{corner} not measured: {miss}"]
    registers = [sink for sink in reached if sink[0] == "register"]
    macros = [sink for sink in reached if sink[0] == "macro"]
    low, high = spread(registers)
    middle = sum((sink[2] + sink[3]) / 2 for sink in registers) / len(registers)
    line = (f"INFO {args.block}:own_clock_tree:alone/{corner} from its clk port: {len(registers)} registers "
            f"from {low:.1f} to {high:.1f} ps late, skew {high - low:.1f} ps, "
            f"mean of early and late {middle:.1f} ps")
    if macros:
        line += f", {len(macros)} macro clock pins up to {spread(macros)[1]:.1f} ps"
    return [line]


def main():
    parser = argparse.ArgumentParser(description="core clock insertion and skew from flat timing sessions")
    parser.add_argument("--flat", required=True, help="folder of the flat sessions (MODE_CORNER/session.tsv)")
    parser.add_argument("--alone", default="", help="folder of the block's own sessions, for information")
    parser.add_argument("--name", default="fct")
    parser.add_argument("--block", default="fct_subtable")
    parser.add_argument("--block-instance", default=r"u_sub\d+", help="pattern of the block's instance names")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--max-insertion", type=float, default=595.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--report", default="")
    args = parser.parse_args()

    pattern = re.compile(rf"^({args.block_instance})/")
    lines = []
    for corner in args.corners:
        lines += judge(args, corner, pattern)
        if args.alone:
            lines += alone(args, corner)

    return own_check.finish(lines, args.report)


if __name__ == "__main__":
    sys.exit(main())
