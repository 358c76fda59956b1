#!/usr/bin/env python3
# ============================================================================
# share.py
# Clocked share and gate open cycles of core-clock registers
# ============================================================================

import collections
import json
import re
import sys

EDGES = re.compile(r"GATE_EDGES fct_tb\.dut\.(?:(\S+)\.u_share_probe|u_share_clock) (\d+)$")
DESCRIPTORS = re.compile(r"DESCRIPTORS fct_tb\.dut\.u_ingress\.u_share_descriptors offered (\d+) taken (\d+)$")
PARTITION = re.compile(r"u_sub(\d+)\.(.+)$")
INDEX = re.compile(r"\[\d+\]")


def fail(message):
    sys.exit(f"share.py: {message}")


def read_run(log_path, run):
    try:
        lines = [line.rstrip() for line in open(log_path)]
    except OSError as error:
        fail(f"run {run} has no log ({error.strerror}: {log_path})")
    if not any(line == "BENCH PASS" for line in lines):
        fail(f"run {run} did not pass ({log_path})")

    edges = {}
    descriptors = None
    for line in lines:
        match = EDGES.match(line)
        if match:
            edges[match.group(1) or "clk"] = int(match.group(2))
        match = DESCRIPTORS.match(line)
        if match:
            descriptors = (int(match.group(1)), int(match.group(2)))
    if edges.get("clk", 0) == 0:
        fail(f"run {run} has no core clock edge in its activity window")
    if len(edges) < 2:
        fail(f"run {run} reports no clock gate")
    return edges, descriptors


def gate_bits(bits):
    result = collections.Counter()
    for group in bits["groups"]:
        if group["port"] == "clk":
            result[group["source"].removesuffix(".u_icg")] += group["bits"]
    return result


# ----------------------------------------------------------------------------
# Clocked share of one run
# ----------------------------------------------------------------------------
def share(bits_path, log_path, run):
    bits = json.load(open(bits_path))
    edges, _ = read_run(log_path, run)
    cycles = edges["clk"]

    total = 0
    clocked = 0
    missing = []
    for source, count in gate_bits(bits).items():
        if source not in edges:
            missing.append(source)
            continue
        total += count
        clocked += count * edges[source]
    if missing:
        fail(f"run {run} has no edge count for {', '.join(missing)}")

    print(f"run {run}: {cycles} core cycles, {total} register bits")
    print(f"FIGURE clocked_register_share_{run} {clocked / (cycles * total):.4f}")


# ----------------------------------------------------------------------------
# Gate open cycles per descriptor over several runs
# ----------------------------------------------------------------------------
def kind_of(gate):
    match = PARTITION.match(gate)
    if match:
        return "partition", INDEX.sub("[*]", match.group(2)), int(match.group(1))
    return "top", INDEX.sub("[*]", gate), None


def rate(value, run):
    if run["taken"]:
        return f"{value / run['taken']:.3f}"
    return f"{1000 * value / run['cycles']:.3f}"


def ratio(numerator, denominator):
    return f"{numerator / denominator:.2f}" if numerator is not None and denominator else "-"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return [lines[0], "-" * len(lines[0])] + lines[1:] + [""]


def weighted_columns(runs, idle, weigh):
    idle_rate = weigh(idle) / idle["cycles"] if idle else 0.0
    columns = []
    above = {}
    for run in runs:
        weighted = weigh(run)
        columns += [weighted, rate(weighted, run)]
        if run["taken"]:
            above[run["name"]] = (weighted - idle_rate * run["cycles"]) / run["taken"]
    return columns + [ratio(above.get("quarter"), above.get("full"))]


