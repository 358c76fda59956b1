#!/usr/bin/env python3
# ============================================================================
# workload.py
# Common arguments, locks and macro charges of power checks
# ============================================================================

import contextlib
import fcntl
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
import own_check  # noqa: E402
from own_check import Miss  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(HERE))

# Level name of the top in the keys, and its design. An ECO of the top runs
# under a name of its own, on the top's constraints and macros.
DESIGN = "designs/fct.json"
TOP_NAME = "fct"

# The RTL, the bench and its data are read from here. A snapshot of the
# sources that made the final views can stand in for the work tree.
SOURCE_ROOT = ROOT
PERIOD_NS = 0.943
COPIES = ["u_sub0", "u_sub1", "u_sub2", "u_sub3"]

# ---- storm window
# The storm case fills the empty table first, a new flow for each of its
# 4,096 entries, and none of these evicts. The drop is taken between the
# bench's figures around the eviction phase, and exactly the fill must come
# before them on the descriptor port.
STORM_WINDOW      = ("storm_evict_start_ns", "storm_evict_end_ns")
DESCRIPTOR_SIGNAL = "fct_tb.dut.desc_valid"
TABLE_ENTRIES     = 4 * 256 * 4

LEVELS = {
    "fct_subtable": {"sdc": "constraints/fct_subtable_func.sdc", "macros": ["fakeram_256x128"]},
    "fct": {"sdc": "constraints/fct_func.sdc", "macros": ["fakeregfile_128x64"]},
}


def run(command, log, timeout, env=None, cwd=None):
    own_check.run(command, log, timeout, env, cwd or ROOT)


def level_entry(level):
    """Key of a level in the tables of levels, which hold the top as fct."""
    return "fct" if level == TOP_NAME else level


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
# The power checks read the same views and share the bench and power runs.
def add_arguments(parser):
    parser.add_argument("--power-work", required=True, help="build folder of the bench runs and power runs")
    parser.add_argument("--part-out", required=True, help="sign-off output folder of the partition")
    parser.add_argument("--top-out", required=True, help="sign-off output folder of the top")
    parser.add_argument("--top-name", default=TOP_NAME, help="level name of the top in the result keys")
    parser.add_argument("--design", default=DESIGN, help="design file of the top, whose bench the runs take")
    parser.add_argument("--levels", nargs="+", help="fct_subtable and the top's name (default both)")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--source-root", default=ROOT, help="checkout whose RTL, bench and data made the final views")
    parser.add_argument("--output", required=True, help="report of result lines")


def parse_arguments(parser):
    global SOURCE_ROOT, DESIGN, TOP_NAME
    args = parser.parse_args()
    names = ["fct_subtable", args.top_name]
    args.levels = args.levels or names
    for level in args.levels:
        if level not in names:
            parser.error(f"--levels: {level} is neither of {' and '.join(names)}")
    SOURCE_ROOT = os.path.abspath(args.source_root)
    DESIGN = args.design
    TOP_NAME = args.top_name
    return args


# The three own checks share the bench and the power runs, and may run at
# once under make -j, so each common step holds a lock on its folder.
@contextlib.contextmanager
def locked(folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".lock"), "w") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        try:
            yield
        finally:
            fcntl.flock(handle, fcntl.LOCK_UN)


def newer(target, sources):
    if not os.path.exists(target):
        return False
    stamp = os.path.getmtime(target)
    return all(os.path.getmtime(source) <= stamp for source in sources)


# ----------------------------------------------------------------------------
# The sign-off power run
# ----------------------------------------------------------------------------
def report_run(out_dir):
    """The bench run and window length that the sign-off report's power came from."""
    path = os.path.join(out_dir, "report.json")
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Miss(f"report: cannot read {path} ({error})")
    items = data.get("checks", {}).get("power", {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == "total"]
    match = re.search(r"on the run (\S+?),", texts[0]) if texts else None
    if not match:
        raise Miss(f"report: no run named in the power check of {path}")
    words = match.group(1).split(",")
    test = [word[5:] for word in words if word.startswith("test=")]
    if len(test) != 1 or len(words) != 1:
        raise Miss(f"report: the run {match.group(1)} has plusargs that this bench build does not repeat")
    window_ns = data.get("figures", {}).get("workload_ns")
    if not isinstance(window_ns, (int, float)):
        raise Miss(f"report: no workload_ns figure in {path}")
    return test[0], float(window_ns)


# ----------------------------------------------------------------------------
# Macro charges of the requirement
# ----------------------------------------------------------------------------
# A 256x128 bank draws 2.2 mW in a cycle in which it is enabled and 0.08 mW
# in any other. A two-port register file draws 1.2 mW for each port in a
# cycle in which that port is enabled. The enable's duty is the share of
# cycles, because every enable is a register output.
RAM_ACTIVE_MW = 2.2
RAM_IDLE_MW = 0.08
PORT_MW = 1.2


def plain(name):
    return name.replace("\\", "")


def rule_mw(cell, instance, rows):
    """Charge of one macro instance; rows is the activity table relative to the level."""
    def duty(pin):
        key = f"{plain(instance)}.{pin}"
        if key not in rows:
            raise Miss(f"rule: no activity for {key}")
        return rows[key][1]
    if cell == "fakeram_256x128":
        rate = duty("ce_in")
        return RAM_ACTIVE_MW * rate + RAM_IDLE_MW * (1.0 - rate), f"enabled {rate:.4f}"
    if cell == "fakeregfile_128x64":
        read, write = duty("ren_in"), duty("wen_in")
        return PORT_MW * (read + write), f"read {read:.4f}, write {write:.4f}"
    raise Miss(f"rule: no charge for macro {cell}")
