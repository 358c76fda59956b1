#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design and flow settings against the floorplan
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Sources, by document and section:
#   part "outline"     Ventotene-FCT floorplan, 1 and 1.2
#   part "bank_row"    Ventotene-FCT floorplan, 2.1
#   part "channels"    Ventotene-FCT floorplan, 2.2
#   part "pins"        Ventotene-FCT floorplan, 3.1
#   top "outline"      Ventotene-FCT top-level floorplan, 2.1
#   top "edge_rows"    Ventotene-FCT top-level floorplan, 6.3
#   top "partitions"   Ventotene-FCT top-level floorplan, 3
#   top "fifo"         Ventotene-FCT top-level floorplan, 4
#   top "pins"         Ventotene-FCT top-level floorplan, 5
#   "routing"          Ventotene-FCT top-level floorplan, 8
#   "scan"             Ventotene-FCT implementation specification, 6.1
# Coordinates are in um, windows are (low, high) on the pin's centre.
TARGETS = {
    "fct_subtable": {
        "settings": {
            "DIE_AREA":                  "0 0 206.55 137.70",
            "CORE_AREA":                 "0.54 0.54 206.01 137.16",
            "FCT_SYNTH_UTILIZATION_MAX": 52.1,
            "MACRO_ROWS_HALO_X":         1.0,
            "MACRO_ROWS_HALO_Y":         1.0,
        },
        "routing":         ("M2", "M6"),
        "die":             (0.0, 0.0, 206.55, 137.70),
        "core":            (0.54, 0.54, 206.01, 137.16),
        "utilization_max": 54.0,
        "halo":            1.0,
        "bank_master":     "fakeram_256x128",
        "bank_row": [
            # name pattern                            x       orient
            (r"g_slot\\?\[0\\?\].*u_key_bank",        0.54,   "R180"),
            (r"g_slot\\?\[0\\?\].*u_count_bank",      29.26,  "MX"),
            (r"g_slot\\?\[1\\?\].*u_key_bank",        45.98,  "R180"),
            (r"g_slot\\?\[1\\?\].*u_count_bank",      74.70,  "MX"),
            (r"u_fp_bank",                            91.42,  "R180"),
            (r"g_slot\\?\[2\\?\].*u_key_bank",        115.14, "R180"),
            (r"g_slot\\?\[2\\?\].*u_count_bank",      143.85, "MX"),
            (r"g_slot\\?\[3\\?\].*u_key_bank",        160.57, "R180"),
            (r"g_slot\\?\[3\\?\].*u_count_bank",      189.29, "MX"),
        ],
        "bank_x_tolerance": 0.01,
        "pair_channel_min": 11.5,
        "fp_channel_min":   6.7,
        "port_count":       562,
        "pins": [
            # ports                                   edge     layers    axis window
            (["clk"],                                 "south", ["M5"],   (202.55, 204.55)),
            (["st_*", "cmd_valid", "cmd_insert"],     "south", ["M5"],   (190.55, 202.55)),
            (["*"],                                   "south", ["M5"],   (126.55, 190.55)),
        ],
        "scan_chains":     8,
        "scan_max_flops":  600,
        "scan_domains":    ["clk"],
        "other_domains":   [],
        "scan_excluded":   [],
    },
    "fct": {
        "settings": {
            "FCT_WEST_STRIP":    10.0,
            "FCT_CHANNEL":       12.0,
            "FCT_SPINE":         50.0,
            "FCT_DIE_AREA_MAX":  142000.0,
            "MACRO_ROWS_HALO_X": 1.0,
            "MACRO_ROWS_HALO_Y": 1.0,
        },
        "routing":         ("M2", "M7"),
        "die":             (0.0, 0.0, 435.132, 325.620),
        "core":            (0.0, 0.0, 435.132, 325.620),
        # No row within one row pair of the south or north edge.
        "edge_rows":       0.54,
        "halo":            1.0,
        "partition_master": "fct_subtable",
        "partitions": [
            # instance  x        y        orient
            ("u_sub0",  10.032,  187.920, "R0"),
            ("u_sub1",  10.032,  0.000,   "MX"),
            ("u_sub2",  228.546, 187.920, "MY"),
            ("u_sub3",  228.546, 0.000,   "R180"),
        ],
        "fifo_master": "fakeregfile_128x64",
        "fifo": [
            (r"g_macro\\?\[0\\?\]", 10.000, 146.016, "MY"),
            (r"g_macro\\?\[1\\?\]", 28.360, 146.016, "R0"),
            (r"g_macro\\?\[2\\?\]", 36.720, 146.016, "MY"),
            (r"g_macro\\?\[3\\?\]", 55.080, 146.016, "R0"),
        ],
        "place_tolerance": 0.005,
        "pins": [
            (["clk", "rst_n"],                        "south", ["M5"],       (5.0, 6.2)),
            (["desc_*"],                              "west",  ["M4", "M6"], (163.06, 187.42)),
            (["exp_*"],                               "west",  ["M4", "M6"], (138.20, 162.56)),
            (["mgmt_*", "reg_*", "tck", "trst_n", "tms", "tdi", "tdo", "scan_*"],
                                                      "south", ["M3", "M5", "M7"], (217.582, 227.546)),
        ],
        "scan_chains":     40,
        "scan_max_flops":  600,
        # The test clock's flops and synchronizer first stages stay out of the chains.
        "scan_domains":    ["clk", "mgmt_clk"],
        "other_domains":   ["tck"],
        "scan_excluded":   [r"sync_meta"],
    },
}

