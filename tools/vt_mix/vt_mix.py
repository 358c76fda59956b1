#!/usr/bin/env python3
# ============================================================================
# vt_mix.py
# Threshold-voltage share of the standard cells
# ============================================================================

import argparse
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import own_check  # noqa: E402
from own_check import Miss  # noqa: E402


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Instances are the standard cells of the final netlist: logic, flops,
# buffers and the clock tree. Taps, fill and decap are left out, and macros
# and blocks are counted apart.
def count(path, macros, block):
    try:
        text = open(path).read()
    except OSError as error:
        raise Miss(f"netlist missing ({path}: {error.strerror})")
    own_check.only_module(text, path)
    flavours = {name: 0 for name in FLAVOURS.values()}
    others, copies, physical = {}, [], 0
    for cell, instance in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        match = CELL.match(cell)
        if PHYSICAL.match(cell):
            physical += 1
        elif match:
            flavours[FLAVOURS[match.group(1)]] += 1
        elif cell == block:
            copies.append(instance.lstrip("\\"))
        elif any(re.fullmatch(pattern, cell) for pattern in macros):
            others[cell] = others.get(cell, 0) + 1
        else:
            raise Miss(f"cell {cell} of {instance} in {path} is neither a kit cell nor a listed macro")
    if not sum(flavours.values()):
        raise Miss(f"no standard cell in {path}")
    return {"flavours": flavours, "macros": others, "copies": copies, "physical": physical}


def share(flavours):
    total = sum(flavours.values())
    return 100.0 * flavours["SLVT"] / total, total


def figure(flavours, bound):
    percent, total = share(flavours)
    mix = ", ".join(f"{name} {number}" for name, number in flavours.items() if number)
    return percent, f"{percent:.2f}% SLVT of {total} instances (at most {bound:g}%), {mix}"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level and of the whole hierarchy")
    parser.add_argument("--block-name", default="fct_subtable")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--name", default="fct")
    parser.add_argument("--netlist", default="", help="top netlist")
    parser.add_argument("--copies", type=int, default=4, help="instances of the block in the top")
    parser.add_argument("--macro", action="append", default=["fake\\w+"], help="pattern of macro cells")
    parser.add_argument("--max", type=float, default=28.0, help="SLVT bound in percent")
    parser.add_argument("--report", default="")
    args = parser.parse_args()

    block_level = f"{args.block_name}:own_vt_mix:level"
    top_level = f"{args.name}:own_vt_mix:level"
    hierarchy = f"{args.name}:own_vt_mix:hierarchy"
    lines = []
    block = None
    try:
        block = count(args.block_netlist, args.macro, args.block_name)
        percent, text = figure(block["flavours"], args.max)
        lines.append(own_check.result(percent <= args.max, block_level, text))
    except Miss as miss:
        lines.append(own_check.cannot_run(block_level, miss))

    try:
        top = count(args.netlist, args.macro, args.block_name)
        percent, text = figure(top["flavours"], args.max)
        lines.append(own_check.result(percent <= args.max, top_level, text))
        if len(top["copies"]) != args.copies:
            raise Miss(f"{len(top['copies'])} instances of {args.block_name} in the top, expected {args.copies}")
        if block is None:
            raise Miss(f"{args.block_name} not counted")
        whole = {name: top["flavours"][name] + len(top["copies"]) * block["flavours"][name]
                 for name in top["flavours"]}
        percent, text = figure(whole, args.max)
        lines.append(own_check.result(percent <= args.max, hierarchy,
                                      f"{text}, top and {len(top['copies'])} copies of {args.block_name}"))
    except Miss as miss:
        if not any(line.split()[1] == top_level for line in lines):
            lines.append(own_check.cannot_run(top_level, miss))
        lines.append(own_check.cannot_run(hierarchy, miss))

    return own_check.finish(lines, args.report)


if __name__ == "__main__":
    sys.exit(main())
