#!/usr/bin/env python3
# ============================================================================
# power.py
# Idle and quarter-load ratios of standard-cell power
# ============================================================================

import argparse
import collections
import concurrent.futures
import glob
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))
import gatelevel  # noqa: E402
import own_check  # noqa: E402
import workload  # noqa: E402
from workload import Miss  # noqa: E402

LOADS = ["idle", "quarter", "full"]
LIMITS = {"idle_ratio": 0.15, "quarter_ratio": 0.40}
ANNOTATED_MIN = 0.95
ITEMS = [*LIMITS, "annotated"]
SUMMARY_KEYS = ("cells_mw", "internal_mw", "switching_mw", "leakage_mw", "macros_mw")
SCRIPT = os.path.join(HERE, "saif_power.tcl")

# Classes that saif_power.tcl gives each instance
CLASSES = {
    "clock_free":     "clock buffers before any gate",
    "clock_gate":     "clock gates",
    "clock_gated":    "clock buffers behind a gate",
    "register_free":  "registers on an ungated clock",
    "register_gated": "registers on a gated clock",
    "hold":           "hold buffers",
    "logic":          "other logic and repair buffers",
}


# ----------------------------------------------------------------------------
# One power run
# ----------------------------------------------------------------------------
# The kit's cells and the macros' own Liberty are read as they stand. Every
# pin takes its activity from the SAIF, the clock network included.
def libraries(flow_home, level, extra):
    platform = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libs = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*")))
            if len(found) != 1:
                raise Miss(f"libraries: {len(found)} TT files for {group} {flavour} in {platform}")
            libs += found
    macros = workload.LEVELS[workload.level_entry(level)]["macros"]
    for path in [os.path.join(platform, f"{macro}.lib") for macro in macros] + list(extra):
        if not os.path.exists(path):
            raise Miss(f"libraries: no {path}")
        libs.append(os.path.abspath(path))
    return libs


def netlist_power(work, out_dir, level, load, saif_path, scope, flow_home, extra_libs, timeout):
    odb, spef, _ = gatelevel.views(out_dir, level)
    copy = scope.split("/")[-1] if scope.count("/") > 1 else "top"
    folder = os.path.abspath(os.path.join(work, level, f"{load}_{copy}"))
    with workload.locked(folder):
        libs = libraries(flow_home, level, extra_libs)
        sources = [odb, saif_path, SCRIPT, spef, *libs]
        inputs = "\n".join(os.path.abspath(path) for path in sources) + f"\nscope {scope}\n"
        inputs_path = os.path.join(folder, "inputs.txt")
        same = os.path.exists(inputs_path) and open(inputs_path).read() == inputs
        if not (same and workload.newer(os.path.join(folder, "summary.txt"), sources)):
            for name in ("summary.txt", "annotation.txt", "instances.tsv", "inputs.txt"):
                if os.path.exists(os.path.join(folder, name)):
                    os.remove(os.path.join(folder, name))
            env = dict(os.environ)
            env.update({
                "POWER_LIBS": " ".join(libs),
                "POWER_ODB": odb,
                "POWER_SPEF": spef,
                "POWER_SDC": os.path.join(workload.ROOT, workload.LEVELS[workload.level_entry(level)]["sdc"]),
                "POWER_SAIF": saif_path,
                "POWER_SCOPE": scope,
                "POWER_OUT": folder,
            })
            workload.run(["openroad", "-no_init", "-threads", "1", "-exit", SCRIPT],
                         os.path.join(folder, "power.log"), timeout, env)
            with open(inputs_path, "w") as out:
                out.write(inputs)
    return read_run(folder)


# ----------------------------------------------------------------------------
# Reports of one run
# ----------------------------------------------------------------------------
def read_summary(path):
    if not os.path.exists(path):
        raise Miss(f"power: no summary {path}")
    summary = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s+(\S.*)$", line.strip())
        if not match:
            raise Miss(f"power: unreadable line '{line.strip()}' in {path}")
        key, value = match.groups()
        if key == "activity":
            summary[key] = value
            continue
        try:
            summary[key] = float(value)
        except ValueError:
            raise Miss(f"power: unreadable value '{value}' of {key} in {path}")
    for key in SUMMARY_KEYS:
        if key not in summary:
            raise Miss(f"power: no {key} in {path}")
    return summary