EDGE_TOLERANCE = 0.001
SETTING_RE = re.compile(r"^(?:export\s+)?(\w+)\s*(?:\?|:)?=\s*(.*)$")


# ============================================================================
# Database facts, run inside openroad -python
# ============================================================================

def dump_facts(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"no block in {odb_path}")
    block = chip.getBlock()
    unit = float(block.getDbUnitsPerMicron())

    def box(rect):
        return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]

    facts = {"design": block.getName(), "die": box(block.getDieArea()),
             "core": box(block.getCoreArea())}
    facts["rows"] = [box(row.getBBox()) for row in block.getRows()]
    facts["blockages"] = [{"box": box(blockage.getBBox()), "soft": bool(blockage.isSoft())}
                          for blockage in block.getBlockages()]

    # ---- instances
    areas = {"std": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
    macros = []
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / unit / unit
        if master.isBlock():
            areas["macro"] += area
            macros.append({"name": inst.getName(), "master": name,
                           "orient": inst.getOrient(), "box": box(inst.getBBox()),
                           "status": inst.getPlacementStatus()})
        elif name.startswith("TAPCELL"):
            areas["tap"] += area
        elif master.isFiller() or re.match(r"(FILLER|DECAP)", name):
            areas["fill"] += area
        else:
            areas["std"] += area
        if is_flop(master):
            flops.append(inst)
    facts["areas"] = areas
    facts["macros"] = macros

    # ---- ports
    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        placed = False
        for bpin in bterm.getBPins():
            placed = placed or bpin.getPlacementStatus() not in ("NONE", "UNPLACED")
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                shapes.append({"layer": layer.getName() if layer else None, "box": box(shape)})
        ports.append({"name": bterm.getName(), "placed": placed, "shapes": shapes})
    facts["ports"] = ports

    # ---- scan chains
    domain_cache = {}
    facts["flops"] = [{"name": inst.getName(), "scan": inst.getMaster().findMTerm("SI") is not None,
                       "domain": clock_domain(inst, domain_cache)} for inst in flops]
    facts["chains"] = trace_chains(block)

    with open(out_path, "w") as out:
        json.dump(facts, out)


def is_flop(master):
    return (not master.isBlock() and master.isSequential()
            and re.match(r"(DFF|SDF)", master.getName()) is not None)


def passes_through(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master.getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# A flop's domain is the port, or the first cell that is neither a buffer,
# an inverter nor a clock gate, found by walking its clock pin's net back.
def clock_domain(inst, cache):
    clock_pin = inst.findITerm("CLK")
    net = clock_pin.getNet() if clock_pin else None
    seen = []
    while net is not None:
        if net.getName() in cache:
            domain = cache[net.getName()]
            break
        if len(seen) > 200:
            domain = f"loop:{net.getName()}"
            break
        seen.append(net.getName())
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        if bterms:
            domain = bterms[0].getName()
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            domain = f"undriven:{net.getName()}"
            break
        driver = drivers[0].getInst()
        master = driver.getMaster()
        if master.getName().startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif passes_through(master):
            inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        else:
            domain = f"{driver.getName()}/{drivers[0].getMTerm().getName()}"
            break
    else:
        domain = "unclocked"
    for name in seen:
        cache[name] = domain
    return domain


# A chain runs from a scan input port to a scan output port. From each net
# the next step is the one SI pin, hardened block scan_in[k] or scan output
# reached through buffers and inverters, which may carry functional loads of
# the flop's output as well. A block is left at its scan_out[k].
def next_steps(net):
    steps, queue, seen = [], [net], set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        steps += [("port", bterm.getName(), None) for bterm in net.getBTerms()
                  if re.match(r"scan_out\b", bterm.getName())]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            block_pin = re.match(r"scan_in\[(\d+)\]$", pin)
            if is_flop(master) and pin == "SI":
                steps.append(("flop", inst.getName(), output_net(inst)))
            elif master.isBlock() and block_pin:
                out = inst.findITerm(f"scan_out[{block_pin.group(1)}]")
                steps.append(("block", inst.getName(), out.getNet() if out else None))
            elif passes_through(master) and output_net(inst) is not None:
                queue.append(output_net(inst))
    return steps


def trace_chains(block):
    chains = []
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        if not re.match(r"scan_in\b", bterm.getName()) or bterm.getNet() is None:
            continue
        chain = {"scan_in": bterm.getName(), "scan_out": None, "flops": [], "blocks": [],
                 "error": None}
        net = bterm.getNet()
        while net is not None:
            steps = next_steps(net)
            if not steps and not chain["flops"] and not chain["blocks"]:
                break
            if len(steps) != 1:
                chain["error"] = f"{len(steps)} scan steps from net {net.getName()}"
                break
            kind, name, net = steps[0]
            if kind == "port":
                chain["scan_out"] = name
            elif name in chain["flops"] or name in chain["blocks"]:
                chain["error"] = f"loop at {name}"
                break
            else:
                chain["flops" if kind == "flop" else "blocks"].append(name)
        chains.append(chain)
    return chains


# ============================================================================
# Readers
# ============================================================================

class Unreadable(Exception):
    pass


def read_settings(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"\\\n", " ", text)
    settings = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = SETTING_RE.match(line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_top_layer(path):
    import tomllib
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    layer = limits.get("routing", {}).get("top_layer")
    if not isinstance(layer, str):
        raise Unreadable(f"{path}: no [routing] top_layer")
    return layer


def read_facts(args):
    if args.facts:
        try:
            with open(args.facts) as source:
                return json.load(source)
        except (OSError, json.JSONDecodeError) as error:
            raise Unreadable(f"{args.facts}: {error}")
    if not os.path.isfile(args.odb):
        raise Unreadable(f"{args.odb}: no such database")
    with tempfile.TemporaryDirectory() as folder:
        out = args.write_facts or os.path.join(folder, "facts.json")
        command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__),
                   "--dump", args.odb, out]
        try:
            result = subprocess.run(command, capture_output=True, text=True,
                                    timeout=args.timeout, stdin=subprocess.DEVNULL)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unreadable(f"openroad on {args.odb}: {error}")
        if result.returncode != 0 or not os.path.isfile(out):
            tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
            raise Unreadable(f"openroad on {args.odb} exited {result.returncode}: " + " | ".join(tail))
        with open(out) as source:
            return json.load(source)


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.results = []
        self.unchecked = []

    def item(self, name, misses, passed_text):
        if len(misses) > 6:
            misses = misses[:6] + [f"{len(misses) - 6} more"]
        self.results.append((name, not misses, "; ".join(misses) if misses else passed_text))

    def print(self):
        for name, passed, text in self.results:
            print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {text}")
        for name, reason in self.unchecked:
            print(f"NOT CHECKED  {name:<12} {reason}")
        failed = sum(1 for _, passed, _ in self.results if not passed)
        closing = f"check_floorplan: {len(self.results) - failed} passed, {failed} failed"
        if self.unchecked:
            closing += f", {len(self.unchecked)} not checked"
        print(closing)
        return failed


def number(text, name):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"{name} = {text!r} is not a number")


