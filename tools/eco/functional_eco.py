#!/usr/bin/env python3
# ============================================================================
# functional_eco.py
# Netlist patch from a resynthesized netlist
# ============================================================================
"""Find the cells and connections that take a placed netlist to the
function of a resynthesized one.

    functional_eco.py --start START.v --target TARGET.v --liberty LIB ... \
        --edits EDITS.json --report REPORT.txt
    functional_eco.py --start EDITED.v --target TARGET.v --liberty LIB ... --check

Registers, latches, ports and macro pins are matched by name. Every net of
both netlists gets a signature from one random simulation of the matched
boundary, and a comparison point (a register's data input, a macro input, an
output port) is met when its net's signature equals the target's. The patch
takes, in order: new registers (scan twins of the target's flops, clocked as
the nearest-named register of the same clock), the fan-in cone of a changed
register where it computes a new register's function, one pin moved onto a
new register's output, and last a copy of the target's cone down to nets
that the start netlist already holds. Cells left without loads are removed.
With --check the script only compares, and exits 1 on any mismatch.
"""

import argparse
import difflib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Design, Netlist, NetlistError, norm, read_liberty  # noqa: E402


SCAN_PORTS = re.compile(r"^scan_(in|out|en)(\[|$)")


# ----------------------------------------------------------------------------
# Comparison points
# ----------------------------------------------------------------------------
def state_insts(design):
    return {norm(name): inst for name, inst in design.netlist.insts.items()
            if inst.pins and design.cell(inst).kind in ("ff", "latch")}


def macro_insts(design):
    return {norm(name): inst for name, inst in design.netlist.insts.items()
            if inst.pins and design.cell(inst).kind == "macro"}


def points(target, start):
    """(key, target net, start inst name or None, pin) of every point."""
    found = []
    start_states = state_insts(start)
    for key, inst in sorted(state_insts(target).items()):
        cell = target.cell(inst)
        other = start_states.get(key)
        for pin in cell.data_pins + [p for p in ("SETN", "RESETN") if p in cell.inputs]:
            found.append((f"{key}/{pin}", inst.pins.get(pin, "1'b0"), other.name if other else None, pin))
    start_macros = macro_insts(start)
    for key, inst in sorted(macro_insts(target).items()):
        other = start_macros.get(key)
        if other is None:
            raise NetlistError(f"macro {key} is not in the start netlist")
        for pin, net in sorted(inst.pins.items()):
            if target.is_output(inst, pin) or SCAN_PORTS.match(pin):
                continue
            found.append((f"{key}/{pin}", net, other.name, pin))
    for port in target.netlist.outputs:
        if SCAN_PORTS.match(port):
            continue
        found.append((port, port, "port", port))
    return found


def point_value(design, inst_name, pin):
    if inst_name == "port":
        return design.value(pin)
    inst = design.netlist.insts[inst_name]
    return design.value(inst.pins.get(pin, "1'b0"))


def compare(target, start):
    misses = []
    for key, net, inst_name, pin in points(target, start):
        if inst_name is None:
            misses.append((key, net, inst_name, pin))
        elif target.value(net) != point_value(start, inst_name, pin):
            misses.append((key, net, inst_name, pin))
    return misses


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, target, start, prefix):
        self.target = target
        self.start = start
        self.prefix = prefix
        self.ops = []
        self.new_cells = []
        self.new_nets = []
        self.removed = []
        self.serial = 0

    # ---- edits on the start design, mirrored as operations
    def new_net(self):
        self.serial += 1
        name = f"{self.prefix}_net_{self.serial}"
        self.ops.append({"op": "create_net", "net": name})
        self.new_nets.append(name)
        return name

    def new_inst(self, master, name, anchor):
        from netlist import Inst
        if name is None:
            self.serial += 1
            name = f"{self.prefix}_cell_{self.serial}"
        self.start.netlist.insts[name] = Inst(name, master)
        self.ops.append({"op": "create_inst", "inst": name, "master": master, "anchor": anchor})
        self.new_cells.append(name)
        return name

    def connect(self, inst_name, pin, net):
        self.start.netlist.insts[inst_name].pins[pin] = net
        self.ops.append({"op": "connect", "inst": inst_name, "pin": pin, "net": net})

    def disconnect(self, inst_name, pin):
        self.start.netlist.insts[inst_name].pins.pop(pin, None)
        self.ops.append({"op": "disconnect", "inst": inst_name, "pin": pin})

    def remove(self, inst_name):
        del self.start.netlist.insts[inst_name]
        self.ops.append({"op": "remove_inst", "inst": inst_name})
        self.removed.append(inst_name)

    def refresh(self):
        self.start.rebuild()