def gates_report(bits_path, run_arguments):
    bits = json.load(open(bits_path))
    bit_count = gate_bits(bits)
    gates = sorted(gate.removesuffix(".u_icg") for gate in bits["chains"])
    parent = {gate.removesuffix(".u_icg"): [link.removesuffix(".u_icg") for link in chain]
              for gate, chain in bits["chains"].items()}

    runs = []
    for argument in run_arguments:
        run, separator, log_path = argument.partition("=")
        if not separator or not run or not log_path:
            fail(f"run argument {argument} is not RUN=LOG")
        edges, descriptors = read_run(log_path, run)
        if descriptors is None:
            fail(f"run {run} has no ingress descriptor count ({log_path})")
        missing = [gate for gate in gates if gate not in edges]
        if missing:
            fail(f"run {run} has no edge count for {', '.join(missing)}")
        unknown = [gate for gate in edges if gate != "clk" and gate not in parent]
        if unknown:
            fail(f"run {run} counts gates that the netlist lacks: {', '.join(unknown)}")
        runs.append({"name": run, "edges": edges, "cycles": edges["clk"],
                     "offered": descriptors[0], "taken": descriptors[1]})
    idle = next((run for run in runs if run["taken"] == 0), None)

    out = ["Clock gate open cycles per descriptor", ""]
    out.append("Descriptors are counted by a probe on the ingress handshake (desc_valid and")
    out.append("taken of u_ingress), in the same activity window as the edges.")
    out.append("")
    out += table(["run", "window cycles", "offered", "taken", "cycles per descriptor"],
                 [[run["name"], run["cycles"], run["offered"], run["taken"],
                   f"{run['cycles'] / run['taken']:.3f}" if run["taken"] else "-"] for run in runs])

    # Kinds
    kinds = collections.OrderedDict()
    for gate in gates:
        level, kind, _ = kind_of(gate)
        entry = kinds.setdefault((level, kind), {"gates": [], "bits": 0})
        entry["gates"].append(gate)
        entry["bits"] += bit_count[gate]

    for level, title in (("partition", "Partition gates of u_sub0 to u_sub3, edges summed over the copies"),
                         ("top", "Top gates, edges summed over the copies")):
        out.append(title)
        out.append("")
        header = ["gate kind", "copies", "bits each"]
        for run in runs:
            header += [f"{run['name']} edges", "per desc" if run["taken"] else "per kcycle"]
        header.append("quarter/full")
        rows = []
        for (kind_level, kind), entry in kinds.items():
            if kind_level != level:
                continue
            copies = len(entry["gates"])
            row = [kind, copies, round(entry["bits"] / copies)]
            figures = {}
            for run in runs:
                edges = sum(run["edges"][gate] for gate in entry["gates"])
                row += [edges, rate(edges / copies, run)]
                figures[run["name"]] = edges / copies / run["taken"] if run["taken"] else None
            row.append(ratio(figures.get("quarter"), figures.get("full")))
            rows.append(row)
        out += table(header, rows)

    # Register-bit-weighted totals
    groups = collections.defaultdict(list)
    for gate in gates:
        level, _, copy = kind_of(gate)
        groups["top gates" if level == "top" else f"u_sub{copy}"].append((gate, bit_count[gate]))
    groups = [("clk, no gate", [("clk", bit_count["clk"])])] + sorted(groups.items(), key=lambda item: item[0] != "top gates")
    gated = groups[1:]

    out.append("Register-bit edges (bits x edges of their gate), per descriptor and above idle")
    out.append("")
    header = ["group", "bits"]
    for run in runs:
        header += [f"{run['name']} bit-edges", "per desc" if run["taken"] else "per kcycle"]
    header += ["quarter/full above idle"]
    rows = []
    for name, members in groups + [("all", [member for _, group in groups for member in group])]:
        row = [name, sum(count for _, count in members)]
        row += weighted_columns(runs, idle, lambda run: sum(count * run["edges"][gate] for gate, count in members))
        rows.append(row)
    out += table(header, rows)

    # Clock pins of the gates themselves
    out.append("Edges at the clock pins of the gates (each gate sees the edges of the gate above it, or clk)")
    out.append("")
    header = ["group", "gates"]
    for run in runs:
        header += [f"{run['name']} pin edges", "per desc" if run["taken"] else "per kcycle"]
    header += ["quarter/full above idle"]
    rows = []
    for name, members in gated + [("all", [member for _, group in gated for member in group])]:
        names = [gate for gate, _ in members]
        row = [name, len(names)]
        row += weighted_columns(runs, idle, lambda run: sum(run["edges"][(parent[gate] or ["clk"])[0]] for gate in names))
        rows.append(row)
    out += table(header, rows)

    # Root gate of each copy
    roots = [gate for gate in gates if not parent[gate] and PARTITION.match(gate)]
    out.append("Partition root gates and the gates below them")
    out.append("")
    header = ["root gate", "gates below", "bits"]
    for run in runs:
        header += [f"{run['name']} edges", "per desc" if run["taken"] else "per kcycle"]
    rows = []
    for root in roots:
        row = [root, sum(1 for gate in gates if root in parent[gate]), bit_count[root]]
        for run in runs:
            row += [run["edges"][root], rate(run["edges"][root], run)]
        rows.append(row)
    out += table(header, rows)

    print("\n".join(out).rstrip())


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "--gates":
        gates_report(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) == 4 and not sys.argv[1].startswith("-"):
        share(*sys.argv[1:])
    else:
        sys.exit("usage: share.py BITS_JSON RUN_LOG RUN\n"
                 "       share.py --gates BITS_JSON RUN=LOG [RUN=LOG ...]")