def near(a, b, tolerance=EDGE_TOLERANCE):
    return abs(a - b) <= tolerance


def check_settings(report, target, settings, top_layer):
    misses = []
    for key, want in target["settings"].items():
        if key not in settings:
            misses.append(f"{key} is not set")
        elif isinstance(want, float):
            if not near(number(settings[key], key), want):
                misses.append(f"{key} = {settings[key]}, planned {want:g}")
        elif settings[key].split() != want.split():
            misses.append(f"{key} = {settings[key]}, planned {want}")
    report.item("settings", misses, f"{len(target['settings'])} values as planned")

    low, high = target["routing"]
    misses = []
    for key, want in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)):
        if settings.get(key) != want:
            misses.append(f"{key} = {settings.get(key)}, planned {want}")
    if top_layer != high:
        misses.append(f"[routing] top_layer = {top_layer}, planned {high}")
    if settings.get("MAX_ROUTING_LAYER") != top_layer:
        misses.append(f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} "
                      f"differs from [routing] top_layer {top_layer}")
    report.item("routing", misses, f"{low} to {high}, top_layer {top_layer}")


def check_outline(report, target, facts):
    misses = []
    for key in ("die", "core"):
        if key in target and not all(near(a, b) for a, b in zip(facts[key], target[key])):
            misses.append(f"{key} {format_box(facts[key])}, planned {format_box(target[key])}")
    report.item("outline", misses, f"die {format_box(facts['die'])}")