def scan_twin(master):
    match = re.match(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$", master)
    if not match:
        raise NetlistError(f"no scan twin for {master}")
    return f"SDFHx{match.group(1)}_{match.group(2)}"


def donor_for(target, start_states, key, inst):
    """The start register of the same target clock whose name is nearest."""
    clock = target.net(inst.pins.get("CLK", ""))
    best = None
    for other_key, other in state_insts(target).items():
        if other_key == key or other_key not in start_states:
            continue
        if target.net(other.pins.get("CLK", "")) != clock:
            continue
        score = difflib.SequenceMatcher(None, key, other_key).ratio()
        if best is None or score > best[0]:
            best = (score, other_key)
    if best is None:
        raise NetlistError(f"no register of {key}'s clock {clock} in the start netlist")
    return start_states[best[1]]


def exclusive_cone(design, inst_name, pin):
    """Combinational cells whose outputs feed only this pin, through each other."""
    cone = set()
    frontier = [design.net(design.netlist.insts[inst_name].pins[pin])]
    while frontier:
        net = frontier.pop()
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            continue
        driver = design.netlist.insts[source[0]]
        if design.cell(driver).kind != "comb" or driver.name in cone:
            continue
        sinks = design.loads.get(net, [])
        if any(s != (inst_name, pin) and s[0] not in cone for s in sinks):
            continue
        cone.add(driver.name)
        for in_pin, in_net in driver.pins.items():
            if not design.is_output(driver, in_pin):
                frontier.append(design.net(in_net))
    return cone


def fanin_cells(design, net, depth):
    cells = set()
    frontier = [(design.net(net), 0)]
    while frontier:
        net, level = frontier.pop()
        source = design.driver.get(net)
        if source is None or source[0] == "port" or level >= depth:
            continue
        driver = design.netlist.insts[source[0]]
        if design.cell(driver).kind != "comb" or driver.name in cells:
            continue
        cells.add(driver.name)
        for in_pin, in_net in driver.pins.items():
            if not design.is_output(driver, in_pin):
                frontier.append((design.net(in_net), level + 1))
    return cells


def state_net(design, inst_name):
    inst = design.netlist.insts[inst_name]
    pins = design.cell(inst).state_pins
    if len(pins) != 1:
        raise NetlistError(f"{inst_name}: {len(pins)} state outputs")
    pin = next(iter(pins))
    return pin, inst.pins.get(pin)


def build(patch, net, index, anchor, made):
    """A start net of the target net's function, copying cells as needed."""
    target, start = patch.target, patch.start
    net = target.net(net)
    signature = target.value(net)
    if signature in index:
        return index[signature]
    source = target.driver.get(net)
    if source is None or source[0] == "port":
        raise NetlistError(f"target net {net} has no counterpart in the start netlist")
    driver = target.netlist.insts[source[0]]
    if target.cell(driver).kind != "comb" or len(target.cell(driver).outputs) != 1:
        raise NetlistError(f"target net {net} comes from {driver.master}, which is not copied")
    # A buffer's copy would only repeat its input.
    function = target.cell(driver).outputs[source[1]].strip().strip("()")
    if re.fullmatch(r"[A-Za-z_]\w*", function):
        return build(patch, driver.pins[function], index, anchor, made)
    inputs = {}
    for pin, in_net in sorted(driver.pins.items()):
        if not target.is_output(driver, pin):
            inputs[pin] = build(patch, in_net, index, anchor, made)
    cell = patch.new_inst(driver.master, None, anchor)
    for pin, in_net in inputs.items():
        patch.connect(cell, pin, in_net)
    out = patch.new_net()
    patch.connect(cell, source[1], out)
    made.append(cell)
    index[signature] = out
    return out


GATES = (
    ("AND2x2_ASAP7_75t_R", lambda a, b, m: a & b),
    ("OR2x2_ASAP7_75t_R", lambda a, b, m: a | b),
    ("NAND2x1_ASAP7_75t_R", lambda a, b, m: (a & b) ^ m),
    ("NOR2x1_ASAP7_75t_R", lambda a, b, m: (a | b) ^ m),
)


def one_gate(patch, inst_name, pin, goal, anchor):
    """A two-input gate of the pin's present net and one existing net that
    gives the goal's signature, if there is one. Returns the new net or None."""
    start = patch.start
    present = start.net(start.netlist.insts[inst_name].pins[pin])
    value = start.value(present)
    mask = start.mask
    nets = sorted(set(start.driver) | set(start.loads))
    for master, function in GATES:
        for other in nets:
            other_value = start.value(other)
            if other_value in (value, value ^ mask, 0, mask):
                continue
            if function(value, other_value, mask) == goal:
                cell = patch.new_inst(master, None, anchor)
                patch.connect(cell, "A", present)
                patch.connect(cell, "B", start.net(other))
                out = patch.new_net()
                patch.connect(cell, "Y", out)
                return out, master, other
    return None


def sweep(patch, candidates):
    """Remove copied-out cells left without loads, and their dead fan-in."""
    start = patch.start
    removed = 0
    changed = True
    while changed:
        changed = False
        patch.refresh()
        for name in sorted(candidates):
            inst = start.netlist.insts.get(name)
            if inst is None or start.cell(inst).kind != "comb":
                continue
            outs = [net for pin, net in inst.pins.items() if start.is_output(inst, pin)]
            if any(start.loads.get(start.net(net)) or net in start.netlist.outputs for net in outs):
                continue
            for pin, net in inst.pins.items():
                if not start.is_output(inst, pin):
                    source = start.driver.get(start.net(net))
                    if source and source[0] != "port":
                        candidates.add(source[0])
            patch.remove(name)
            removed += 1
            changed = True
    return removed


def make_patch(target, start, prefix, log):
    patch = Patch(target, start, prefix)
    misses = compare(target, start)
    log(f"points differing ahead of the patch: {len(misses)}")
    for key, *_ in misses:
        log(f"  {key}")

    # ---- new registers
    start_states = state_insts(start)
    target_states = state_insts(target)
    gone = sorted(set(start_states) - set(target_states))
    if gone:
        raise NetlistError(f"registers missing from the target: {', '.join(gone[:10])}")
    related = {}
    created = {}
    for key in sorted(set(target_states) - set(start_states)):
        inst = target_states[key]
        donor = donor_for(target, start_states, key, inst)
        name = patch.new_inst(scan_twin(inst.master), inst.name, donor.name)
        for pin in ("CLK", "SE"):
            if pin not in donor.pins:
                raise NetlistError(f"{donor.name}, the clock donor of {key}, has no {pin} pin")
            patch.connect(name, pin, donor.pins[pin])
        state_pin, _ = state_net(target, inst.name)
        output = patch.new_net()
        patch.connect(name, state_pin, output)
        related[donor.name] = name
        created[name] = donor.name
        log(f"new register {name} ({patch.start.netlist.insts[name].master}), clocked as {donor.name}")
    patch.refresh()

    # ---- a changed register's cone that computes a new register's function
    for name, donor_name in created.items():
        target_net = target_states[norm(name)].pins["D"]
        donor = start.netlist.insts[donor_name]
        cone = exclusive_cone(start, donor_name, "D")
        _, donor_out = state_net(start, donor_name)
        _, new_out = state_net(start, name)
        feedback = [(cell, pin) for cell in sorted(cone)
                    for pin, net in start.netlist.insts[cell].pins.items()
                    if start.net(net) == start.net(donor_out)]
        saved = [(cell, pin, start.netlist.insts[cell].pins[pin]) for cell, pin in feedback]
        for cell, pin in feedback:
            start.netlist.insts[cell].pins[pin] = new_out
        start.netlist.insts[name].pins["D"] = donor.pins["D"]
        d_net = donor.pins.pop("D")
        patch.refresh()
        if start.value(d_net) == target.value(target_net):
            for cell, pin in feedback:
                patch.ops.append({"op": "connect", "inst": cell, "pin": pin, "net": new_out})
            patch.ops.append({"op": "disconnect", "inst": donor_name, "pin": "D"})
            patch.ops.append({"op": "connect", "inst": name, "pin": "D", "net": d_net})
            log(f"{name} takes over {donor_name}'s input cone ({len(cone)} cells, {len(feedback)} feedback pins)")
        else:
            for cell, pin, net in saved:
                start.netlist.insts[cell].pins[pin] = net
            donor.pins["D"] = d_net
            start.netlist.insts[name].pins.pop("D")
            patch.refresh()

    # ---- one pin moved onto a new register's output
    def point_ok(inst_name, pin, net):
        return point_value(start, inst_name, pin) == target.value(net)

    all_points = points(target, start)
    was_ok = {k: i is not None and point_ok(i, p, n) for k, n, i, p in all_points}
    for key, net, inst_name, pin in all_points:
        if inst_name is None or point_ok(inst_name, pin, net):
            continue
        source_net = start.netlist.insts[inst_name].pins.get(pin) if inst_name != "port" else pin
        if source_net is None:
            continue
        moved = False
        for cell in sorted(fanin_cells(start, source_net, 8)):
            inst = start.netlist.insts[cell]
            for cell_pin, cell_net in sorted(inst.pins.items()):
                if start.is_output(inst, cell_pin):
                    continue
                source = start.driver.get(start.net(cell_net))
                if not source or source[0] not in related:
                    continue
                _, new_out = state_net(start, related[source[0]])
                inst.pins[cell_pin] = new_out
                patch.refresh()
                fine = point_ok(inst_name, pin, net) and all(
                    point_ok(i, p, n) for k, n, i, p in all_points
                    if i is not None and (k, n, i, p) != (key, net, inst_name, pin)
                    and was_ok[k])
                if fine:
                    patch.ops.append({"op": "connect", "inst": cell, "pin": cell_pin, "net": new_out})
                    log(f"{key}: {cell}/{cell_pin} moved from {source[0]} to {related[source[0]]}")
                    moved = True
                    break
                inst.pins[cell_pin] = cell_net
                patch.refresh()
            if moved:
                break
    # ---- copies of the target's cones
    return patch, all_points


def finish_patch(patch, all_points, log):
    target, start = patch.target, patch.start
    patch.refresh()
    index = {}
    for net in list(start.driver) + list(start.loads):
        index.setdefault(start.value(net), start.net(net))
    dead = set()
    for key, net, inst_name, pin in all_points:
        if inst_name is None:
            continue
        if point_value(start, inst_name, pin) == target.value(net):
            continue
        if inst_name == "port":
            raise NetlistError(f"output port {pin} differs; ports are not patched")
        made = []
        old = start.netlist.insts[inst_name].pins.get(pin)
        gate = one_gate(patch, inst_name, pin, target.value(net), inst_name) if old is not None else None
        if gate is not None:
            new_net, master, other = gate
            patch.connect(inst_name, pin, new_net)
            patch.refresh()
            log(f"{key}: one {master} of its present net and {other}")
            continue
        new_net = build(patch, net, index, inst_name, made)
        if old is not None:
            source = start.driver.get(start.net(old))
            if source and source[0] != "port":
                dead.add(source[0])
        patch.connect(inst_name, pin, new_net)
        patch.refresh()
        log(f"{key}: {len(made)} cells copied from the target")
    removed = sweep(patch, dead)
    log(f"cells removed without loads: {removed}")


def new_register_points(patch, all_points, log):
    """Data inputs of the new registers that no cone took over."""
    start = patch.start
    extra = []
    for key, net, inst_name, pin in all_points:
        if inst_name is None:
            name = next(n for n in patch.new_cells if norm(n) == key.rsplit("/", 1)[0])
            extra.append((key, net, name, pin))
    return [p for p in all_points if p[2] is not None] + extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--target", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module", default=None)
    parser.add_argument("--edits", help="JSON file of the patch's operations")
    parser.add_argument("--report", help="text report")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--width", type=int, default=4096, help="random patterns per net")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random patterns")
    parser.add_argument("--check", action="store_true", help="compare only; exit 1 on a difference")
    args = parser.parse_args()

    lines = []

    def log(text):
        lines.append(text)
        print(text, flush=True)

    try:
        cells = read_liberty(args.liberty)
        target = Design(Netlist(args.target, args.module), cells, args.width, args.seed)
        start = Design(Netlist(args.start, args.module), cells, args.width, args.seed)
        if args.check:
            misses = compare(target, start)
            log(f"points compared: {len(points(target, start))}, differing: {len(misses)}")
            for key, *_ in misses:
                log(f"  differs: {key}")
            status = 1 if misses else 0
            log("ECO CHECK PASS" if not misses else "ECO CHECK FAIL")
        else:
            patch, all_points = make_patch(target, start, args.prefix, log)
            all_points = new_register_points(patch, all_points, log)
            finish_patch(patch, all_points, log)
            patch.refresh()
            misses = [p for p in all_points if point_value(start, p[2], p[3]) != target.value(p[1])]
            log(f"points differing after the patch: {len(misses)}")
            for key, *_ in misses:
                log(f"  {key}")
            log(f"cells added: {len(patch.new_cells)}, removed: {len(patch.removed)}, nets added: {len(patch.new_nets)}")
            if args.edits:
                Path(args.edits).write_text(json.dumps({"ops": patch.ops}, indent=1) + "\n")
            status = 1 if misses else 0
    except NetlistError as error:
        log(f"functional_eco: {error}")
        status = 2
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
