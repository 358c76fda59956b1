#!/usr/bin/env python3
# ============================================================================
# share.py
# Clocked share of core-clock register bits
# ============================================================================

import json
import re
import sys

EDGES = re.compile(r"GATE_EDGES fct_tb\.dut\.(?:(\S+)\.u_share_probe|u_share_clock) (\d+)$")


def main(bits_path, log_path, run):
    bits = json.load(open(bits_path))
    lines = [line.rstrip() for line in open(log_path)]
    if not any(line == "BENCH PASS" for line in lines):
        sys.exit(f"share.py: run {run} did not pass ({log_path})")

    edges = {}
    for line in lines:
        match = EDGES.match(line)
        if match:
            edges[match.group(1) or "clk"] = int(match.group(2))
    cycles = edges.get("clk", 0)
    if cycles == 0:
        sys.exit(f"share.py: run {run} has no core clock edge in its activity window")
    if len(edges) < 2:
        sys.exit(f"share.py: run {run} reports no clock gate")

    total = 0
    clocked = 0
    missing = []
    for group in bits["groups"]:
        if group["port"] != "clk":
            continue
        source = group["source"]
        if source != "clk":
            source = source.removesuffix(".u_icg")
        if source not in edges:
            missing.append(source)
            continue
        total += group["bits"]
        clocked += group["bits"] * edges[source]
    if missing:
        sys.exit(f"share.py: run {run} has no edge count for {', '.join(missing)}")

    print(f"run {run}: {cycles} core cycles, {total} register bits")
    print(f"FIGURE clocked_register_share_{run} {clocked / (cycles * total):.4f}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: share.py BITS_JSON RUN_LOG RUN")
    main(*sys.argv[1:])