def check_utilization(report, target, facts):
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = facts["areas"]
    used = areas["std"] + areas["tap"] + areas["macro"]
    utilization = 100.0 * used / core_area
    misses = []
    if utilization > target["utilization_max"]:
        misses.append(f"{utilization:.1f}% of the core, bound {target['utilization_max']:g}%")
    report.item("utilization", misses,
                f"{utilization:.1f}% of the core (cells {areas['std']:.0f}, taps {areas['tap']:.0f}, "
                f"macros {areas['macro']:.0f} um2), bound {target['utilization_max']:g}%")


def check_halo(report, target, facts):
    halo = target["halo"]
    misses = []
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        grown = (x0 - halo + EDGE_TOLERANCE, y0 - halo + EDGE_TOLERANCE,
                 x1 + halo - EDGE_TOLERANCE, y1 + halo - EDGE_TOLERANCE)
        rows = [row for row in facts["rows"] if overlaps(row, grown)]
        if rows:
            misses.append(f"{len(rows)} rows within {halo:g} um of {macro['name']}")
    if not facts["macros"]:
        misses.append("no macro in the database")
    if not facts["rows"]:
        misses.append("no row in the database")
    report.item("halo", misses, f"no row within {halo:g} um of {len(facts['macros'])} macros")


# Rows that end on the south or north die edge carry a rail half outside the
# die, which the grid cannot reach.
def check_edge_rows(report, target, facts):
    die = facts["die"]
    margin = target["edge_rows"]
    close = [row for row in facts["rows"]
             if row[1] < die[1] + margin - EDGE_TOLERANCE or row[3] > die[3] - margin + EDGE_TOLERANCE]
    misses = [f"row at y {close[0][1]:g} to {close[0][3]:g} lies within {margin:g} um of the "
              f"south or north edge ({len(close)} in all)"] if close else []
    if not facts["rows"]:
        misses.append("no row in the database")
    report.item("edge_rows", misses, f"no row within {margin:g} um of the south or north edge")


def check_bank_row(report, target, facts):
    banks = [macro for macro in facts["macros"] if macro["master"] == target["bank_master"]]
    misses = []
    if len(banks) != len(target["bank_row"]):
        misses.append(f"{len(banks)} banks, planned {len(target['bank_row'])}")
    core_top = facts["core"][3]
    for pattern, x, orient in target["bank_row"]:
        found = [bank for bank in banks if re.search(pattern, bank["name"])]
        if len(found) != 1:
            misses.append(f"{len(found)} banks match {pattern}")
            continue
        bank = found[0]
        if bank["orient"] != orient:
            misses.append(f"{bank['name']} in {bank['orient']}, planned {orient}")
        if not near(bank["box"][0], x, target["bank_x_tolerance"]):
            misses.append(f"{bank['name']} at x {bank['box'][0]:.3f}, planned {x:.2f}")
        if not near(bank["box"][3], core_top, target["bank_x_tolerance"]):
            misses.append(f"{bank['name']} top at y {bank['box'][3]:.3f}, core edge {core_top:.2f}")
        if bank["status"] not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"{bank['name']} is {bank['status']}")
    report.item("bank_row", misses, f"{len(banks)} banks at their planned x and orientation")


