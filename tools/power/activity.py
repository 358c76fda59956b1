#!/usr/bin/env python3
# ============================================================================
# activity.py
# Toggles and high time of every bit in a VCD window
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from own_check import Miss  # noqa: E402



# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
def window_from_log(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Miss(f"log: cannot read {path} ({error})")
    for line in lines:
        match = re.match(r"^FIGURE (activity_start_ns|activity_end_ns) (\d+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if "BENCH PASS" not in lines:
        raise Miss(f"log: no BENCH PASS in {path}")
    if set(figures) != {"activity_start_ns", "activity_end_ns"}:
        raise Miss(f"log: no activity window figures in {path}")
    return figures["activity_start_ns"], figures["activity_end_ns"]


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------
# Each identifier maps to the bits that it carries, most significant first,
# as names relative to the scope. Identifiers outside the scope are kept only
# when they carry the window signal.
def read_header(stream, scope, window_signal):
    timescale_ps = None
    path = []
    bits = {}
    window_id = None
    pending = ""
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
            path.pop()
        elif keyword == "$var":
            kind, width, code, name = tokens[1], int(tokens[2]), tokens[3], tokens[4]
            full = ".".join(path + [name])
            if full == window_signal:
                window_id = code
            if kind in ("real", "realtime", "string", "event"):
                continue
            prefix = scope + "."
            if not full.startswith(prefix):
                continue
            relative = full[len(prefix):]
            span = tokens[5] if len(tokens) > 6 else ""
            match = re.match(r"^\[(-?\d+):(-?\d+)\]$", span)
            if width == 1 and not match:
                names = [relative]
            elif match:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                names = [f"{relative}[{index}]" for index in range(high, low + step, step)]
                if len(names) != width:
                    raise Miss(f"vcd: {full} declares {width} bits over {span}")
            else:
                names = [f"{relative}[{index}]" for index in range(width - 1, -1, -1)]
            bits.setdefault(code, []).append(names)
        elif keyword == "$enddefinitions":
            break
    else:
        raise Miss("vcd: no $enddefinitions")
    if timescale_ps is None:
        raise Miss("vcd: no $timescale")
    if not bits:
        raise Miss(f"vcd: no signal under scope {scope}")
    if window_id is None:
        raise Miss(f"vcd: no signal {window_signal}")
    return timescale_ps, bits, window_id


def parse_value(text, width):
    text = text.lower().replace("x", "0").replace("z", "0")
    try:
        value = int(text, 2)
    except ValueError:
        raise Miss(f"vcd: unreadable value b{text}")
    return value & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# Per bit, high time is the sum of fall times less the sum of rise times,
# so only bits that toggle cost any work.
def measure(stream, bits, timescale_ps, start_ns, end_ns=None):
    widths = {code: len(groups[0]) for code, groups in bits.items()}
    value = {code: 0 for code in bits}
    toggles = {code: [0] * widths[code] for code in bits}
    high = {code: [0.0] * widths[code] for code in bits}
    started = False
    now = 0.0

    def add_high(sign, time_ns):
        for code in bits:
            current = value[code]
            width = widths[code]
            while current:
                low_bit = current & -current
                high[code][width - low_bit.bit_length()] += sign * time_ns
                current ^= low_bit

    def change(code, new):
        old = value[code]
        if new == old:
            return
        value[code] = new
        if not started:
            return
        width = widths[code]
        flipped = old ^ new
        while flipped:
            low_bit = flipped & -flipped
            index = width - low_bit.bit_length()
            toggles[code][index] += 1
            if new & low_bit:
                high[code][index] -= now
            else:
                high[code][index] += now
            flipped ^= low_bit

    for line in stream:
        first = line[:1]
        if first in ("", " ", "\n", "$"):
            continue
        if first == "#":
            now = int(line[1:]) * timescale_ps / 1000.0
            if end_ns is not None and now > end_ns:
                break
            if not started and now >= start_ns:
                add_high(-1.0, start_ns)
                started = True
            continue
        if first in "01xzXZ":
            code = line[1:].strip()
            if code in value:
                change(code, 1 if first == "1" else 0)
        elif first in "bB":
            text, code = line[1:].split()
            if code in value:
                change(code, parse_value(text, widths[code]))
        elif first in "rRsS":
            continue
        else:
            raise Miss(f"vcd: unreadable line {line.strip()[:60]}")
    if not started:
        raise Miss(f"vcd: ends at {now:.1f} ns, before the window opens at {start_ns:.1f} ns")
    if end_ns is None:
        end_ns = now
    if now < end_ns:
        raise Miss(f"vcd: ends at {now:.1f} ns, before the window closes at {end_ns:.1f} ns")
    add_high(1.0, end_ns)
    return toggles, high, end_ns


# The window signal needs a window of its own: measuring starts at its first
# rise and ends at its last fall, so the file is read twice.
def signal_window(path, window_signal, scope):
    with open(path) as stream:
        timescale_ps, _, window_id = read_header(stream, scope, window_signal)
        value = 0
        edges = []
        now = 0.0
        for line in stream:
            if line.startswith("#"):
                now = int(line[1:]) * timescale_ps / 1000.0
            elif line[:1] in "01xzXZ" and line[1:].strip() == window_id:
                level = 1 if line[0] == "1" else 0
                if level != value:
                    edges.append((now, level))
                value = level
            elif line[:1] in "bB" and line.split()[-1] == window_id:
                level = 1 if parse_value(line[1:].split()[0], 1) else 0
                if level != value:
                    edges.append((now, level))
                value = level
    rises = [time for time, level in edges if level == 1]
    falls = [time for time, level in edges if level == 0]
    if not rises or not falls or falls[-1] <= rises[0]:
        raise Miss(f"vcd: {window_signal} never rises and falls again")
    return rises[0], falls[-1]
