#!/usr/bin/env python3
# ============================================================================
# workload.py
# Bench runs and per-instance power of the routed netlists
# ============================================================================

import contextlib
import fcntl
import glob
import hashlib
import json
import os
import re
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))
import activity  # noqa: E402
import own_check  # noqa: E402
from own_check import Miss  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(HERE))
DESIGN = "designs/fct.json"

# The RTL, the bench and its data are read from here. A snapshot of the
# sources that made the final views can stand in for the work tree.
SOURCE_ROOT = ROOT
SCOPE = "fct_tb.dut"
PERIOD_NS = 0.943
COPIES = ["u_sub0", "u_sub1", "u_sub2", "u_sub3"]

# The macros take the bench's own models, and the clock gate cell the
# model that the share measurement uses.
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_128x64.sv", "tools/share/cells.sv"]
DUMP = "tools/power/dump.sv"

# Every run has an activity window of its own but storm, which is measured
# from the first descriptor to the last.
WINDOW_SIGNAL = {"storm": "fct_tb.dut.desc_valid"}

LEVELS = {
    "fct_subtable": {"sdc": "constraints/fct_subtable_func.sdc", "macros": ["fakeram_256x128"]},
    "fct": {"sdc": "constraints/fct_func.sdc", "macros": ["fakeregfile_128x64"]},
}


def run(command, log, timeout, env=None, cwd=None):
    own_check.run(command, log, timeout, env, cwd or ROOT)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
# The power checks read the same views and share the bench and power runs.
def add_arguments(parser, levels=LEVELS, trial=True):
    parser.add_argument("--power-work", required=True, help="build folder of the bench runs and power runs")
    parser.add_argument("--part-out", required=True, help="sign-off output folder of the partition")
    parser.add_argument("--top-out", required=True, help="sign-off output folder of the top")
    parser.add_argument("--levels", nargs="+", default=["fct_subtable", "fct"], choices=list(levels))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--source-root", default=ROOT, help="checkout whose RTL, bench and data made the final views")
    parser.add_argument("--output", required=True, help="report of result lines")
    if trial:
        parser.add_argument("--top-without-parasitics", action="store_true",
                            help="trial on a top database before routing: no SPEF is read")


def parse_arguments(parser):
    global SOURCE_ROOT
    args = parser.parse_args()
    SOURCE_ROOT = os.path.abspath(args.source_root)
    if getattr(args, "top_without_parasitics", False):
        WITHOUT_PARASITICS.add(args.top_out)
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
# Bench
# ----------------------------------------------------------------------------
def bench_sources():
    try:
        design = json.load(open(os.path.join(SOURCE_ROOT, DESIGN)))
    except (OSError, ValueError) as error:
        raise Miss(f"bench: cannot read {DESIGN} under {SOURCE_ROOT} ({error})")
    rtl = design["files"]
    bench = design["bench"]["files"]
    packages = [path for path in rtl + bench if path.endswith("pkg.sv")]
    rest = [path for path in rtl + bench if not path.endswith("pkg.sv")]
    files = [os.path.join(SOURCE_ROOT, path) for path in packages + MODELS + rest]
    return files + [os.path.join(ROOT, DUMP)]


def build_bench(work, jobs, timeout):
    sources = bench_sources()
    binary = os.path.join(work, "bench", "obj", "bench")
    for path in sources:
        if not os.path.exists(path):
            raise Miss(f"bench: source {path} missing")
    stamp = os.path.join(work, "bench", "sources.txt")
    listed = "\n".join(sources) + "\n"
    if newer(binary, sources) and os.path.exists(stamp) and open(stamp).read() == listed:
        return binary
    os.makedirs(os.path.join(work, "bench"), exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", f"-I{os.path.join(SOURCE_ROOT, 'tb/models')}",
               "--top-module", "fct_tb", "-o", "bench", "--Mdir", os.path.join(work, "bench", "obj"),
               "-j", str(jobs)] + sources
    run(command, os.path.join(work, "bench", "verilator.log"), timeout)
    with open(stamp, "w") as out:
        out.write(listed)
    return binary


def bench_run(work, test, jobs=2, timeout=1800):
    """VCD and log of one bench run."""
    with locked(os.path.join(work, "bench")):
        return bench_run_unlocked(work, test, jobs, timeout)