# The pin side of a bank in R180 is east and in MX west. Each pin side must
# face a channel of at least the planned width, covered by a soft blockage.
def check_channels(report, target, facts):
    banks = sorted((macro for macro in facts["macros"] if macro["master"] == target["bank_master"]),
                   key=lambda bank: bank["box"][0])
    soft = [blockage["box"] for blockage in facts["blockages"] if blockage["soft"]]
    misses = []
    widths = []
    for index, bank in enumerate(banks):
        x0, y0, x1, y1 = bank["box"]
        east = bank["orient"] in ("R180", "MY")
        neighbours = banks[index + 1:] if east else banks[:index]
        if neighbours:
            edge = neighbours[0]["box"][0] if east else neighbours[-1]["box"][2]
            width = abs(edge - (x1 if east else x0))
            minimum = target["fp_channel_min"] if "u_fp_bank" in bank["name"] else target["pair_channel_min"]
            widths.append(width)
            if width < minimum - EDGE_TOLERANCE:
                misses.append(f"channel at {bank['name']} {width:.2f} um, minimum {minimum:g}")
        side_x = x1 if east else x0
        covered = [b for b in soft
                   if near(b[0] if east else b[2], side_x) and b[1] <= y0 + EDGE_TOLERANCE
                   and b[3] >= y1 - EDGE_TOLERANCE and b[2] > b[0]]
        if not covered:
            misses.append(f"no soft blockage on the pin side of {bank['name']}")
    if not banks:
        misses.append("no bank in the database")
    report.item("channels", misses,
                f"{len(widths)} channels, narrowest {min(widths, default=0):.2f} um, all under soft blockages")


def check_pins(report, target, facts):
    die = facts["die"]
    ports = facts["ports"]
    misses = []
    if "port_count" in target and len(ports) != target["port_count"]:
        misses.append(f"{len(ports)} signal ports, planned {target['port_count']}")
    claimed = set()
    groups = []
    for patterns, edge, layers, window in target["pins"]:
        members = [port for port in ports if port["name"] not in claimed
                   and any(glob_match(pattern, port["name"]) for pattern in patterns)]
        claimed.update(port["name"] for port in members)
        if not members:
            misses.append(f"no port matches {' '.join(patterns)}")
        groups.append((patterns, edge, layers, window, members))
    unclaimed = [port["name"] for port in ports if port["name"] not in claimed]
    if unclaimed:
        misses.append(f"{len(unclaimed)} ports in no group ({', '.join(unclaimed[:4])})")

    for patterns, edge, layers, window, members in groups:
        wrong = []
        for port in members:
            problem = pin_problem(port, die, edge, layers, window)
            if problem:
                wrong.append(f"{port['name']} {problem}")
        if wrong:
            misses.append(f"{len(wrong)} of {' '.join(patterns)} off {edge} "
                          f"{'/'.join(layers)} {window[0]:g}-{window[1]:g}: {', '.join(wrong[:3])}")
    report.item("pins", misses, f"{len(ports)} ports on their planned edge, layer and window")


def pin_problem(port, die, edge, layers, window):
    if not port["placed"] or not port["shapes"]:
        return "not placed"
    for shape in port["shapes"]:
        x0, y0, x1, y1 = shape["box"]
        on_edge = {"south": near(y0, die[1]), "north": near(y1, die[3]),
                   "west": near(x0, die[0]), "east": near(x1, die[2])}[edge]
        if not on_edge:
            return f"not on the {edge} edge"
        if shape["layer"] not in layers:
            return f"on {shape['layer']}"
        centre = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        if not window[0] - EDGE_TOLERANCE <= centre <= window[1] + EDGE_TOLERANCE:
            return f"at {centre:.3f}"
    return None


def check_placements(report, name, master, table, tolerance, facts):
    misses = []
    macros = [macro for macro in facts["macros"] if macro["master"] == master]
    for pattern, x, y, orient in table:
        found = [macro for macro in macros if re.search(pattern, macro["name"])]
        if len(found) != 1:
            misses.append(f"{len(found)} instances of {master} match {pattern}")
            continue
        macro = found[0]
        if macro["orient"] != orient:
            misses.append(f"{macro['name']} in {macro['orient']}, planned {orient}")
        if not (near(macro["box"][0], x, tolerance) and near(macro["box"][1], y, tolerance)):
            misses.append(f"{macro['name']} at {macro['box'][0]:.3f} {macro['box'][1]:.3f}, "
                          f"planned {x:.3f} {y:.3f}")
    report.item(name, misses, f"{len(table)} instances of {master} in their planned place and orientation")


