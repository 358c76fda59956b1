#!/usr/bin/env python3
# ============================================================================
# tree_power.py
# Clock power ahead of the gates, by branch
# ============================================================================

import argparse
import collections
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))
import power  # noqa: E402
import workload  # noqa: E402
from workload import Miss  # noqa: E402

# Branches by instance name, first match wins
BRANCHES = [
    ("slimdelay", "delay chains"),
    ("delaybuf", "delay buffers"),
    ("clk_trunk", "trunk and hub"),
    ("clk_pin_buffer", "clock pin buffer"),
    ("clk_top_root", "top root"),
    ("clk_top_gates", "gate drivers"),
    ("root_", "root gate branches"),
]


def branch(kind, name):
    if kind != "buffer":
        return {"gate": "clock gates", "register": "registers"}[kind]
    for prefix, label in BRANCHES:
        if name.startswith(prefix):
            return label
    return "other buffers"


def read_rows(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("buffer", "gate", "register"):
                raise Miss(f"{path}:{number}: unparsed line {line.strip()!r}")
            kind, master, name = fields[:3]
            rows.append((kind, master, name, *(float(value) for value in fields[3:])))
    if not rows:
        raise Miss(f"{path}: no cells")
    return rows


def summary(rows):
    totals = collections.OrderedDict()
    for kind, master, name, internal, switching, leakage in rows:
        label = branch(kind, name)
        count, value = totals.get(label, (0, 0.0))
        totals[label] = (count + 1, value + internal + switching + leakage)
    lines = [f"{'Branch':<22} {'Cells':>6} {'mW':>8}"]
    for label, (count, value) in sorted(totals.items(), key=lambda item: -item[1][1]):
        lines.append(f"{label:<22} {count:>6} {value * 1e3:>8.4f}")
    total = sum(value for _, value in totals.values())
    lines.append(f"{'total':<22} {len(rows):>6} {total * 1e3:>8.4f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="clock power ahead of the gates on a placed tree")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", required=True, choices=list(workload.LEVELS))
    parser.add_argument("--extra-lib", action="append", default=[], help="a copy's typical view at the top")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        libs = power.libraries(args.flow_home, args.level, args.extra_lib)
        table = args.output + ".tsv"
        env = dict(os.environ, POWER_LIBS=" ".join(libs), POWER_ODB=os.path.abspath(args.odb),
                   POWER_SDC=os.path.join(workload.ROOT, workload.LEVELS[args.level]["sdc"]),
                   POWER_CLOCK="clk", POWER_OUT=os.path.abspath(table))
        if os.path.exists(table):
            os.remove(table)
        result = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(HERE, "tree_power.tcl")],
                                env=env, cwd=workload.ROOT, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(table):
            raise Miss(f"openroad ended with {result.returncode}: {result.stdout[-2000:]}{result.stderr[-2000:]}")
        text = summary(read_rows(table))
    except Miss as error:
        print(f"FAIL tree_power: {error}")
        return 1
    with open(args.output, "w") as stream:
        stream.write(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
