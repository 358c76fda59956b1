#!/usr/bin/env python3
# ============================================================================
# macro_power.py
# Sign-off macro power against the requirement's charge, as a note
# ============================================================================

import argparse
import json
import os
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "ir"))
import charges  # noqa: E402
import gatelevel  # noqa: E402
import own_check  # noqa: E402
import workload  # noqa: E402
from workload import Miss  # noqa: E402

# Where each level's macro figures come from. The top's banks sit inside the
# partition, and the top counts each copy at the partition run's power, so
# the banks are read from the partition's report at both levels.
SOURCES = {
    "fct_subtable": [("fakeram_256x128", "part")],
    "fct": [("fakeram_256x128", "part"), ("fakeregfile_128x64", "top")],
}
CONFIGS = {"part": "signoff/fct_subtable.toml", "top": "signoff/fct.toml"}

# The requirement's charge is how the drop analysis charges the macros, not
# a limit on the macros, so the ratio of the kit's figure to it is a note.


# ----------------------------------------------------------------------------
# The command's workload
# ----------------------------------------------------------------------------
def config_power(path):
    """The [power] table of a configuration, through its includes."""
    try:
        data = tomllib.load(open(os.path.join(workload.ROOT, path), "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Miss(f"config: cannot read {path} ({error})")
    power = dict(data.get("power", {}))
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in config_power(include)[0].items():
            power.setdefault(key, value)
    return power, data.get("design")


def command_workload(out_dir, config):
    test, window_ns = workload.report_run(out_dir)
    power, design_path = config_power(config)
    if not design_path:
        raise Miss(f"config: no design in {config}")
    design = json.load(open(os.path.join(workload.ROOT, design_path)))
    instance = design.get("bench", {}).get("instance", "")
    scope = "/".join(["fct_tb", *instance.split(".")]) if instance.startswith("dut.") else "fct_tb/dut"
    return test, window_ns, (power.get("from_ns"), power.get("to_ns")), scope


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def read_report(path):
    return charges.read_columns(path, "report", ["instance", "cell", "total_w"], {"total_w"})


def compare(cell, report_rows, activity_rows, details):
    instances = [(name, watts * 1e3) for name, kind, watts in report_rows if kind == cell]
    if not instances:
        raise Miss(f"report: no instance of {cell}")
    command = 0.0
    rule = 0.0
    worst = (0.0, "")
    for name, milliwatts in instances:
        charge, basis = workload.rule_mw(cell, name, activity_rows)
        command += milliwatts
        rule += charge
        details.append(f"{workload.plain(name)} {cell}, sign-off {milliwatts:.4f} mW, "
                       f"charge {charge:.4f} mW ({basis})")
        if charge > 0 and milliwatts / charge > worst[0]:
            worst = (milliwatts / charge, name)
    if rule <= 0:
        raise Miss(f"rule: zero charge for {cell}")
    return len(instances), command, rule, worst


# The window must be the report's, or the enables are counted over another
# stretch of the run.
def judge_cell(level, cell, report_path, saif_path, scope, test, details=None, window_ns=None):
    report_rows = read_report(report_path)
    instances = [name for name, kind, _ in report_rows if kind == cell]
    measured_ns, activity_rows = charges.read_saif(saif_path, scope, instances)
    if window_ns is not None and abs(measured_ns - window_ns) > 0.01 * window_ns:
        raise Miss(f"window: the gate-level run gives {measured_ns:.1f} ns, the report {window_ns:.1f} ns")
    found = []
    count, command, rule, worst = compare(cell, report_rows, activity_rows, found)
    source = f"scope {scope} over {measured_ns:.3f} ns of {os.path.relpath(saif_path)}"
    if details is not None:
        details += [f"INFO {level}:own_macro_power:{text}; run test={test}, {source}" for text in found]
    ratio = command / rule
    return (f"INFO {level}:own_macro_power:{cell} {ratio:.3f} of the charge (note, no limit; "
            f"sign-off {command:.3f} mW against {rule:.3f} mW over {count} instances, run test={test}, "
            f"worst {workload.plain(worst[1])} at {worst[0]:.3f}; from {os.path.relpath(report_path)}; "
            f"estimate, typical-only macro views)")


def judge_item(level, cell, side, args, details):
    out_dir = args.part_out if side == "part" else args.top_out
    path = os.path.join(out_dir, "power", "instances.tsv")
    if not os.path.exists(path):
        raise Miss(f"report: {path} missing")
    config = args.top_config if side == "top" else CONFIGS["part"]
    test, window_ns, window, scope = command_workload(out_dir, config)
    gatelevel.views(args.part_out, "fct_subtable")
    gatelevel.views(args.top_out, workload.TOP_NAME)
    gatelevel.check_bench(args.top_out)
    saif_path = charges.run_saif(args, test, window)
    return judge_cell(level, cell, path, saif_path, scope, test, details, window_ns)


def main():
    parser = argparse.ArgumentParser(description="sign-off macro power against the requirement's charge")
    workload.add_arguments(parser)
    parser.add_argument("--top-config", default=CONFIGS["top"], help="sign-off configuration of the top")
    args = workload.parse_arguments(parser)

    lines = []
    details = []
    for level in args.levels:
        for cell, side in SOURCES[workload.level_entry(level)]:
            try:
                lines.append(judge_item(level, cell, side, args, details))
            except Miss as miss:
                lines.append(f"FAIL {level}:own_macro_power:{cell} cannot run: {miss}")
    return own_check.finish(lines + details, args.output)


if __name__ == "__main__":
    sys.exit(main())