def bench_run_unlocked(work, test, jobs, timeout):
    binary = os.path.abspath(build_bench(work, jobs, timeout))
    folder = os.path.abspath(os.path.join(work, "bench"))
    log = os.path.join(folder, f"run_{test}.log")
    vcd = os.path.join(folder, f"{test}.vcd")
    if not (newer(vcd, [binary]) and newer(log, [binary])):
        run([binary, f"+test={test}", f"+period_ns={PERIOD_NS}", f"+vcd={vcd}"], log, timeout, cwd=SOURCE_ROOT)
    lines = open(log).read().splitlines()
    if "BENCH PASS" not in lines:
        raise Miss(f"bench: run {test} did not pass, see {log}")
    return vcd, log


def bench_activity(work, test, jobs=2, timeout=1800, whole=False, window=None):
    """Activity table of one bench run: over its power window, the whole run, or a given window."""
    with locked(os.path.join(work, "bench")):
        return bench_activity_unlocked(work, test, jobs, timeout, whole, window)


def bench_activity_unlocked(work, test, jobs, timeout, whole, window):
    vcd, log = bench_run_unlocked(work, test, jobs, timeout)
    if window is not None:
        name = f"{test}_{window[0]:g}_{window[1]:g}" if window[1] is not None else f"{test}_{window[0]:g}_end"
    else:
        name = f"{test}_whole" if whole else test
    table = os.path.join(work, "bench", f"{name}.tsv")
    if newer(table, [vcd]):
        return table
    try:
        if window is not None:
            start, end = window
        elif whole:
            start, end = 0.0, None
        elif test in WINDOW_SIGNAL:
            start, end = activity.signal_window(vcd, WINDOW_SIGNAL[test], SCOPE)
        else:
            start, end = activity.window_from_log(log)
        rows, header = activity.table(vcd, SCOPE, PERIOD_NS, start, end)
    except activity.Miss as miss:
        raise Miss(f"activity of run {test}: {miss}")
    activity.write(table, rows, header)
    return table


def read_activity(path, prefix=""):
    rows = {}
    with open(path) as stream:
        header = stream.readline().strip()
        for line in stream:
            name, rate, duty = line.rstrip("\n").split("\t")
            if prefix:
                if not name.startswith(prefix):
                    continue
                name = name[len(prefix):]
            rows[name] = (float(rate), float(duty))
    return header, rows


