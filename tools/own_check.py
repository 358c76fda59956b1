# ============================================================================
# own_check.py
# Result lines, tool runs and exit status of own checks
# ============================================================================

import os
import re
import subprocess


class Miss(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        raise Miss(f"{what}: cannot read {path} ({error})")


def only_module(text, path, what=None):
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise Miss(f"{what + ': ' if what else ''}{len(modules)} modules in {path}, expected one")
    return modules[0]


# Tables that a tool session writes end with the line "end", so a session
# that stopped early leaves a table that is refused.
def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Miss(f"cannot read {path} ({error.strerror})")
    if not lines or lines[-1] != "end":
        raise Miss(f"{path} is incomplete")
    return lines


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------
def launch(command, log, timeout, env=None, cwd=None):
    name = os.path.basename(command[0])
    try:
        with open(log, "w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=env, cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        raise Miss(f"{name}: timeout after {timeout} s, see {log}")
    except OSError as error:
        raise Miss(f"{name}: cannot run ({error})")


# The message of a failed run names its log and quotes the error lines, or
# the last lines when none is marked. Lines matching quiet are left out.
def run(command, log, timeout, env=None, cwd=None, quiet=None):
    code = launch(command, log, timeout, env, cwd)
    if code != 0:
        lines = [line for line in open(log).read().strip().splitlines()
                 if not (quiet and re.search(quiet, line))]
        tail = [line for line in lines if re.search(r"ERROR|[Ee]rror|FAIL", line)][-3:] or lines[-4:]
        raise Miss(f"{os.path.basename(command[0])}: exit {code}, see {log}: " + " | ".join(tail))


# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------
# A line is "VERDICT LEVEL:CHECK:ITEM FIGURE". The lines are printed and
# written to the report, which a check of several runs appends to.
def result(passed, key, figure):
    return f"{'PASS' if passed else 'FAIL'} {key} {figure}"


def cannot_run(key, reason):
    return f"FAIL {key} cannot run: {reason}"


def write(lines, path, append=False):
    for line in lines:
        print(line)
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "a" if append else "w") as report:
            report.write("".join(line + "\n" for line in lines))


def record(path, verdict, key, figure):
    write([f"{verdict} {key} {figure}"], path, append=True)


# Every check exits non-zero when any of its lines fails, whether on a
# figure or because it could not run.
def finish(lines, path, append=False):
    write(lines, path, append)
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


def not_run(name, path, key, miss):
    print(f"{name}: FAIL {miss}")
    record(path, "FAIL", key, f"not run: {miss}")
    return 1


# ----------------------------------------------------------------------------
# Checks of one run
# ----------------------------------------------------------------------------
# Such a check appends one line to --result. Its body returns the verdict
# and the figure, and a miss that it raises gives a "not run" line.
def add_run_arguments(parser, timeout, keys):
    parser.add_argument("--timeout", type=int, default=timeout)
    parser.add_argument("--key", help=f"key of the result line (default {keys})")
    parser.add_argument("--result", help="file that the result line is appended to")


def run_check(name, args, key, body):
    key = args.key or key
    try:
        verdict, figure = body(args)
    except Miss as miss:
        return not_run(name, args.result, key, miss)
    return finish([f"{verdict} {key} {figure}"], args.result, append=True)
