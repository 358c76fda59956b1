#!/usr/bin/env python3
# ============================================================================
# saif.py
# SAIF of one VCD window, hierarchy kept
# ============================================================================

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))
import activity  # noqa: E402
from own_check import Miss  # noqa: E402

KINDS_SKIPPED = ("real", "realtime", "string", "event", "parameter")


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------
# Scopes are kept as name tuples, because the netlists' instance names hold
# dots and brackets. Each identifier maps to the bits it carries, most
# significant first, as (scope, net name) pairs.
def read_header(stream, scope):
    timescale_ps = None
    path = []
    bits = {}
    pending = ""
    root = tuple(scope.split("."))
    for line in stream:
        pending += line
        if "$end" not in line:
            continue
        tokens = pending.split()
        pending = ""
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "$timescale":
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(tokens[1:-1]))
            if not match:
                raise Miss(f"vcd: unreadable timescale {' '.join(tokens[1:-1])}")
            factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            timescale_ps = int(match.group(1)) * factor
        elif keyword == "$scope":
            path.append(tokens[2])
        elif keyword == "$upscope":
            if not path:
                raise Miss("vcd: $upscope without a scope")
            path.pop()
        elif keyword == "$var":
            if len(tokens) < 6:
                raise Miss(f"vcd: unreadable declaration {' '.join(tokens)}")
            kind, width, code, name = tokens[1], int(tokens[2]), tokens[3], tokens[4]
            if kind in KINDS_SKIPPED or tuple(path[:len(root)]) != root:
                continue
            where = tuple(path[len(root):])
            span = tokens[5] if len(tokens) > 6 else ""
            match = re.match(r"^\[(-?\d+):(-?\d+)\]$", span)
            if width == 1 and not match:
                names = [(where, name)]
            elif match:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                names = [(where, f"{name}[{index}]") for index in range(high, low + step, step)]
                if len(names) != width:
                    raise Miss(f"vcd: {name} declares {width} bits over {span}")
            else:
                names = [(where, f"{name}[{index}]") for index in range(width - 1, -1, -1)]
            bits.setdefault(code, []).append(names)
        elif keyword == "$enddefinitions":
            break
    else:
        raise Miss("vcd: no $enddefinitions")
    if timescale_ps is None:
        raise Miss("vcd: no $timescale")
    if not bits:
        raise Miss(f"vcd: no signal under scope {scope}")
    return timescale_ps, bits


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
def measure(path, scope, start_ns, end_ns):
    if end_ns <= start_ns:
        raise Miss(f"empty window {start_ns} to {end_ns} ns")
    try:
        with open(path) as stream:
            timescale_ps, bits = read_header(stream, scope)
            toggles, high, end_ns = activity.measure(stream, bits, timescale_ps, start_ns, end_ns)
    except OSError as error:
        raise Miss(f"vcd: {error}")
    span = end_ns - start_ns
    nets = {}
    for code, groups in bits.items():
        for names in groups:
            for index, (where, name) in enumerate(names):
                high_ns = min(max(high[code][index], 0.0), span)
                nets.setdefault(where, []).append((name, toggles[code][index], high_ns))
    return nets, span


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------
# Instance names are written as they stand, which OpenSTA matches. Net names
# escape their brackets, as a simulator writes them.
def net_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write(path, scope, nets, span_ns):
    root = scope.split(".")
    children = {}
    for where in nets:
        for depth in range(len(where)):
            children.setdefault(where[:depth], set()).add(where[:depth + 1])
    duration = round(span_ns * 1000)
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "tools/power/saif.py")',
             "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {duration})"]

    def emit(where, depth):
        indent = " " * depth
        name = where[-1] if where else root[-1]
        lines.append(f"{indent}(INSTANCE {name}")
        if nets.get(where):
            lines.append(f"{indent} (NET")
            for net, count, high_ns in sorted(nets[where]):
                one = round(high_ns * 1000)
                lines.append(f"{indent}  ({net_name(net)} (T0 {duration - one}) (T1 {one}) (TX 0) (TC {count}))")
            lines.append(f"{indent} )")
        for child in sorted(children.get(where, ())):
            emit(child, depth + 1)
        lines.append(f"{indent})")

    for depth, name in enumerate(root[:-1]):
        lines.append(f"{' ' * depth}(INSTANCE {name}")
    emit((), len(root) - 1)
    for depth in reversed(range(len(root) - 1)):
        lines.append(f"{' ' * depth})")
    lines.append(")")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return sum(len(items) for items in nets.values())


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="SAIF of the nets under a VCD scope over a time window")
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted scope, e.g. fct_tb.dut")
    parser.add_argument("--log", help="bench log with the activity window figures")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        if args.log:
            start_ns, end_ns = activity.window_from_log(args.log)
        elif args.from_ns is not None and args.to_ns is not None:
            start_ns, end_ns = args.from_ns, args.to_ns
        else:
            raise Miss("no window: give --log, or --from-ns and --to-ns")
        nets, span = measure(args.vcd, args.scope, start_ns, end_ns)
        count = write(args.output, args.scope, nets, span)
    except Miss as miss:
        print(f"saif: FAIL {miss}")
        return 1
    print(f"saif: {count} nets under {args.scope} over {start_ns:g} to {end_ns:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
