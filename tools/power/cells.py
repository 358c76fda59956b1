#!/usr/bin/env python3
# ============================================================================
# cells.py
# Verilator models of the kit's cells from Liberty
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from own_check import Miss  # noqa: E402

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\b")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def liberty_files(flow_home):
    platform = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in GROUPS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*")))
            if len(found) != 1:
                raise Miss(f"cells: {len(found)} TT files for {group} {flavour} in {platform}")
            files += found
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        raise Miss(f"cells: cannot read {path} ({error})")


def block_end(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise Miss(f"cells: unbalanced braces after offset {start}")


# Only the attributes of the cell and of its direct groups are kept, so the
# timing and power tables inside each pin are skipped.
def shallow(body):
    kept = []
    depth = 0
    position = 0
    for match in re.compile(r"[{}]").finditer(body):
        if depth <= 1:
            kept.append(body[position:match.start()])
        if match.group() == "{":
            if depth == 0:
                kept.append("{")
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                kept.append("}")
        position = match.end()
    kept.append(body[position:])
    return "".join(kept)


def groups(text, kind):
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", text):
        end = block_end(text, match.end() - 1)
        found.append((match.group(1).replace('"', "").strip(), text[match.end():end - 1]))
    return found


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def read_cells(flow_home, wanted):
    cells = {}
    for path in liberty_files(flow_home):
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name in wanted and name not in cells:
                end = block_end(text, match.end() - 1)
                cells[name] = parse_cell(name, shallow(text[match.end():end - 1]))
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise Miss(f"cells: {len(missing)} cells not in the kit's TT Liberty, first {missing[0]}")
    return cells


def parse_cell(name, body):
    cell = {"pins": [], "ff": None, "latch": None, "gate": attribute(body, "clock_gating_integrated_cell")}
    for pin, text in groups(body, "pin"):
        direction = attribute(text, "direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            raise Miss(f"cells: {name} pin {pin} has direction {direction}")
        if attribute(text, "three_state"):
            raise Miss(f"cells: {name} pin {pin} is three-state")
        cell["pins"].append((pin, direction, attribute(text, "function")))
    for kind in ("ff", "latch"):
        found = groups(body, kind)
        if len(found) > 1:
            raise Miss(f"cells: {name} has {len(found)} {kind} groups")
        if found:
            names, text = found[0]
            if attribute(text, "clear") or attribute(text, "preset"):
                raise Miss(f"cells: {name} has an asynchronous clear or preset")
            cell[kind] = ([item.strip() for item in names.split(",")], text)
    if not cell["pins"]:
        raise Miss(f"cells: {name} has no signal pins")
    return cell


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
def expression(function, cell):
    if function is None:
        raise Miss(f"cells: {cell} has an output without a function")
    text = function.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    if re.search(r"[^\w\s()!*+^&|]", text):
        raise Miss(f"cells: unreadable function '{function}' of {cell}")
    text = re.sub(r"(\w|\))\s+(?=[\w(!])", r"\1 & ", text)
    return text.replace("*", "&").replace("+", "|").replace("!", "~")


def clock_edge(text, cell):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text or "")
    if not match:
        raise Miss(f"cells: unreadable clock '{text}' of {cell}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


# Internal state is kept out of the trace, so the dump holds the pins only.
# The metacomment reaches past the end of the module, so tracing is turned
# back on before it.
def module(name, cell):
    pins = cell["pins"]
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")
    lines.append("  /* verilator tracing_off */")
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            raise Miss(f"cells: {name} is a {cell['gate']} clock gate")
        inputs = {pin for pin, direction, _ in pins if direction == "input"}
        if inputs != {"CLK", "ENA", "SE"}:
            raise Miss(f"cells: clock gate {name} has pins {sorted(inputs)}")
        lines += ["  reg IQ;", "  always_latch begin", "    if (!CLK) IQ = ENA | SE;", "  end",
                  "  assign GCLK = CLK & IQ;", "  /* verilator tracing_on */", "endmodule", ""]
        return lines
    if cell["ff"]:
        (state, inverse), text = cell["ff"]
        edge = clock_edge(attribute(text, "clocked_on"), name)
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({edge}) {state} <= {expression(attribute(text, 'next_state'), name)};"]
    if cell["latch"]:
        (state, inverse), text = cell["latch"]
        enable = expression(attribute(text, "enable"), name)
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", "  always_latch begin",
                  f"    if ({enable}) {state} = {expression(attribute(text, 'data_in'), name)};", "  end"]
    for pin, direction, function in pins:
        if direction == "output":
            lines.append(f"  assign {pin} = {expression(function, name)};")
    lines += ["  /* verilator tracing_on */", "endmodule", ""]
    return lines


def netlist_cells(paths):
    names = set()
    for path in paths:
        try:
            names.update(CELL_NAME.findall(open(path).read()))
        except OSError as error:
            raise Miss(f"cells: cannot read {path} ({error})")
    if not names:
        raise Miss(f"cells: no kit cells in {', '.join(paths)}")
    return names


def write_models(netlists, flow_home, path):
    wanted = netlist_cells(netlists)
    cells = read_cells(flow_home, wanted)
    lines = ["// Generated by tools/power/cells.py from the kit's TT Liberty", "`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        lines += module(name, cells[name])
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return len(cells)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="write Verilator models of the cells that netlists use")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        count = write_models(args.netlist, args.flow_home, args.output)
    except Miss as miss:
        print(f"cells: FAIL {miss}")
        return 1
    print(f"cells: {count} models in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