# ----------------------------------------------------------------------------
# Power of one netlist
# ----------------------------------------------------------------------------
# OpenSTA takes the activity of an output behind a clock-edge arc from the
# cell's register function, which a macro's or a block's Liberty lacks, and
# then drops the bench's rates on the read data and everything they feed.
# Power reads run-time copies whose edge arcs are combinational, which leaves
# every power table of the cell as it is.
def edge_free_copy(path, folder):
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    if newer(copy, [path]):
        return copy
    text = open(path).read()
    text = re.sub(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", "timing_type : combinational ;", text)
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as out:
        out.write(text)
    os.replace(out.name, copy)
    return copy


def libraries(flow_home, macros, extra, folder):
    platform = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libs = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*")))
            if len(found) != 1:
                raise Miss(f"libraries: {len(found)} TT files for {group} {flavour} in {platform}")
            libs += found
    for path in [os.path.join(platform, f"{macro}.lib") for macro in macros] + list(extra):
        if not os.path.exists(path):
            raise Miss(f"libraries: no {path}")
        libs.append(edge_free_copy(path, folder))
    return libs


# A trial on a database before routing has no parasitics. Its figures then
# carry pin loads only and are named so.
WITHOUT_PARASITICS = set()


def check_views(out_dir, level):
    odb = os.path.join(out_dir, "layout", "final.odb")
    spef = os.path.join(out_dir, "parasitics", "TT.spef")
    if out_dir in WITHOUT_PARASITICS:
        spef = ""
    for path in (odb, spef):
        if path and not os.path.exists(path):
            raise Miss(f"{level}: {path} missing")
    if out_dir not in WITHOUT_PARASITICS:
        check_sources(out_dir, level)
    return odb, spef


# The bench's activity fits the final netlist only if both come from the
# same RTL. The sign-off report lists a hash of every source it read.
def check_sources(out_dir, level):
    path = os.path.join(out_dir, "report.json")
    try:
        inputs = json.load(open(path))["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Miss(f"{level}: no source list in {path} ({error})")
    differ = []
    for name, digest in sorted(inputs.items()):
        if not name.startswith(("rtl/", "tb/")):
            continue
        source = os.path.join(SOURCE_ROOT, name)
        if not os.path.exists(source) or hashlib.sha256(open(source, "rb").read()).hexdigest() != digest:
            differ.append(name)
    if differ:
        raise Miss(f"{level}: {len(differ)} sources under {SOURCE_ROOT} differ from those of {path}, "
                   f"first {differ[0]}")


def netlist_power(out_dir, level, table, prefix, flow_home, extra_libs=(), timeout=1800):
    """Run power.tcl on a level's final views; returns the summary as a dict."""
    odb, spef = check_views(out_dir, level)
    return tcl_power(odb, spef, level, table, prefix, flow_home, extra_libs, timeout)


def tcl_power(odb, spef, level, table, prefix, flow_home, extra_libs, timeout):
    name = os.path.splitext(os.path.basename(table))[0]
    folder = os.path.join(os.path.dirname(os.path.dirname(table)), level, f"{name}_{prefix or 'top'}")
    with locked(folder):
        return tcl_power_unlocked(folder, odb, spef, level, table, prefix, flow_home, extra_libs, timeout)


def tcl_power_unlocked(folder, odb, spef, level, table, prefix, flow_home, extra_libs, timeout):
    summary_path = os.path.join(folder, "summary.txt")
    inputs_path = os.path.join(folder, "inputs.txt")
    libs = libraries(flow_home, LEVELS[level]["macros"], extra_libs,
                     os.path.join(os.path.dirname(os.path.dirname(folder)), "libs"))
    sources = [odb, table, os.path.join(HERE, "power.tcl")] + ([spef] if spef else []) + libs
    inputs = "\n".join(os.path.abspath(path) for path in sources) + "\n"
    same = os.path.exists(inputs_path) and open(inputs_path).read() == inputs
    if not (same and newer(summary_path, sources)):
        os.makedirs(folder, exist_ok=True)
        env = dict(os.environ)
        env.update({
            "POWER_LIBS": " ".join(libs),
            "POWER_ODB": odb,
            "POWER_SPEF": spef or "",
            "POWER_SDC": LEVELS[level]["sdc"],
            "POWER_ACTIVITY": table,
            "POWER_PREFIX": f"{prefix}." if prefix else "",
            "POWER_PERIOD_NS": str(PERIOD_NS),
            "POWER_OUT": folder,
        })
        if os.path.exists(summary_path):
            os.remove(summary_path)
        run(["openroad", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "power.tcl")],
            os.path.join(folder, "power.log"), timeout, env)
        with open(inputs_path, "w") as out:
            out.write(inputs)
    return read_summary(summary_path)


def read_summary(path):
    if not os.path.exists(path):
        raise Miss(f"power: no summary {path}")
    summary = {"folder": os.path.dirname(path)}
    for line in open(path):
        match = re.match(r"^(\w+)\s+(\S.*)$", line.strip())
        if not match:
            raise Miss(f"power: unreadable line '{line.strip()}' in {path}")
        key, value = match.groups()
        if key == "activity":
            summary[key] = value
            continue
        try:
            summary[key] = float(value)
        except ValueError:
            raise Miss(f"power: unreadable value '{value}' of {key} in {path}")
    for key in ("cells_mw", "macros_mw", "signal_nets", "nets_annotated"):
        if key not in summary:
            raise Miss(f"power: no {key} in {path}")
    return summary


def read_instances(folder):
    """Instance power table written by power.tcl: database name, cell, kind, watts."""
    path = os.path.join(folder, "instances.tsv")
    if not os.path.exists(path):
        raise Miss(f"power: no {path}")
    rows = []
    with open(path) as stream:
        stream.readline()
        for line in stream:
            name, cell, kind, watts = line.rstrip("\n").split("\t")
            rows.append((name, cell, kind, float(watts)))
    return rows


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
