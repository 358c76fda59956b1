#!/usr/bin/env python3
# ============================================================================
# charges.py
# Gate-level bench activity and the requirement's macro charges
# ============================================================================

import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "power"))
sys.path.insert(0, os.path.dirname(HERE))
import activity  # noqa: E402
import gatelevel  # noqa: E402
import saif  # noqa: E402
import workload  # noqa: E402
from own_check import Miss  # noqa: E402

WHOLE = (None, None)


# ----------------------------------------------------------------------------
# Tables with a header line
# ----------------------------------------------------------------------------
def read_columns(path, what, columns, numbers=(), separator="\t"):
    """Rows of the named columns, those in numbers as floats."""
    if not os.path.exists(path):
        raise Miss(f"{what}: {path} missing")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split(separator)
        if not set(columns) <= set(header):
            raise Miss(f"{what}: unexpected header {header} in {path}")
        indexes = [header.index(column) for column in columns]
        for line in stream:
            fields = line.rstrip("\n").split(separator)
            try:
                rows.append(tuple(float(fields[index]) if column in numbers else fields[index]
                                  for column, index in zip(columns, indexes)))
            except (ValueError, IndexError):
                raise Miss(f"{what}: unreadable line '{line.strip()[:80]}' in {path}")
    return rows


# ----------------------------------------------------------------------------
# Bench runs on the final netlists
# ----------------------------------------------------------------------------
# The runs share own-power's build in the gls folder of --power-work and are
# named as its runs are, with one SAIF for each window. A window is a pair of
# bounds, each a time in ns, a FIGURE name of the log or None for the end of
# the run. The storm's eviction window is named for its phase.
def window_name(window):
    if window == workload.STORM_WINDOW:
        return "evictions"
    if window == WHOLE:
        return "whole"
    start, end = window
    return f"{'start' if start is None else start}_{'end' if end is None else end}"


def figure(lines, name, log):
    for line in lines:
        match = re.match(rf"^FIGURE {re.escape(name)} (\S+)\s*$", line)
        if match:
            try:
                return float(match.group(1))
            except ValueError:
                raise Miss(f"gls: unreadable FIGURE {name} '{match.group(1)}' in {log}")
    raise Miss(f"gls: no FIGURE {name} in {log}")


# The end of a run is the last time stamp of its VCD, read from the tail.
def vcd_end_ns(path):
    try:
        with open(path) as stream:
            timescale_ps, _ = saif.read_header(stream, gatelevel.SCOPE)
        with open(path, "rb") as stream:
            stream.seek(0, os.SEEK_END)
            stream.seek(max(0, stream.tell() - 65536))
            stamps = re.findall(rb"^#(\d+)\s*$", stream.read(), re.M)
    except OSError as error:
        raise Miss(f"vcd: cannot read {path} ({error.strerror})")
    if not stamps:
        raise Miss(f"vcd: no time stamp at the end of {path}")
    return int(stamps[-1]) * timescale_ps / 1000.0


def bounds(window, vcd, lines, log):
    start, end = (figure(lines, bound, log) if isinstance(bound, str) else bound for bound in window)
    start, end = start or 0.0, vcd_end_ns(vcd) if end is None else end
    if end <= start:
        raise Miss(f"window: ends at {end:.1f} ns, not after its start at {start:.1f} ns, in {log}")
    if window == workload.STORM_WINDOW:
        check_fill(vcd, start, end)
    return start, end


