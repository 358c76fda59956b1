#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat setup and hold across the hierarchy in OpenSTA
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(TOOLS, "flat_timing.tcl")

sys.path.insert(0, os.path.dirname(TOOLS))
import own_check  # noqa: E402
from own_check import Miss  # noqa: E402


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def need(path, what):
    if not path or not os.path.isfile(path):
        raise Miss(f"{what} missing ({path})")
    return os.path.abspath(path)


# The Liberty list of a level is the one that its sign-off run read, as
# given in that run's timing script.
def liberty_list(script, skip):
    text = open(script).read()
    match = re.search(r"^set (?:::so::)?libs \[list ([^\]]*)\]", text, re.M)
    if not match:
        raise Miss(f"no Liberty list in {script}")
    libs = re.findall(r'"([^"]+)"', match.group(1))
    kept = []
    for lib in libs:
        if any(re.search(rf"\b{name}[_.]", os.path.basename(lib)) for name in skip):
            continue
        kept.append(need(lib, f"Liberty of {script}"))
    if not kept:
        raise Miss(f"empty Liberty list in {script}")
    return kept


def block_instances(netlist, module):
    text = open(netlist).read()
    return re.findall(rf"^\s*{module}\s+\\?(\S+)\s*\(", text, re.M)


def fill(pattern, mode, corner):
    return pattern.replace("{mode}", mode).replace("{corner}", corner)


def tcl_list(items):
    return "[list " + " ".join("{" + item + "}" for item in items) + "]"


# ----------------------------------------------------------------------------
# One session a mode and corner
# ----------------------------------------------------------------------------
def describe(args, mode, corner):
    missing = []

    def present(path, what):
        if not path or not os.path.isfile(path):
            missing.append(f"{what} ({path})")
        return os.path.abspath(path) if path else path

    top_netlist = present(args.netlist, "top netlist")
    spefs = ["", present(fill(args.spef, mode, corner), "top parasitics")]
    netlists = []
    if args.block_module:
        netlists.append(present(args.block_netlist, "block netlist"))
        block_spef = present(fill(args.block_spef, mode, corner), "block parasitics")
    netlists.append(top_netlist)
    sdc = [present(os.path.join(args.root, fill(pattern, mode, corner)), "constraints") for pattern in args.sdc]
    scripts = [present(fill(pattern, mode, corner), "sign-off timing script") for pattern in args.libs_from]
    if missing:
        raise Miss("missing " + ", ".join(missing))

    # Both levels' runs read the same kit files, each from its own run-time
    # copy where signoff edits one, so a file name is read once.
    libs = {}
    skip = [args.block_module] if args.block_module else []
    for script in scripts:
        for lib in liberty_list(script, skip):
            libs.setdefault(os.path.basename(lib), lib)
    libs = list(libs.values())
    if args.block_module:
        instances = block_instances(top_netlist, args.block_module)
        if len(instances) != args.copies:
            raise Miss(f"{len(instances)} instances of {args.block_module} in {top_netlist}, expected {args.copies}")
        for instance in instances:
            spefs += [instance, block_spef]
    return {"libs": libs, "netlists": netlists, "top": args.top, "spefs": spefs, "sdc": sdc,
            "root": os.path.abspath(args.root), "clock": args.clock,
            "typical_only": args.typical_only, "derated": args.derate}


def fingerprint(session):
    files = session["libs"] + session["netlists"] + session["spefs"][1::2] + session["sdc"] + [SCRIPT]
    stamp = {path: [os.path.getmtime(path), os.path.getsize(path)] for path in files if path}
    stamp["session"] = hashlib.sha256(json.dumps(session, sort_keys=True).encode()).hexdigest()
    stamp["script"] = hashlib.sha256(open(SCRIPT, "rb").read()).hexdigest()
    return stamp


def complete(table):
    try:
        lines = open(table).read().splitlines()
    except OSError:
        return False
    return bool(lines) and lines[-1] == "end"


