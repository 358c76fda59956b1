#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Routed cell and macro area over the core
# ============================================================================

import argparse
import math
import os
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(TOOLS, "utilization.tcl")

sys.path.insert(0, os.path.dirname(TOOLS))
import own_check  # noqa: E402
from own_check import Miss  # noqa: E402


# ----------------------------------------------------------------------------
# Areas from openroad
# ----------------------------------------------------------------------------
def measure(work, label, odb="", lefs=(), deffile="", timeout=600):
    sources = [odb] if odb else list(lefs) + [deffile]
    for path in sources:
        if not path or not os.path.isfile(path):
            raise Miss(f"database missing ({path})")
    os.makedirs(work, exist_ok=True)
    table = os.path.abspath(os.path.join(work, f"{label}.tsv"))
    if os.path.exists(table):
        os.remove(table)
    session = os.path.join(work, f"{label}.tcl")
    with open(session, "w") as handle:
        handle.write("namespace eval ::area {}\n")
        handle.write(f"set ::area::odb {{{os.path.abspath(odb) if odb else ''}}}\n")
        handle.write("set ::area::lefs [list " + " ".join("{" + os.path.abspath(lef) + "}" for lef in lefs) + "]\n")
        handle.write(f"set ::area::def {{{os.path.abspath(deffile) if deffile else ''}}}\n")
        handle.write(f"set ::area::out {{{table}}}\n")
        handle.write(f"source {{{SCRIPT}}}\n")
    log = os.path.join(work, f"{label}.log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", session]
    code = own_check.launch(command, log, timeout)
    errors = [line for line in open(log).read().splitlines() if line.startswith(("Error", "[ERROR"))]
    if code != 0 or errors:
        raise Miss(f"openroad: exit {code}, see {log}: " + " | ".join(errors[:2]))
    return read_table(table)


def read_table(path):
    lines = own_check.read_table(path)
    facts = {"areas": {"std": 0.0, "tap": 0.0, "fill": 0.0, "macro": 0.0}, "counts": {}, "macros": {}}
    for line in lines[:-1]:
        fields = line.split("\t")
        try:
            if fields[0] == "design" and len(fields) == 2:
                facts["design"] = fields[1]
            elif fields[0] in ("die", "core") and len(fields) == 5:
                facts[fields[0]] = [float(value) for value in fields[1:]]
            elif fields[0] == "master" and len(fields) == 5 and fields[1] in facts["areas"]:
                number, area = int(fields[3]), float(fields[4])
                facts["areas"][fields[1]] += number * area
                facts["counts"][fields[1]] = facts["counts"].get(fields[1], 0) + number
                if fields[1] == "macro":
                    facts["macros"][fields[2]] = (number, area)
            else:
                raise ValueError
        except ValueError:
            raise Miss(f"unparsed line in {path}: {line[:80]}")
    if "core" not in facts or "die" not in facts:
        raise Miss(f"no die or core box in {path}")
    return facts


# ----------------------------------------------------------------------------
# Outline that the bound would give
# ----------------------------------------------------------------------------
# The smallest die of the given aspect whose core, inset on every side and
# cut to whole rows and sites, holds the used area at the bound.
def outline(used, bound, ratio, inset, site, row):
    needed = used / (bound / 100.0)
    rows = 1
    while True:
        core_height = rows * row
        die_height = core_height + 2 * inset
        die_width = ratio * die_height
        core_width = math.floor(round((die_width - 2 * inset) / site, 6)) * site
        if core_width * core_height >= needed:
            return needed, (die_width, die_height), (core_width, core_height)
        rows += 1


def summary(facts):
    areas = facts["areas"]
    text = (f"cells {areas['std']:.1f} um2 ({facts['counts'].get('std', 0)}), "
            f"taps {areas['tap']:.1f} um2, macros {areas['macro']:.1f} um2")
    if facts["macros"]:
        text += " (" + ", ".join(f"{number} x {name} {area:.1f}"
                                 for name, (number, area) in sorted(facts["macros"].items())) + ")"
    return text


def main():
    parser = argparse.ArgumentParser(description="utilization of a routed block")
    parser.add_argument("--name", default="fct_subtable")
    parser.add_argument("--odb", default="", help="routed database of the block")
    parser.add_argument("--lef", action="append", default=[], help="with --def, in place of --odb")
    parser.add_argument("--def", dest="deffile", default="")
    parser.add_argument("--top-name", default="fct")
    parser.add_argument("--top-odb", default="", help="top database, whose areas are given for information")
    parser.add_argument("--max", type=float, default=54.0, help="bound in percent of the core")
    parser.add_argument("--ratio", type=float, default=1.5, help="die width over height")
    parser.add_argument("--inset", type=float, default=0.54, help="core inset in um")
    parser.add_argument("--site", type=float, default=0.054)
    parser.add_argument("--row", type=float, default=0.27)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", default="")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    lines = []
    key = f"{args.name}:own_utilization:core"
    try:
        facts = measure(args.work, args.name, args.odb, args.lef, args.deffile, args.timeout)
        core = facts["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        if core_area <= 0:
            raise Miss(f"empty core box {core}")
        used = facts["areas"]["std"] + facts["areas"]["tap"] + facts["areas"]["macro"]
        utilization = 100.0 * used / core_area
        lines.append(own_check.result(utilization <= args.max, key,
                                      f"{utilization:.2f}% of the core {core_area:.1f} um2 (at most {args.max:g}%), "
                                      f"{summary(facts)}, fill and decap {facts['areas']['fill']:.1f} um2 not counted"))
        needed, die, inner = outline(used, args.max, args.ratio, args.inset, args.site, args.row)
        lines.append(f"INFO {args.name}:own_utilization:outline {used:.1f} um2 at {args.max:g}% needs a core of "
                     f"{needed:.1f} um2: die {die[0]:.3f} x {die[1]:.3f} um ({args.ratio:g}:1), "
                     f"core {inner[0]:.3f} x {inner[1]:.3f} um at {args.inset:g} um inset")
    except Miss as miss:
        lines.append(own_check.cannot_run(key, miss))

    if args.top_odb:
        try:
            facts = measure(args.work, args.top_name, args.top_odb, timeout=args.timeout)
            core = facts["core"]
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            lines.append(f"INFO {args.top_name}:own_utilization:areas {summary(facts)}, core {core_area:.1f} um2")
        except Miss as miss:
            lines.append(own_check.cannot_run(f"{args.top_name}:own_utilization:areas", miss))

    return own_check.finish(lines, args.report)


if __name__ == "__main__":
    sys.exit(main())
