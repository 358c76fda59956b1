#!/usr/bin/env python3
# ============================================================================
# ir.py
# Static drop per rail at 1.25 times the storm load
# ============================================================================

import argparse
import concurrent.futures
import math
import os
import re
import struct
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "power"))
sys.path.insert(0, os.path.dirname(HERE))
import charges  # noqa: E402
import gatelevel  # noqa: E402
import own_check  # noqa: E402
import power  # noqa: E402
import workload  # noqa: E402
from workload import Miss  # noqa: E402

NETS = ["VDD", "VSS"]
TOTAL_LIMIT_PCT = 3.0

# The kit gives M8 and M9 no resistance. These are the extraction rules'
# values, in the units of set_layer_rc.
UPPER_LAYER_RC = "M8 8.4e-3 M9 8.9e-3"


def read_limit(path):
    text = own_check.read_text(path, "limits")
    match = re.search(r"^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$", text, re.M)
    if not match:
        raise Miss(f"limits: no ir_drop_pct in {path}")
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# A run whose SAIF reached few of its pins would rest on the timer's default
# activity, so it stops the level.
def cell_and_macro_power(out_dir, level, saif_path, scope, args, extra_libs=()):
    """Watts of each instance at the storm load, macros by the requirement's charge, before scaling."""
    run = power.netlist_power(args.power_work, out_dir, level, "storm", saif_path, scope, args.flow_home,
                              extra_libs, args.timeout)
    if run["annotated"] < power.ANNOTATED_MIN * run["pins"]:
        raise Miss(f"storm: {run['annotated']} of {run['pins']} pins of {scope} annotated from "
                   f"{os.path.relpath(saif_path)}, at least {100 * power.ANNOTATED_MIN:.0f}%")
    macros = [row[0] for row in run["rows"] if row[2] == "macro" and row[1].startswith("fake")]
    run["window_ns"], duties = charges.read_saif(saif_path, scope, macros)
    watts = {}
    for name, cell, kind, *_, milliwatts in run["rows"]:
        if kind == "macro" and cell.startswith("fake"):
            charge, _ = workload.rule_mw(cell, name, duties)
            watts[name] = charge * 1e-3
        elif kind == "macro":
            watts[name] = None
        elif milliwatts > 0:
            watts[name] = milliwatts * 1e-3
    return watts, run


def write_power(path, watts, scale):
    total = 0.0
    with open(path, "w") as out:
        out.write("instance\twatts\n")
        for name in sorted(watts):
            value = watts[name] * scale
            total += value
            out.write(f"{name}\t{value:.6e}\n")
    return total


# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# Each bump feeds its own net's top straps under its pad. The solver's source
# file takes x, y, the size of the feed and its voltage, in um and volts.
def read_feeds(bumps):
    lines = own_check.read_text(bumps, "bumps").splitlines()
    points = {net: [] for net in NETS}
    for line in lines[1:]:
        fields = line.split()
        try:
            if len(fields) != 4 or fields[0] not in points:
                raise ValueError
            points[fields[0]].append((float(fields[2]), float(fields[3])))
        except ValueError:
            raise Miss(f"bumps: unreadable line '{line}' in {bumps}")
    for net in NETS:
        if not points[net]:
            raise Miss(f"bumps: no feed point of {net} in {bumps}")
    return points


def write_sources(points, folder, volts, size):
    for net in NETS:
        level = volts if net == "VDD" else 0.0
        with open(os.path.join(folder, f"{net}.vsrc"), "w") as out:
            for x, y in points[net]:
                out.write(f"{x:.4f},{y:.4f},{size:.4f},{level:.4f}\n")
    return {net: len(points[net]) for net in NETS}


# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# The feed points do not give a bump's centre, only that it lies within half
# a pad of each of its points. So a pair of bumps fails the pitch only when
# the farthest two such centres are still closer than the pitch, and the
# outline is covered when each of its points is within half a cell diagonal
# of the nearest such centre.
def pads(points, pad):
    """The box of possible centres of each bump, as (net, x0, y0, x1, y1)."""
    found = []
    for net in NETS:
        groups = []
        for x, y in points[net]:
            near = [group for group in groups
                    if any(abs(x - u) <= pad and abs(y - v) <= pad for u, v in group)]
            merged = [(x, y)] + [point for group in near for point in group]
            groups = [group for group in groups if group not in near] + [merged]
        for group in groups:
            xs = [x for x, _ in group]
            ys = [y for _, y in group]
            box = (max(xs) - pad / 2, max(ys) - pad / 2, min(xs) + pad / 2, min(ys) + pad / 2)
            if box[0] > box[2] or box[1] > box[3]:
                raise Miss(f"bumps: the {net} feed points around ({min(xs):.1f}, {min(ys):.1f}) um "
                           f"spread over more than one {pad} um pad")
            found.append((net, *box))
    return found


def read_die(text, log):
    match = re.search(r"^IR-DIE (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not match:
        raise Miss(f"solver: no outline in {log}")
    return tuple(float(value) for value in match.groups())


def judge_bumps(level, points, die, pad, pitch):
    key = f"{level}:own_ir:bumps"
    found = pads(points, pad)
    for index, (net, *box) in enumerate(found):
        for other, *near in found[index + 1:]:
            apart = math.hypot(max(box[2] - near[0], near[2] - box[0]), max(box[3] - near[1], near[3] - box[1]))
            if apart < pitch - 1e-3:
                return own_check.result(False, key, f"a {net} bump near ({(box[0] + box[2]) / 2:.1f}, "
                                        f"{(box[1] + box[3]) / 2:.1f}) um and a {other} bump near "
                                        f"({(near[0] + near[2]) / 2:.1f}, {(near[1] + near[3]) / 2:.1f}) um are "
                                        f"at most {apart:.1f} um apart, under the {pitch} um pitch")
    reach = pitch / math.sqrt(2.0)
    x0, y0, x1, y1 = die
    steps = [max(1, int(math.ceil((x1 - x0) / 2.0))), max(1, int(math.ceil((y1 - y0) / 2.0)))]
    worst = (0.0, x0, y0)
    for column in range(steps[0] + 1):
        x = x0 + (x1 - x0) * column / steps[0]
        for row in range(steps[1] + 1):
            y = y0 + (y1 - y0) * row / steps[1]
            gap = min(math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                      for _, *box in found)
            worst = max(worst, (gap, x, y))
    counts = {net: sum(1 for bump in found if bump[0] == net) for net in NETS}
    text = (f"{len(found)} bumps ({counts['VDD']} VDD, {counts['VSS']} VSS) on the {x1 - x0:.1f} x "
            f"{y1 - y0:.1f} um outline, none closer than the {pitch} um pitch, farthest point of the outline "
            f"{worst[0]:.1f} um from a bump at ({worst[1]:.1f}, {worst[2]:.1f}) um (at most {reach:.1f})")
    return own_check.result(worst[0] <= reach + 1e-3, key, text)


# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------
def solve(odb, power_path, folder, args):
    env = dict(os.environ)
    env.update({
        "IR_UNITS_LIB": os.path.join(args.flow_home, "platforms/asap7/lib/NLDM/fakeram_256x128.lib"),
        "IR_ODB": odb,
        "IR_PLATFORM_RC": os.path.join(args.flow_home, "platforms/asap7/setRC.tcl"),
        "IR_LAYER_RC": UPPER_LAYER_RC,
        "IR_POWER": power_path,
        "IR_VOLTS": str(args.volts),
        "IR_OUT": folder,
        "IR_NETS": " ".join(NETS),
    })
    for net in NETS:
        path = os.path.join(folder, f"{net}.voltage.csv")
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(folder, "ir.log")
    try:
        workload.run(["openroad", "-no_init", "-threads", str(args.jobs), "-exit", os.path.join(HERE, "ir.tcl")],
                     log, args.timeout * 2, env)
    except Miss as miss:
        if "IR-FAIL" not in open(log).read():
            raise
        if re.search(r"^IR-FAIL (?!VDD |VSS )", open(log).read(), re.M):
            raise miss
    given = total_power(power_path)
    text = open(log).read()
    rails = {}
    for net in NETS:
        failure = re.search(rf"^IR-FAIL {net} (.*)$", text, re.M)
        if failure:
            errors = re.findall(r"^\[ERROR (PSM-\d+)\] (.*)$", text, re.M)
            reason = "; ".join(f"{code} {words}" for code, words in errors if code == failure.group(1).strip())
            rails[net] = Miss(f"solver: {net} not solved, {reason or failure.group(1)}, see {log}")
            continue
        try:
            check_attached(text, net, given, log)
            rails[net] = read_voltages(os.path.join(folder, f"{net}.voltage.csv"))
        except Miss as miss:
            rails[net] = miss
    return rails


def total_power(path):
    with open(path) as stream:
        stream.readline()
        return sum(float(line.split("\t")[1]) for line in stream)


# The solver drops the current of an instance that it cannot place on the
# grid without saying so, so its own total must match what it was given.
def check_attached(text, net, given, log):
    seen = dict(re.findall(r"Net\s*:\s*(\S+)\s*\n(?:.*\n)*?Total power\s*:\s*(\S+) W", text))
    if net not in seen:
        raise Miss(f"solver: no total power of {net} in {log}")
    attached = float(seen[net])
    if abs(attached - given) > 0.005 * given:
        raise Miss(f"solver: {net} carries {attached * 1e3:.3f} mW of the {given * 1e3:.3f} mW given, see {log}")


def read_voltages(path):
    points = charges.read_columns(path, "solver", ["X location", "Y location", "Voltage"],
                                  {"X location", "Y location", "Voltage"}, ",")
    if not points:
        raise Miss(f"solver: no node in {path}")
    return points


def worst_drop(net, points, volts):
    """Worst drop in volts and its place."""
    if net == "VDD":
        x, y, voltage = min(points, key=lambda point: point[2])
        return volts - voltage, x, y
    x, y, voltage = max(points, key=lambda point: point[2])
    return voltage, x, y


# The partition is held to its own share of the limit. The top's figure is
# its own drop plus the partition's, since the two add along the path from a
# bump to a cell inside a copy.
def judge(level, rails, volts, limit, partition_pct, where):
    lines = []
    for net in NETS:
        key = f"{level}:own_ir:{net}"
        if isinstance(rails[net], Miss):
            lines.append(own_check.cannot_run(key, rails[net]))
            continue
        drop, x, y = worst_drop(net, rails[net], volts)
        pct = 100.0 * drop / volts
        place = f"worst at ({x:.1f}, {y:.1f}) um, {where}"
        if level == "fct_subtable":
            partition_pct[net] = pct
            lines.append(own_check.result(pct <= limit, key,
                                          f"{pct:.3f} % of {volts} V ({drop * 1e3:.2f} mV; at most {limit}, "
                                          f"the partition's share; {place})"))
        elif net not in partition_pct:
            lines.append(own_check.cannot_run(key, f"the partition's own drop of {net}, "
                                                   f"which adds to the top's {pct:.3f} %, is missing"))
        else:
            total = pct + partition_pct[net]
            lines.append(own_check.result(total <= limit, key,
                                          f"{total:.3f} % of {volts} V (at most {limit}; top {pct:.3f} % plus "
                                          f"partition {partition_pct[net]:.3f} %; {place})"))
    return lines


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
# One panel per rail, the worst drop in each bin, blue at no drop to red at
# the larger rail's worst; a scale bar runs up the right edge.
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (0, 170, 220)), (0.6, (80, 200, 60)),
             (0.8, (250, 210, 0)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw_map(path, rails, volts, scale_um, zoom=1):
    rails = {net: ([] if isinstance(points, Miss) else points) for net, points in rails.items()}
    xs = [point[0] for points in rails.values() for point in points]
    ys = [point[1] for points in rails.values() for point in points]
    if not xs:
        raise Miss("map: no rail was solved")
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    panel_w = max(1, int(math.ceil((x1 - x0) / scale_um)) + 1)
    panel_h = max(1, int(math.ceil((y1 - y0) / scale_um)) + 1)
    gap, bar = 12, 16
    width = 2 * panel_w * zoom + 3 * gap + bar
    height = panel_h * zoom + 2 * gap
    pixels = [[255] * (3 * width) for _ in range(height)]
    drops = {}
    for net, points in rails.items():
        grid = [[None] * panel_w for _ in range(panel_h)]
        for x, y, voltage in points:
            drop = volts - voltage if net == "VDD" else voltage
            column = int((x - x0) / scale_um)
            row = panel_h - 1 - int((y - y0) / scale_um)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        drops[net] = grid
    top = max(value for grid in drops.values() for row in grid for value in row if value is not None)
    top = top if top > 0 else 1.0
    for index, net in enumerate(NETS):
        left = gap + index * (panel_w * zoom + gap)
        for row in range(panel_h * zoom):
            line = pixels[gap + row]
            for column in range(panel_w * zoom):
                value = drops[net][row // zoom][column // zoom]
                rgb = (235, 235, 235) if value is None else colour(value / top)
                offset = 3 * (left + column)
                line[offset:offset + 3] = rgb
    left = 2 * panel_w * zoom + 3 * gap
    for row in range(panel_h * zoom):
        rgb = colour(1.0 - row / max(1, panel_h * zoom - 1))
        for column in range(bar):
            offset = 3 * (left + column)
            pixels[gap + row][offset:offset + 3] = rgb
    write_png(path, width, height, pixels)
    return top


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def run_level(level, args, saif_path):
    folder = os.path.join(args.work, level)
    os.makedirs(folder, exist_ok=True)
    if level == "fct_subtable":
        watts, run = cell_and_macro_power(args.part_out, level, saif_path, "fct_tb/dut/u_sub0", args)
        runs = [run]
        odb = os.path.join(args.part_out, "layout", "final.odb")
        for net in NETS:
            path = os.path.join(folder, f"{net}.vsrc")
            if os.path.exists(path):
                os.remove(path)
        feeds = "the partition's block pins"
    else:
        block_lib = os.path.join(args.part_abstract, "fct_subtable_typical.lib")

        def one(copy):
            if copy is None:
                return cell_and_macro_power(args.top_out, level, saif_path, "fct_tb/dut", args, [block_lib])
            return cell_and_macro_power(args.part_out, "fct_subtable", saif_path, f"fct_tb/dut/{copy}", args)

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(one, [None] + workload.COPIES))
        watts = results[0][0]
        runs = [run for _, run in results]
        for copy, (inner, _) in zip(workload.COPIES, results[1:]):
            if copy not in watts:
                raise Miss(f"top: no instance {copy} in the power table")
            watts[copy] = sum(inner.values())
        missing = [name for name, value in watts.items() if value is None]
        if missing:
            raise Miss(f"top: no power for block {missing[0]}")
        odb = os.path.join(args.top_out, "layout", "final.odb")
        points = read_feeds(args.bumps)
        counts = write_sources(points, folder, args.volts, args.bump_size)
        feeds = f"{counts['VDD']} VDD and {counts['VSS']} VSS feed points of {os.path.relpath(args.bumps)}"
    if not os.path.exists(odb):
        raise Miss(f"{level}: {odb} missing")
    power_path = os.path.join(folder, "power.tsv")
    total = write_power(power_path, watts, args.scale)
    rails = solve(odb, power_path, folder, args)
    checks = []
    if level != "fct_subtable":
        log = os.path.join(folder, "ir.log")
        try:
            die = read_die(own_check.read_text(log, "solver"), log)
            checks.append(judge_bumps(level, points, die, args.pad_size, args.bump_pitch))
        except Miss as miss:
            checks.append(own_check.cannot_run(f"{level}:own_ir:bumps", miss))
    return rails, total, feeds, storm_note(level, runs, total, args.scale, saif_path), checks


# The macros are counted at their charge, not at the Liberty power that the
# runs report for them.
def storm_note(level, runs, total, scale, saif_path):
    cells = sum(run["cells_mw"] for run in runs)
    annotated = sum(run["annotated"] for run in runs)
    pins = sum(run["pins"] for run in runs)
    return (f"INFO {level}:own_ir:storm {total * 1e3 / scale:.3f} mW at 1 x storm, of which {cells:.3f} mW "
            f"standard cells and {total * 1e3 / scale - cells:.3f} mW macro charges; {annotated} of {pins} pins "
            f"annotated from {os.path.relpath(saif_path)} ({runs[0]['window_ns']:.1f} ns, eviction phase from "
            f"{workload.STORM_WINDOW[0]} to {workload.STORM_WINDOW[1]}); "
            f"{', '.join(os.path.relpath(run['folder']) for run in runs)}")


def main():
    parser = argparse.ArgumentParser(description="static drop per rail at the storm load")
    workload.add_arguments(parser)
    parser.add_argument("--work", required=True, help="build folder of the drop analysis")
    parser.add_argument("--part-abstract", default="build/fct_subtable/abstract")
    parser.add_argument("--part-limits", default="signoff/fct_subtable.limits.toml")
    parser.add_argument("--bumps", default="build/fct/reports/bumps.txt")
    parser.add_argument("--bump-size", type=float, default=1.6, help="side of each feed point in um")
    parser.add_argument("--pad-size", type=float, default=16.0, help="side of a bump's pad in um")
    parser.add_argument("--bump-pitch", type=float, default=50.0, help="required bump pitch in um")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--map-dir", required=True, help="folder for the PNG maps")
    args = workload.parse_arguments(parser)

    lines = []
    notes = []
    partition_pct = {}
    levels = [level for level in ("fct_subtable", workload.TOP_NAME) if level in args.levels]
    for level in levels:
        try:
            gatelevel.views(args.part_out, "fct_subtable")
            gatelevel.views(args.top_out, workload.TOP_NAME)
            gatelevel.check_bench(args.top_out)
            saif_path = charges.run_saif(args, "storm", workload.STORM_WINDOW)
            rails, total, feeds, note, checks = run_level(level, args, saif_path)
            notes.append(note)
            limit = read_limit(args.part_limits) if level == "fct_subtable" else TOTAL_LIMIT_PCT
            where = f"{total * 1e3:.3f} mW at {args.scale} x storm, fed from {feeds}"
            lines += judge(level, rails, args.volts, limit, partition_pct, where) + checks
            if all(isinstance(points, Miss) for points in rails.values()):
                continue
            path = os.path.join(args.map_dir, f"{level}_ir_map.png")
            try:
                hierarchy = level == workload.TOP_NAME
                top = draw_map(path, rails, args.volts, 2.0 if hierarchy else 1.0, 3 if hierarchy else 4)
            except (Miss, OSError) as error:
                lines.append(own_check.cannot_run(f"{level}:own_ir:map", error))
                continue
            notes.append(f"INFO {level}:own_ir:map {os.path.relpath(path)}, VDD left, VSS right, "
                         f"worst drop in each bin from blue at 0 to red at {top * 1e3:.2f} mV")
        except Miss as miss:
            items = NETS if level == "fct_subtable" else NETS + ["bumps"]
            lines += [own_check.cannot_run(f"{level}:own_ir:{item}", miss) for item in items]
    return own_check.finish(lines + notes, args.output)


if __name__ == "__main__":
    sys.exit(main())