def run_session(args, mode, corner):
    folder = os.path.abspath(os.path.join(args.work, f"{mode}_{corner}"))
    table = os.path.join(folder, "session.tsv")
    try:
        session = describe(args, mode, corner)
    except Miss:
        shutil.rmtree(folder, ignore_errors=True)
        raise
    session["out"] = folder
    stamp = fingerprint(session)
    try:
        if json.load(open(os.path.join(folder, "inputs.json"))) == stamp and complete(table):
            return folder, "reused"
    except (OSError, ValueError):
        pass
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(os.path.join(folder, "session.tcl"), "w") as handle:
        handle.write("namespace eval ::flat {}\n")
        for key, value in session.items():
            handle.write(f"set ::flat::{key} {tcl_list(value) if isinstance(value, list) else '{' + value + '}'}\n")
        handle.write(f"source {{{SCRIPT}}}\n")
    log = os.path.join(folder, "sta.log")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(folder, "session.tcl")]
    code = own_check.launch(command, log, args.timeout, cwd=folder)
    # A warning on a constraint (an object that matches nothing) means the
    # constraints were not read as written.
    errors = [line for line in open(log).read().splitlines()
              if line.startswith("Error") or re.match(r"Warning \d+: .*\.sdc,? line \d+", line)]
    if code != 0 or errors or not complete(table):
        if os.path.exists(table):
            os.replace(table, os.path.join(folder, "session_rejected.tsv"))
        raise Miss(f"sta: exit {code}, {len(errors)} errors, see {log}: "
                   + " | ".join(errors[:2] or open(log).read().splitlines()[-2:]))
    with open(os.path.join(folder, "inputs.json"), "w") as handle:
        json.dump(stamp, handle, indent=1)
    return folder, "run"


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def read_table(folder):
    worst, ends, unannotated = {}, {"setup": [], "hold": []}, None
    for line in open(os.path.join(folder, "session.tsv")).read().splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "worst" and len(fields) == 4:
                worst[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "end" and len(fields) == 7:
                ends[fields[1]].append((float(fields[2]), fields[3] == "1", fields[4], fields[5], fields[6]))
            elif fields[0] == "unannotated" and len(fields) == 2:
                unannotated = int(fields[1])
            elif fields[0] not in ("sink", "bare", "end"):
                raise ValueError
        except (ValueError, KeyError):
            raise Miss(f"unparsed line in {folder}/session.tsv: {line[:80]}")
    if set(worst) != {"setup", "hold"} or unannotated is None:
        raise Miss(f"no slack or annotation summary in {folder}/session.tsv")
    return worst, ends, unannotated


def judge(name, mode, corner, folder):
    worst, ends, unannotated = read_table(folder)
    lines = []
    item = f"{name}:own_flat_timing:parasitics/{mode}/{corner}"
    lines.append(own_check.result(unannotated == 0, item, f"{unannotated} unannotated nets (none)"))
    for check in ("setup", "hold"):
        slack, total = worst[check]
        failing = [end for end in ends[check] if end[0] < 0]
        estimated = [end for end in failing if end[1]]
        figure = f"WNS {slack / 1000:.4f} ns, TNS {total / 1000:.4f} ns over {len(failing)} endpoints (at least 0)"
        if ends[check]:
            first = min(ends[check], key=lambda end: end[0])
            figure += f", worst {first[4]} to {first[3]}"
            if first[1]:
                others = [end[0] for end in failing if not end[1]]
                figure += ", estimate (typical-only macro view), other paths "
                figure += f"down to {min(others) / 1000:.4f} ns" if others else "met"
        if estimated:
            figure += f", {len(estimated)} failing endpoints on typical-only macro paths are estimates"
        lines.append(own_check.result(slack >= 0, f"{name}:own_flat_timing:{check}/{mode}/{corner}", figure))
    return lines


def main():
    parser = argparse.ArgumentParser(description="flat setup and hold of a top and its hardened blocks")
    parser.add_argument("--root", default=".", help="repository, where the constraints are read")
    parser.add_argument("--name", default="fct", help="NAME of the report keys")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--spef", required=True, help="top parasitics, {corner} replaced")
    parser.add_argument("--block-module", default="", help="hardened block module")
    parser.add_argument("--block-netlist", default="")
    parser.add_argument("--block-spef", default="", help="block parasitics, {corner} replaced")
    parser.add_argument("--copies", type=int, default=4, help="instances of the block in the top")
    parser.add_argument("--libs-from", action="append", required=True,
                        help="sign-off timing script whose Liberty list is read, {mode} and {corner} replaced")
    parser.add_argument("--sdc", action="append", required=True, help="constraints, {mode} replaced")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock", default="clk", help="clock whose arrivals are written")
    parser.add_argument("--typical-only", nargs="*", default=[], help="macros with a typical view only")
    parser.add_argument("--derate", nargs="*", default=[], help="macros to derate by 10%% here")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", default="", help="file of PASS and FAIL lines")
    parser.add_argument("--sessions-only", action="store_true", help="run or reuse the sessions, judge nothing")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        futures = {pool.submit(run_session, args, mode, corner): (mode, corner) for mode, corner in pairs}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except Miss as miss:
                results[futures[future]] = miss

    lines = []
    for mode, corner in pairs:
        result = results[(mode, corner)]
        if isinstance(result, Miss):
            for check in ("setup", "hold"):
                lines.append(own_check.cannot_run(f"{args.name}:own_flat_timing:{check}/{mode}/{corner}", result))
            continue
        folder, how = result
        print(f"flat_timing: {mode} {corner} session {how}, {folder}")
        if args.sessions_only:
            continue
        try:
            lines += judge(args.name, mode, corner, folder)
        except (Miss, OSError) as miss:
            for check in ("setup", "hold"):
                lines.append(f"FAIL {args.name}:own_flat_timing:{check}/{mode}/{corner} cannot read: {miss}")

    return own_check.finish(lines, args.report)


if __name__ == "__main__":
    sys.exit(main())
