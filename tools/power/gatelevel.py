#!/usr/bin/env python3
# ============================================================================
# gatelevel.py
# Bench runs on the final netlists and their SAIF
# ============================================================================

import concurrent.futures
import hashlib
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))
import activity  # noqa: E402
import cells  # noqa: E402
import saif  # noqa: E402
import workload  # noqa: E402
from own_check import Miss  # noqa: E402

SCOPE = "fct_tb.dut"
TRACE = os.path.join(HERE, "gls_trace.vlt")

# The macro models are those of the sign-off configurations. The monitor
# package that they import comes with the design's bench, which an ECO
# takes from its patched copy.
MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_128x64.sv"]


def netlist(out_dir, level):
    path = os.path.join(out_dir, "layout", "final.v")
    if not os.path.exists(path):
        raise Miss(f"{level}: {path} missing")
    return os.path.abspath(path)


def views(out_dir, level):
    """Database, TT extraction and netlist of a level's sign-off run."""
    found = []
    for path in (os.path.join(out_dir, "layout", "final.odb"), os.path.join(out_dir, "parasitics", "TT.spef"),
                 os.path.join(out_dir, "layout", "final.v")):
        if not os.path.exists(path):
            raise Miss(f"{level}: {path} missing")
        found.append(os.path.abspath(path))
    return found


def read_design():
    root = workload.SOURCE_ROOT
    try:
        design = json.load(open(os.path.join(root, workload.DESIGN)))
        return design["files"], design["bench"]["files"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Miss(f"gls: cannot read the files of {workload.DESIGN} under {root} ({error})")


# The netlists carry the design, so only the bench's own files must be those
# that the top's sign-off run simulated on them.
def check_bench(top_out):
    top = workload.TOP_NAME
    path = os.path.join(top_out, "report.json")
    try:
        inputs = json.load(open(path))["inputs"]
    except (OSError, ValueError, KeyError) as error:
        raise Miss(f"{top}: no source list in {path} ({error})")
    root = workload.SOURCE_ROOT
    files, bench = read_design()
    needed = [name for name in files if name.endswith("pkg.sv")] + bench + MODELS
    differ = []
    for name in sorted(set(needed)):
        source = os.path.join(root, name)
        if name not in inputs:
            differ.append(f"{name} (not in the report)")
        elif not os.path.exists(source) or hashlib.sha256(open(source, "rb").read()).hexdigest() != inputs[name]:
            differ.append(name)
    if differ:
        raise Miss(f"{top}: {len(differ)} bench files under {root} differ from those of {path}, first {differ[0]}")


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The bench drives the top's netlist, which instantiates the partition's
# netlist four times. Only the bench's packages come from the RTL.
def sources(part_netlist, top_netlist, folder):
    root = workload.SOURCE_ROOT
    files, bench_files = read_design()
    packages = [os.path.join(root, path) for path in files if path.endswith("pkg.sv")]
    bench = [os.path.join(root, path) for path in bench_files if not path.endswith("pkg.sv")]
    models = [os.path.join(root, path) for path in bench_files if path.endswith("pkg.sv")]
    models += [os.path.join(root, path) for path in MODELS]
    generated = os.path.join(folder, "cells.v")
    listed = [TRACE, *packages, *models, generated, part_netlist, top_netlist, *bench, os.path.join(HERE, "dump.sv")]
    for path in listed:
        if path != generated and not os.path.exists(path):
            raise Miss(f"gls: source {path} missing")
    return listed


def build(work, part_out, top_out, flow_home, jobs, timeout):
    folder = os.path.abspath(os.path.join(work, "gls"))
    os.makedirs(folder, exist_ok=True)
    part_netlist = netlist(part_out, "fct_subtable")
    top_netlist = netlist(top_out, workload.TOP_NAME)
    listed = sources(part_netlist, top_netlist, folder)
    binary = os.path.join(folder, "obj", "bench")
    stamp = os.path.join(folder, "sources.txt")
    text = "\n".join(listed) + "\n"
    inputs = [path for path in listed if not path.endswith("cells.v")] + [cells.__file__]
    if workload.newer(binary, inputs) and os.path.exists(stamp) and open(stamp).read() == text:
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    cells.write_models([part_netlist, top_netlist], flow_home, os.path.join(folder, "cells.v"))
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               f"-I{workload.SOURCE_ROOT}", f"-I{os.path.join(workload.SOURCE_ROOT, 'tb/models')}",
               "--top-module", "fct_tb", "-o", "bench",
               "--Mdir", os.path.join(folder, "obj"), "-j", str(jobs), *listed]
    workload.run(command, os.path.join(folder, "verilator.log"), timeout)
    with open(stamp, "w") as out:
        out.write(text)
    return binary


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def passed(log):
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        raise Miss(f"gls: cannot read {log} ({error.strerror})")
    if "BENCH PASS" not in lines:
        raise Miss(f"gls: no BENCH PASS in {log}")
    return lines


# Each run keeps its log and the SAIF of one window: by default the power
# window of the log's figures, named as the test is, or else a pair of a
# suffix of the SAIF's name and a function of the VCD, the log's lines and
# the log that gives the bounds in ns. The VCD is removed once the SAIF is
# written, because a full-load run leaves some hundreds of megabytes.
def run(binary, folder, test, timeout, window=None):
    suffix, bounds = window or ("", lambda vcd, lines, log: activity.window_from_log(log))
    log = os.path.join(folder, f"run_{test}.log")
    vcd = os.path.join(folder, f"{test}.vcd")
    path = os.path.join(folder, f"{test}{suffix}.saif")
    if workload.newer(path, [binary]) and workload.newer(log, [binary]):
        passed(log)
        return path
    for stale in (path, log):
        if os.path.exists(stale):
            os.remove(stale)
    workload.run([binary, f"+test={test}", f"+period_ns={workload.PERIOD_NS}", f"+vcd={vcd}"], log, timeout,
                 cwd=workload.SOURCE_ROOT)
    start_ns, end_ns = bounds(vcd, passed(log), log)
    nets, span_ns = saif.measure(vcd, SCOPE, start_ns, end_ns)
    saif.write(path + ".part", SCOPE, nets, span_ns)
    os.replace(path + ".part", path)
    os.remove(vcd)
    return path


def saif_files(work, part_out, top_out, tests, flow_home, jobs, timeout, window=None):
    """SAIF of each bench run on the final netlists, by test."""
    folder = os.path.abspath(os.path.join(work, "gls"))
    with workload.locked(folder):
        binary = build(work, part_out, top_out, flow_home, jobs, timeout)
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            paths = list(pool.map(lambda test: run(binary, folder, test, timeout, window), tests))
    return dict(zip(tests, paths))
