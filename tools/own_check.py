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
# Tool runs
# ----------------------------------------------------------------------------
# The message of a failed run names its log and quotes the error lines, or
# the last lines when none is marked. Lines matching quiet are left out.
def run(command, log, timeout, env=None, cwd=None, quiet=None):
    name = os.path.basename(command[0])
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise Miss(f"{name}: timeout after {timeout} s, see {log}")
    except OSError as error:
        raise Miss(f"{name}: cannot run ({error})")
    if result.returncode != 0:
        lines = [line for line in open(log).read().strip().splitlines()
                 if not (quiet and re.search(quiet, line))]
        tail = [line for line in lines if re.search(r"ERROR|[Ee]rror|FAIL", line)][-3:] or lines[-4:]
        raise Miss(f"{name}: exit {result.returncode}, see {log}: " + " | ".join(tail))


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
# Result lines
# ----------------------------------------------------------------------------
# A line is "VERDICT LEVEL:CHECK:ITEM FIGURE". The lines are printed and
# written to the report, which a check of several runs appends to.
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