def check_scan(report, target, facts):
    excluded = [re.compile(pattern) for pattern in target["scan_excluded"]]
    flops = [flop for flop in facts["flops"] if flop["domain"] in target["scan_domains"]
             and not any(pattern.search(flop["name"]) for pattern in excluded)]
    domains = {flop["name"]: flop["domain"] for flop in facts["flops"]}
    chains = [chain for chain in facts["chains"] if chain["flops"] or chain["blocks"]]
    misses = []
    known = target["scan_domains"] + target["other_domains"]
    unknown = [f"{flop['name']} on {flop['domain']}" for flop in facts["flops"] if flop["domain"] not in known]
    if unknown:
        misses.append(f"{len(unknown)} flops on no planned clock ({', '.join(unknown[:2])})")
    plain = sum(1 for flop in flops if not flop["scan"])
    if plain:
        misses.append(f"{plain} of {len(flops)} flops have no scan input")
    if len(chains) != target["scan_chains"]:
        misses.append(f"{len(chains)} chains stitched, planned {target['scan_chains']}")
    in_chains = set()
    for chain in facts["chains"]:
        label = chain["scan_in"]
        if chain["error"]:
            misses.append(f"{label}: {chain['error']}")
        elif chain["scan_out"] is None and (chain["flops"] or chain["blocks"]):
            misses.append(f"{label} reaches no scan output")
        if len(chain["flops"]) > target["scan_max_flops"]:
            misses.append(f"{label} holds {len(chain['flops'])} flops, at most {target['scan_max_flops']}")
        chain_domains = {domains.get(name, "unknown") for name in chain["flops"]}
        if len(chain_domains) > 1:
            misses.append(f"{label} mixes {len(chain_domains)} clock domains")
        elif chain_domains - set(target["scan_domains"]):
            misses.append(f"{label} is on {chain_domains.pop()}")
        in_chains.update(chain["flops"])
    outside = [flop["name"] for flop in flops if flop["name"] not in in_chains]
    if outside and chains:
        misses.append(f"{len(outside)} flops in no chain")
    longest = max((len(chain["flops"]) for chain in chains), default=0)
    report.item("scan", misses, f"{len(chains)} chains, longest {longest} flops, one domain each")


# ============================================================================
# Main
# ============================================================================

def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def format_box(box):
    return " ".join(f"{value:g}" for value in box)


def run_checks(args):
    target = TARGETS[args.level]
    report = Report()

    steps = [("settings", lambda: check_settings(report, target, read_settings(args.settings),
                                                  read_top_layer(args.limits)))]
    facts = {}

    def load():
        facts.update(read_facts(args))
        for key in ("die", "core", "rows", "blockages", "areas", "macros", "ports", "flops", "chains"):
            if key not in facts:
                raise Unreadable(f"facts lack '{key}'")

    steps.append(("database", load))
    if args.level == "fct_subtable":
        steps += [
            ("outline", lambda: check_outline(report, target, facts)),
            ("utilization", lambda: check_utilization(report, target, facts)),
            ("bank_row", lambda: check_bank_row(report, target, facts)),
            ("halo", lambda: check_halo(report, target, facts)),
            ("channels", lambda: check_channels(report, target, facts)),
            ("pins", lambda: check_pins(report, target, facts)),
            ("scan", lambda: check_scan(report, target, facts)),
        ]
    else:
        steps += [
            ("outline", lambda: check_outline(report, target, facts)),
            ("partitions", lambda: check_placements(
                report, "partitions", target["partition_master"],
                [(f"^{name}$", x, y, orient) for name, x, y, orient in target["partitions"]],
                target["place_tolerance"], facts)),
            ("fifo", lambda: check_placements(report, "fifo", target["fifo_master"], target["fifo"],
                                              target["place_tolerance"], facts)),
            ("halo", lambda: check_halo(report, target, facts)),
            ("edge_rows", lambda: check_edge_rows(report, target, facts)),
            ("pins", lambda: check_pins(report, target, facts)),
            ("scan", lambda: check_scan(report, target, facts)),
        ]

    if args.settings_only:
        report.unchecked = [(name, "no database given") for name, _ in steps[2:]]
        steps = steps[:1]
    for index, (name, step) in enumerate(steps):
        try:
            step()
        except Exception as error:
            text = str(error) if isinstance(error, Unreadable) else f"{type(error).__name__} {error}"
            report.item(name, [f"cannot read: {text}"], "")
            if name == "database":
                report.unchecked = [(later, "database unreadable") for later, _ in steps[index + 1:]]
                break
    return report.print()


def main():
    if sys.argv[1:2] == ["--dump"]:
        dump_facts(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--settings", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--limits", required=True, help="the level's sign-off limits (TOML)")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--facts", help="facts written earlier with --write-facts")
    source.add_argument("--settings-only", action="store_true",
                        help="check the settings alone and list the database items as not checked")
    parser.add_argument("--write-facts", help="keep the facts read from --odb in this file")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    return 1 if run_checks(args) else 0


if __name__ == "__main__":
    sys.exit(main())