# ----------------------------------------------------------------------------
# Descriptors around the storm window
# ----------------------------------------------------------------------------
# The port takes one descriptor in each cycle that desc_valid is high, so
# the count is its high time over the clock period. Rounding keeps a bound
# printed in whole ns, up to half a cycle early or late, from moving it.
def descriptor_counts(vcd, start, end):
    """Descriptors before, inside and after the window."""
    high = [0.0, 0.0, 0.0]

    def add(rise, fall):
        for index, (low, top) in enumerate(((0.0, start), (start, end), (end, math.inf))):
            high[index] += max(0.0, min(fall, top) - max(rise, low))

    try:
        with open(vcd) as stream:
            timescale_ps, _, signal = activity.read_header(stream, gatelevel.SCOPE, workload.DESCRIPTOR_SIGNAL)
            now = 0.0
            rise = None
            for line in stream:
                first = line[:1]
                if first == "#":
                    now = int(line[1:]) * timescale_ps / 1000.0
                    continue
                if first in "01xzXZ" and line[1:].strip() == signal:
                    level = first == "1"
                elif first in "bB" and line.split()[-1] == signal:
                    level = activity.parse_value(line[1:].split()[0], 1) == 1
                else:
                    continue
                if level and rise is None:
                    rise = now
                elif not level and rise is not None:
                    add(rise, now)
                    rise = None
            if rise is not None:
                add(rise, now)
    except OSError as error:
        raise Miss(f"vcd: cannot read {vcd} ({error.strerror})")
    return [round(time / workload.PERIOD_NS) for time in high]


def check_fill(vcd, start, end):
    before, inside, after = descriptor_counts(vcd, start, end)
    begin, finish = workload.STORM_WINDOW
    if before != workload.TABLE_ENTRIES:
        raise Miss(f"window: {before} descriptors before {begin} at {start:.1f} ns, "
                   f"where the table's fill is {workload.TABLE_ENTRIES}")
    if not inside:
        raise Miss(f"window: no descriptor between {begin} and {finish}")
    if after > 1:
        raise Miss(f"window: {after} descriptors after {finish} at {end:.1f} ns, which must be the last")


def run_saif(args, test, window):
    """SAIF of one window of a bench run on the final netlists."""
    named = (f"_{window_name(window)}", lambda vcd, lines, log: bounds(window, vcd, lines, log))
    return gatelevel.saif_files(args.power_work, args.part_out, args.top_out, [test], args.flow_home, args.jobs,
                                args.timeout, named)[test]


# ----------------------------------------------------------------------------
# Enables from a SAIF
# ----------------------------------------------------------------------------
# Reads the layout that saif.py writes, one item a line, and refuses any
# other line, so that a file cut short is never read as a quiet block.
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
HEADER_LINE = re.compile(r"^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) (.*)\)$")


def read_saif(path, scope, instances):
    """Length in ns, and rate a cycle and duty of each net of the named instances under scope."""
    wanted = {tuple(scope.split("/")) + (name,): name for name in instances}
    fields = {}
    counts = {}
    where = []
    opened = closed = in_net = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Miss(f"saif: cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        item = NET_LINE.match(text)
        header = HEADER_LINE.match(text)
        if in_net and item:
            if tuple(where) in wanted:
                net = re.sub(r"\\([\[\]])", r"\1", item.group(1))
                counts[f"{wanted[tuple(where)]}.{net}"] = (int(item.group(5)), int(item.group(3)))
        elif in_net and text == ")":
            in_net = False
        elif in_net:
            raise Miss(f"saif: unreadable line {number} '{text[:60]}' of {path}")
        elif text == "(NET" and where:
            in_net = True
        elif text.startswith("(INSTANCE ") and len(text.split()) == 2 and opened:
            where.append(text.split()[1])
        elif text == ")" and where:
            where.pop()
        elif text == ")" and opened and not closed:
            closed = True
        elif text == "(SAIFILE" and not opened:
            opened = True
        elif header and opened and not where:
            fields[header.group(1)] = header.group(2)
        else:
            raise Miss(f"saif: unreadable line {number} '{text[:60]}' of {path}")
    if not closed:
        raise Miss(f"saif: {path} ends inside {'/'.join(where) or 'its header'}")
    timescale = re.match(r"^(\d+)(ps|ns)$", fields.get("TIMESCALE", ""))
    duration = fields.get("DURATION", "")
    if not timescale or not duration.isdigit() or not int(duration):
        raise Miss(f"saif: no TIMESCALE or DURATION in {path}")
    span_ns = int(duration) * int(timescale.group(1)) * (1.0 if timescale.group(2) == "ns" else 1e-3)
    cycles = span_ns / workload.PERIOD_NS
    rows = {key: (toggles / cycles, high / int(duration)) for key, (toggles, high) in counts.items()}
    return span_ns, rows
