#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Four-state reset check of the top in Icarus
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

TOOLS = os.path.dirname(os.path.abspath(__file__))
MODELS = ["tb/models/fct_mem_monitor_pkg.sv", "tb/models/fakeram_256x128.sv",
          "tb/models/fakeregfile_128x64.sv"]

# Icarus refuses a conditional of two enum values assigned to an enum
# variable, so the run-time copy of the TAP gets an explicit cast there.
ENUM_CASTS = {"fct_tap.sv": (re.compile(r"(state_next\s*=\s*)(tms\s*\?\s*\w+\s*:\s*\w+)\s*;"),
                             r"\1tap_state_t'(\2);")}


class Miss(Exception):
    pass


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Miss(f"{command[0]}: timeout after {timeout} s, see {log}")
    except OSError as error:
        raise Miss(f"{command[0]}: cannot run ({error})")
    if result.returncode != 0:
        lines = [line for line in open(log).read().splitlines() if "sorry: constant selects" not in line]
        raise Miss(f"{command[0]}: exit {result.returncode}, see {log}: " + " | ".join(lines[-4:]))


def main():
    parser = argparse.ArgumentParser(description="check that no control output of fct is unknown after reset")
    parser.add_argument("--root", default=".", help="repository")
    parser.add_argument("--design", default="designs/fct.json")
    parser.add_argument("--work", required=True, help="build folder of this run")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of a design file")
    parser.add_argument("--extra", action="append", default=[], help="further source file")
    parser.add_argument("--dut", default="fct", help="module the bench instantiates")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--key", default="fct:own_xcheck:reset", help="key of the result line")
    parser.add_argument("--result", help="file that the result line is appended to")
    args = parser.parse_args()

    start = time.time()
    try:
        os.makedirs(args.work, exist_ok=True)
        try:
            files = json.load(open(os.path.join(args.root, args.design)))["files"]
        except (OSError, ValueError, KeyError) as error:
            raise Miss(f"design: cannot read the file list of {args.design} ({error})")
        replacements = dict(item.split("=", 1) for item in args.replace)
        for name in replacements:
            if name not in files:
                raise Miss(f"replace: {name} is not a design file")

        # ---- run-time copies of the sources
        sources = []
        casts = 0
        for name in files:
            path = replacements.get(name, os.path.join(args.root, name))
            try:
                text = open(path).read()
            except OSError as error:
                raise Miss(f"design: cannot read {path} ({error})")
            pattern = ENUM_CASTS.get(os.path.basename(name))
            if pattern:
                text, count = pattern[0].subn(pattern[1], text)
                casts += count
            copy = os.path.join(args.work, "rtl", os.path.basename(name))
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            open(copy, "w").write(text)
            sources.append(copy)
        models = [os.path.join(args.root, name) for name in MODELS]
        bench = [os.path.join(TOOLS, "icg_model.sv"), os.path.join(TOOLS, "fct_xcheck_tb.sv")]

        # ---- build and run
        image = os.path.join(args.work, "xcheck.vvp")
        run(["iverilog", "-g2012", f"-DXCHECK_DUT={args.dut}", "-o", image, "-s", "fct_xcheck_tb",
             *models, *sources, *args.extra, *bench], os.path.join(args.work, "build.log"), args.timeout)
        log = os.path.join(args.work, "simulation.log")
        run(["vvp", "-n", image], log, args.timeout)
        lines = open(log).read().splitlines()
    except Miss as miss:
        print(f"xcheck: FAIL {miss}")
        record(args.result, "FAIL", args.key, f"not run: {miss}")
        return 1

    for line in lines:
        if line.startswith("XCHECK"):
            print(line)
    misses = [line for line in lines if line.startswith("XCHECK MISS")]
    ends = [line for line in lines if line.startswith("XCHECK END")]
    seconds = time.time() - start
    if not ends:
        print(f"xcheck: FAIL the bench did not reach its end, see {log}")
        record(args.result, "FAIL", args.key, f"not run: the bench did not reach its end, see {log}")
        return 1
    counts = dict(field.split("=", 1) for field in ends[-1].split()[2:] if "=" in field)
    figure = (f"{len(misses)} misses over {counts.get('samples', '?')} samples of the outputs after reset, "
              f"bench count {counts.get('misses', '?')} (0)")
    if misses or counts.get("misses") != "0":
        print(f"xcheck: FAIL {counts.get('misses', '?')} misses, {casts} enum casts, {seconds:.0f} s")
        record(args.result, "FAIL", args.key, figure)
        return 1
    print(f"xcheck: PASS {casts} enum casts, {seconds:.0f} s")
    record(args.result, "PASS", args.key, figure)
    return 0


def record(path, verdict, key, figure):
    line = f"{verdict} {key} {figure}"
    print(line)
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "a") as result:
            result.write(line + "\n")


if __name__ == "__main__":
    sys.exit(main())
