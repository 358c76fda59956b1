#!/usr/bin/env python3
# ============================================================================
# power.py
# Idle and quarter-load ratios of standard-cell power
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))
import own_check  # noqa: E402
import workload  # noqa: E402
from workload import Miss  # noqa: E402

LOADS = ["idle", "quarter", "full"]
LIMITS = {"idle_ratio": 0.15, "quarter_ratio": 0.40}


# ----------------------------------------------------------------------------
# Figures of one level
# ----------------------------------------------------------------------------
# The partition is one copy, u_sub0, with the top bench's activity. The top
# is its own cells plus each copy with that copy's activity.
def level_power(level, args):
    workload.check_views(args.part_out, "fct_subtable")
    if level == "fct":
        workload.check_views(args.top_out, level)
    tables = {load: workload.bench_activity(args.power_work, load, args.jobs, args.timeout) for load in LOADS}
    runs = []
    for load in LOADS:
        if level == "fct_subtable":
            runs.append((load, args.part_out, level, "u_sub0", []))
        else:
            block_lib = os.path.join(args.part_abstract, "fct_subtable_typical.lib")
            runs.append((load, args.top_out, level, "", [block_lib]))
            runs += [(load, args.part_out, "fct_subtable", copy, []) for copy in workload.COPIES]

    def one(item):
        load, out_dir, netlist, prefix, libs = item
        return load, workload.netlist_power(out_dir, netlist, tables[load], prefix, args.flow_home, libs,
                                            args.timeout)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, runs))

    powers = {load: 0.0 for load in LOADS}
    notes = []
    for load, part in results:
        powers[load] += part["cells_mw"]
        share = part["nets_annotated"] - part.get("nets_capped", 0)
        netlist = os.path.basename(part["folder"])
        notes.append(f"INFO {level}:own_power:{netlist} {part['cells_mw']:.4f} mW cells, "
                     f"{part['macros_mw']:.4f} mW macros; {share:.0f} of {part['signal_nets']:.0f} nets "
                     f"({100.0 * share / part['signal_nets']:.1f}%) from the bench, "
                     f"{part.get('nets_capped', 0):.0f} capped at one transition a cycle, the rest propagated; "
                     f"{part['activity'][2:]}; {os.path.relpath(part['folder'], workload.ROOT)}")
    return powers, notes


# Sign-off simulates the final netlist on one run. The same views and run
# through this script show how far its propagated rates carry the figure.
def calibration(args):
    test, window_ns = workload.report_run(args.part_out)
    figures = json.load(open(os.path.join(args.part_out, "report.json")))["figures"]
    signoff = figures["power_mw"] - figures["macro_power_mw"]
    table = workload.bench_activity(args.power_work, test, args.jobs, args.timeout, whole=True)
    header = open(table).readline().split()
    measured = float(header[header.index("window_ns") + 2]) - float(header[header.index("window_ns") + 1])
    if abs(measured - window_ns) > 0.01 * window_ns:
        raise Miss(f"the bench run gives {measured:.1f} ns, the report {window_ns:.1f} ns")
    own = workload.netlist_power(args.part_out, "fct_subtable", table, "u_sub0", args.flow_home,
                                 timeout=args.timeout)["cells_mw"]
    return (f"INFO fct_subtable:own_power:against_signoff {own:.4f} mW of standard cells here against "
            f"{signoff:.4f} mW from sign-off's simulation of the final netlist ({own / signoff:.3f}), "
            f"run test={test} over {window_ns:.0f} ns")


def saved_power(items):
    powers = {}
    for item in items:
        load, _, path = item.partition("=")
        if load not in LOADS or not path:
            raise Miss(f"summary: expected LOAD=PATH with LOAD one of {LOADS}, got '{item}'")
        powers[load] = workload.read_summary(path)["cells_mw"]
    missing = [load for load in LOADS if load not in powers]
    if missing:
        raise Miss(f"summary: no {missing[0]} summary")
    return powers, []


def judge(level, powers, parasitics=" with TT parasitics"):
    lines = []
    full = powers["full"]
    if full <= 0:
        return [f"FAIL {level}:own_power:{item} full-load power is {full} mW" for item in LIMITS]
    text = f"idle {powers['idle']:.4f} mW, quarter {powers['quarter']:.4f} mW, full {full:.4f} mW"
    for item, load in (("idle_ratio", "idle"), ("quarter_ratio", "quarter")):
        ratio = powers[load] / full
        verdict = "PASS" if ratio <= LIMITS[item] else "FAIL"
        lines.append(f"{verdict} {level}:own_power:{item} {ratio:.4f} (at most {LIMITS[item]:.2f}; "
                     f"{text}; standard cells at TT{parasitics})")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="standard-cell power at idle, quarter and full load")
    workload.add_arguments(parser)
    parser.add_argument("--part-abstract", default="build/fct_subtable/abstract")
    parser.add_argument("--summary", action="append", default=[], metavar="LOAD=PATH",
                        help="judge one level from saved summaries of power.tcl instead of running")
    args = workload.parse_arguments(parser)

    lines = []
    notes = []
    for level in args.levels:
        try:
            if args.summary:
                powers, level_notes = saved_power(args.summary)
            else:
                powers, level_notes = level_power(level, args)
            if level == "fct" and args.top_without_parasitics:
                lines += judge(level, powers, ", top without parasitics (trial)")
            else:
                lines += judge(level, powers)
            notes += level_notes
            if level == "fct_subtable" and not args.summary:
                try:
                    notes.append(calibration(args))
                except (Miss, KeyError, TypeError, ValueError) as error:
                    notes.append(f"INFO fct_subtable:own_power:against_signoff not compared: {error}")
        except Miss as miss:
            lines += [f"FAIL {level}:own_power:{item} cannot run: {miss}" for item in LIMITS]
    return own_check.finish(lines + notes, args.output)


if __name__ == "__main__":
    sys.exit(main())