# The counts come first, one line for each origin of an activity, then the
# pins that no activity reached.
def read_annotation(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Miss(f"power: cannot read {path} ({error.strerror})")
    counts = {}
    pins = []
    listing = False
    for line in lines:
        if line.strip() == "Unannotated pins:":
            listing = True
        elif listing:
            if line.strip():
                pins.append(line.strip())
        else:
            match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
            if not match:
                raise Miss(f"power: unreadable line '{line.strip()}' in {path}")
            counts[match.group(1)] = int(match.group(2))
    if not counts:
        raise Miss(f"power: no annotation counts in {path}")
    if "unannotated" not in counts:
        raise Miss(f"power: no unannotated count in {path}")
    if counts["unannotated"] and not listing:
        raise Miss(f"power: {path} lists none of its {counts['unannotated']} unannotated pins")
    return counts, pins


def read_instances(path):
    rows = []
    lines = own_check.read_table(path)
    for line in lines[1:-1]:
        fields = line.split("\t")
        if len(fields) != 8:
            raise Miss(f"power: unreadable line '{line[:60]}' in {path}")
        try:
            rows.append((*fields[:4], *(float(value) * 1e3 for value in fields[4:])))
        except ValueError:
            raise Miss(f"power: unreadable line '{line[:60]}' in {path}")
    if not rows:
        raise Miss(f"power: no instances in {path}")
    return rows


def read_run(folder):
    run = read_summary(os.path.join(folder, "summary.txt"))
    run["counts"], run["unannotated_pins"] = read_annotation(os.path.join(folder, "annotation.txt"))
    run["rows"] = read_instances(os.path.join(folder, "instances.tsv"))
    run["folder"] = folder
    run["pins"] = sum(run["counts"].values())
    run["annotated"] = run["counts"].get("saif", 0)
    return run


# Pins that no simulated net reached, grouped by the cell and pin they sit on
def unannotated_classes(run):
    cells = {row[0]: row[1] for row in run["rows"]}
    groups = collections.Counter()
    for pin in run["unannotated_pins"]:
        instance, _, port = pin.rpartition("/")
        port = re.sub(r"\[\d+\]$", "", port)
        groups[f"{cells.get(instance, 'port')}/{port}" if instance else f"port {port}"] += 1
    return ", ".join(f"{count} {name}" for name, count in groups.most_common(6)) or "none"


# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
# The partition's figure is one copy, u_sub0. The hierarchy's is the top's
# own cells plus each copy with that copy's activity.
def level_runs(level, args, files):
    runs = []
    for load in LOADS:
        if level == "fct_subtable":
            runs.append((load, args.part_out, level, "fct_tb/dut/u_sub0", []))
        else:
            block_lib = os.path.join(args.part_abstract, "fct_subtable_typical.lib")
            runs.append((load, args.top_out, level, "fct_tb/dut", [block_lib]))
            runs += [(load, args.part_out, "fct_subtable", f"fct_tb/dut/{copy}", []) for copy in workload.COPIES]

    def one(item):
        load, out_dir, netlist, scope, libs = item
        return load, scope, netlist_power(args.power_work, out_dir, netlist, load, files[load], scope,
                                          args.flow_home, libs, args.timeout)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return list(pool.map(one, runs))


def run_note(level, load, scope, run):
    share = run["annotated"] / run["pins"] if run["pins"] else 0.0
    name = "top" if scope == "fct_tb/dut" else scope.split("/")[-1]
    return (f"INFO {level}:own_power:{load}_{name} {run['cells_mw']:.4f} mW cells (internal "
            f"{run['internal_mw']:.4f}, switching {run['switching_mw']:.4f}, leakage {run['leakage_mw']:.4f}), "
            f"{run['macros_mw']:.4f} mW macros (estimate); {run['annotated']} of {run['pins']} pins "
            f"({100.0 * share:.2f}%) from the gate-level run, not annotated: {unannotated_classes(run)}; "
            f"{os.path.relpath(run['folder'], workload.ROOT)}")


def judge(level, powers, annotation):
    lines = []
    full = powers["full"]
    text = f"idle {powers['idle']:.4f} mW, quarter {powers['quarter']:.4f} mW, full {full:.4f} mW"
    for item, load in (("idle_ratio", "idle"), ("quarter_ratio", "quarter")):
        if full <= 0:
            lines.append(f"FAIL {level}:own_power:{item} full-load power is {full} mW")
            continue
        ratio = powers[load] / full
        verdict = "PASS" if ratio <= LIMITS[item] else "FAIL"
        lines.append(f"{verdict} {level}:own_power:{item} {ratio:.4f} (at most {LIMITS[item]:.2f}; "
                     f"{text}; standard cells at TT with TT parasitics, gate-level activity)")
    if annotation is not None:
        lowest, name, annotated, pins = annotation
        verdict = "PASS" if lowest >= ANNOTATED_MIN else "FAIL"
        lines.append(f"{verdict} {level}:own_power:annotated {100.0 * lowest:.2f}% in the lowest run ({name}; "
                     f"at least {100.0 * ANNOTATED_MIN:.0f}%), {annotated} of {pins} pins over all runs")
    return lines


def judge_runs(level, results):
    powers = {load: 0.0 for load in LOADS}
    for load, _, run in results:
        powers[load] += run["cells_mw"]
    shares = [(run["annotated"] / run["pins"] if run["pins"] else 0.0, f"{load} {scope}") for load, scope, run in
              results]
    lowest, name = min(shares)
    annotated = sum(run["annotated"] for _, _, run in results)
    pins = sum(run["pins"] for _, _, run in results)
    return judge(level, powers, (lowest, name, annotated, pins))


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------
# In a table of the whole hierarchy the partition's modules are named apart
# from the top's, whose own registers would otherwise share a row with them.
def breakdown(results, column):
    table = collections.OrderedDict()
    levels = {"fct_subtable" if "u_sub" in scope else workload.TOP_NAME for _, scope, _ in results}
    for _, scope, run in results:
        level = "fct_subtable" if "u_sub" in scope else workload.TOP_NAME
        for row in run["rows"]:
            if row[2] == "macro":
                continue
            key = row[column]
            if column == 3 and len(levels) > 1 and not key.startswith("clock_trunk"):
                key = f"{level}/{key}"
            entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += row[4 + index]
    return sorted(table.items(), key=lambda item: -item[1][4])


def breakdown_text(title, results):
    total = sum(run["cells_mw"] for _, _, run in results)
    lines = [title, "=" * len(title), ""]
    for column, heading in ((2, "Class"), (3, "Module")):
        lines.append(f"{heading:<48} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} "
                     f"{'total mW':>9} {'share':>6}")
        for key, (count, internal, switching, leakage, power) in breakdown(results, column):
            name = f"{key} ({CLASSES[key]})" if column == 2 and key in CLASSES else key
            share = power / total if total else 0.0
            lines.append(f"{name:<48} {count:>7} {internal:>9.4f} {switching:>9.4f} {leakage:>9.4f} "
                         f"{power:>9.4f} {100.0 * share:>5.1f}%")
        lines.append("")
    return lines


def shares_note(level, load, results):
    total = sum(run["cells_mw"] for _, _, run in results)
    parts = [f"{key} {power:.4f} mW ({100.0 * power / total:.0f}%)" for key, (_, _, _, _, power) in
             breakdown(results, 2)[:4]] if total else []
    return f"INFO {level}:own_power:{load}_classes {total:.4f} mW of cells, largest: {', '.join(parts)}"


# ----------------------------------------------------------------------------
# Saved runs
# ----------------------------------------------------------------------------
def saved_runs(items):
    results = []
    for item in items:
        load, _, folders = item.partition("=")
        if load not in LOADS or not folders:
            raise Miss(f"run: expected LOAD=FOLDER[,FOLDER] with LOAD one of {LOADS}, got '{item}'")
        for folder in folders.split(","):
            results.append((load, folder, read_run(folder)))
    missing = [load for load in LOADS if load not in {result[0] for result in results}]
    if missing:
        raise Miss(f"run: no {missing[0]} run")
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="standard-cell power at idle, quarter and full load")
    workload.add_arguments(parser)
    parser.add_argument("--part-abstract", default="build/fct_subtable/abstract")
    parser.add_argument("--breakdown", help="file of the power tables by class and module")
    parser.add_argument("--run", action="append", default=[], metavar="LOAD=FOLDER[,FOLDER]",
                        help="judge one level from saved saif_power.tcl folders instead of running")
    args = workload.parse_arguments(parser)

    lines = []
    notes = []
    tables = []
    files = None
    for level in args.levels:
        try:
            if args.run:
                results = saved_runs(args.run)
            else:
                gatelevel.views(args.part_out, "fct_subtable")
                gatelevel.views(args.top_out, workload.TOP_NAME)
                gatelevel.check_bench(args.top_out)
                if files is None:
                    files = gatelevel.saif_files(args.power_work, args.part_out, args.top_out, LOADS,
                                                 args.flow_home, args.jobs, args.timeout)
                results = level_runs(level, args, files)
            lines += judge_runs(level, results)
            notes += [run_note(level, load, scope, run) for load, scope, run in results]
            notes += [shares_note(level, load, [result for result in results if result[0] == load])
                      for load in LOADS]
            for load in LOADS:
                chosen = [result for result in results if result[0] == load]
                tables += breakdown_text(f"{level} at {load} load", chosen)
                if level == workload.TOP_NAME:
                    top = [result for result in chosen if result[1] == "fct_tb/dut"]
                    if top:
                        tables += breakdown_text(f"{level} top cells alone at {load} load", top)
        except Miss as miss:
            lines += [f"FAIL {level}:own_power:{item} cannot run: {miss}" for item in ITEMS]
    if args.breakdown and tables:
        with open(args.breakdown, "w") as out:
            out.write("\n".join(tables))
    return own_check.finish(lines + notes, args.output)


if __name__ == "__main__":
    sys.exit(main())
