#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state reset check of the top in Icarus
# ============================================================================

import argparse
import json
import os
import re
import sys
import time

TOOLS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(TOOLS), "scan_shift"))
sys.path.insert(0, os.path.dirname(TOOLS))
import own_check  # noqa: E402
import scan_shift  # noqa: E402
from own_check import Miss  # noqa: E402

MODELS = ["tb/models/fct_mem_monitor_pkg.sv", "tb/models/fakeram_256x128.sv",
          "tb/models/fakeregfile_128x64.sv"]
CLOCK_GATE = os.path.join(os.path.dirname(TOOLS), "share", "cells.sv")
BENCH = os.path.join(TOOLS, "fct_xcheck_tb.sv")
GLS = os.path.join(os.path.dirname(TOOLS), "gls")

# Icarus refuses a conditional of two enum values assigned to an enum
# variable, so the run-time copy of the TAP gets an explicit cast there.
ENUM_CASTS = {"fct_tap.sv": (re.compile(r"(state_next\s*=\s*)(tms\s*\?\s*\w+\s*:\s*\w+)\s*;"),
                             r"\1tap_state_t'(\2);")}

# Icarus also refuses a part-select behind a variable index of a packed
# array (key_rdata[s][KEY_HALF-1:0] in a loop). On the right of an operator
# such a select is rewritten as the same bits shifted down and cast to the
# width, ((HI)-(LO)+1)'(NAME[INDEX] >> (LO)).
PART_SELECT = re.compile(r"(?<=[=&|^(,?:{~+\[-])(\s*)([A-Za-z_]\w*\[[A-Za-z_]\w*\])\[([^\]\[:]+):([^\]\[]+)\]")
PART_CAST = r"\1((\3)-(\4)+1)'(\2 >> (\4))"

# The bench samples the outputs on clk edges that can fall within a few ps
# of a mgmt_clk or tck edge, so the flop outputs of a netlist are delayed by
# 1 ps, not the 1 ns of the scan shift run. Any delay keeps a gated flop
# from seeing its neighbour's new value.
NETLIST_STATE_DELAY_NS = 0.001


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def design_files(args):
    try:
        return json.load(open(os.path.join(args.root, args.design)))["files"]
    except (OSError, ValueError, KeyError) as error:
        raise Miss(f"design: cannot read the file list of {args.design} ({error})")


def rtl_sources(args, work):
    files = design_files(args)
    replacements = dict(item.split("=", 1) for item in args.replace)
    for name in replacements:
        if name not in files:
            raise Miss(f"replace: {name} is not a design file")
    sources = []
    casts = 0
    selects = 0
    for name in files:
        path = replacements.get(name, os.path.join(args.root, name))
        text = own_check.read_text(path, "design")
        pattern = ENUM_CASTS.get(os.path.basename(name))
        if pattern:
            text, count = pattern[0].subn(pattern[1], text)
            casts += count
        text, count = PART_SELECT.subn(PART_CAST, text)
        selects += count
        copy = os.path.join(work, "rtl", os.path.basename(name))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        open(copy, "w").write(text)
        sources.append(copy)
    return sources + [CLOCK_GATE], f"{casts} enum casts, {selects} part-select casts"


# The bench takes its port widths from the RTL package, which is compiled
# with the netlists. The clock gates take the kit's model here.
def netlist_sources(args, work, macro_models):
    packages = [os.path.join(args.root, name) for name in design_files(args) if name.endswith("_pkg.sv")]
    top = scan_shift.read_netlist(args.netlist, False)
    if top[0] != args.dut:
        raise Miss(f"netlist: top module {top[0]}, expected {args.dut}")
    models = scan_shift.cell_models(args.flow_home)
    sources, blocks = scan_shift.simulation_sources(top, args.block, work, models, macro_models,
                                                    NETLIST_STATE_DELAY_NS)
    return packages + sources, f"netlist {os.path.basename(args.netlist)} with {len(blocks)} block netlists"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def xcheck(args):
    start = time.time()

    os.makedirs(args.work, exist_ok=True)
    models = [os.path.join(args.root, name) for name in MODELS]
    if args.netlist:
        sources, note = netlist_sources(args, args.work, models)
    else:
        sources, note = rtl_sources(args, args.work)

    image = os.path.join(args.work, "xcheck.vvp")
    own_check.run(["iverilog", "-g2012", f"-DFCT_DUT={args.dut}", "-I", GLS,
                   "-o", image, "-s", "fct_xcheck_tb", *models, *sources, *args.extra, BENCH],
                  os.path.join(args.work, "build.log"), args.timeout, quiet="sorry: constant selects")
    log = os.path.join(args.work, "simulation.log")
    own_check.run(["vvp", "-n", image, *(["+netlist"] if args.netlist else [])], log, args.timeout)
    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith("XCHECK"):
            print(line)
    ends = [line for line in lines if line.startswith("XCHECK END")]
    if not ends:
        raise Miss(f"the bench did not reach its end, see {log}")

    misses = [line for line in lines if line.startswith("XCHECK MISS")]
    counts = dict(field.split("=", 1) for field in ends[-1].split()[2:] if "=" in field)
    verdict = "FAIL" if misses or counts.get("misses") != "0" else "PASS"
    print(f"xcheck: {verdict} {counts.get('misses', '?')} misses, {note}, {time.time() - start:.0f} s")
    return verdict, (f"{len(misses)} misses over {counts.get('samples', '?')} samples of the outputs after reset, "
                     f"bench count {counts.get('misses', '?')} (0)")


def main():
    parser = argparse.ArgumentParser(description="check that no control output of fct is unknown after reset")
    parser.add_argument("--root", default=".", help="repository")
    parser.add_argument("--design", default="designs/fct.json")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of a design file")
    parser.add_argument("--extra", action="append", default=[], help="further source file")
    parser.add_argument("--netlist", help="simulate this netlist of the top in place of the RTL")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the top instantiates")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--dut", default="fct", help="module the bench instantiates")
    own_check.add_run_arguments(parser, 600, "fct:own_xcheck:reset, or :netlist")
    args = parser.parse_args()
    key = "fct:own_xcheck:netlist" if args.netlist else "fct:own_xcheck:reset"
    return own_check.run_check("xcheck", args, key, xcheck)


if __name__ == "__main__":
    sys.exit(main())
