#!/usr/bin/env python3
# ============================================================================
# gate_lemma.py
# Clock gates as enables, with an open-gate lemma
# ============================================================================

# Usage: gate_lemma.py IN.json TOP GATE OUT.json [FLOP=READER ...]
#
# Every flop behind kit ICG cells is moved to clk with the AND of the gate
# enables on its clock path, which is exact because an ICG takes its enable
# in the low phase. Flops of other clocks are cut and macros are replaced by
# free outputs. With GATE "-" nothing more is added. Otherwise one assertion,
# enabled by a new input lemma_check, says that on every edge that GATE
# stops while the rest of the path passes it, no flop behind GATE would
# change and no macro behind it is enabled. Holding GATE open then changes
# nothing. A FLOP=READER pair names a flop that may change there, because it
# is read only under READER, which must follow an edge that loaded it.

import json
import sys

ICG = "ICGx1_ASAP7_75t_R"
RAM = "fakeram_256x128"


def param(value, width=32):
    return format(value, "0%db" % width)


def public(text):
    return text.replace(" ", "_").replace(".", "_").replace("$", "_")


def main():
    source, top, gate_text, target = sys.argv[1:5]
    late = dict(item.split("=") for item in sys.argv[5:])
    design = json.load(open(source))
    module = design["modules"][top]
    cells = module["cells"]
    netnames = module["netnames"]
    clock = module["ports"]["clk"]["bits"][0]
    foreign = [b for name, port in module["ports"].items()
               if port["direction"] == "input" and name != "clk" for b in port["bits"]]
    next_bit = [1 + max(b for net in netnames.values() for b in net["bits"] if isinstance(b, int))]
    serial = [0]

    # ------------------------------------------------------------------------
    # Cell builders
    # ------------------------------------------------------------------------
    def fresh(width=1):
        bits = list(range(next_bit[0], next_bit[0] + width))
        next_bit[0] += width
        netnames["$lemma$net%d" % bits[0]] = {"hide_name": 1, "bits": bits, "attributes": {}}
        return bits

    def add(name, kind, parameters, connections, directions):
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    def unique():
        serial[0] += 1
        return "$lemma$%d" % serial[0]

    def binary(kind, a, b, width=1):
        y = fresh()
        add(unique(), kind,
            {"A_SIGNED": param(0), "B_SIGNED": param(0), "A_WIDTH": param(width), "B_WIDTH": param(width),
             "Y_WIDTH": param(1)},
            {"A": a if width > 1 else [a], "B": b if width > 1 else [b], "Y": y},
            {"A": "input", "B": "input", "Y": "output"})
        return y[0]

    def invert(a):
        y = fresh()
        add(unique(), "$not", {"A_SIGNED": param(0), "A_WIDTH": param(1), "Y_WIDTH": param(1)},
            {"A": [a], "Y": y}, {"A": "input", "Y": "output"})
        return y[0]

    def all_of(bits):
        result = "1"
        for bit in bits:
            result = bit if result == "1" else binary("$and", result, bit)
        return result

    def free(name, bits):
        add(name, "$anyseq", {"WIDTH": param(len(bits))}, {"Y": bits}, {"Y": "output"})

    # ------------------------------------------------------------------------
    # Clock paths
    # ------------------------------------------------------------------------
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == ICG:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], binary("$or", pins["ENA"][0], pins["SE"][0]), name)

    # Enables from clk to the bit, or None for a flop of another clock
    def path(bit):
        enables = []
        while bit != clock:
            if bit in foreign:
                return None
            if bit not in gates:
                raise SystemExit("clock bit %s reaches neither clk nor an input" % bit)
            parent, enable, name = gates[bit]
            enables.append((enable, name))
            bit = parent
        return enables

    def extra_edge(enables, enable):
        return binary("$and", all_of([e for e, g in enables if gate_text not in g]), invert(enable))

    # ------------------------------------------------------------------------
    # Flops, macros and the lemma terms
    # ------------------------------------------------------------------------
    violations = []
    readers = []
    flops = 0
    macros = 0
    for name, cell in list(cells.items()):
        kind = cell["type"]
        pins = cell["connections"]
        if kind == "$dff":
            enables = path(pins["CLK"][0])
            if enables is None:
                free(name + "$cut", pins["Q"])
                del cells[name]
                continue
            if cell["parameters"]["CLK_POLARITY"] not in ("1", param(1), 1):
                raise SystemExit("falling-edge flop %s on clk" % name)
            if not enables:
                continue
            width = len(pins["D"])
            enable = all_of([e for e, _ in enables])
            held = fresh(width)
            add(name + "$hold", "$mux", {"WIDTH": param(width)},
                {"A": pins["Q"], "B": pins["D"], "S": [enable], "Y": held},
                {"A": "input", "B": "input", "S": "input", "Y": "output"})
            behind = any(gate_text in g for _, g in enables)
            reader = [r for n, r in late.items() if name.endswith(n)]
            if behind and reader:
                readers.append((name, reader[0], enable))
            elif behind:
                flops += 1
                changes = binary("$ne", pins["D"], pins["Q"], width) if width > 1 else binary("$xor", pins["D"][0], pins["Q"][0])
                violations.append(binary("$and", extra_edge(enables, enable), changes))
                netnames["lemma_flop_" + public(name)] = {"hide_name": 0, "bits": [violations[-1]], "attributes": {}}
            pins["D"] = held
            pins["CLK"] = [clock]
        elif kind == RAM:
            enables = path(pins["clk"][0])
            if enables is not None and any(gate_text in g for _, g in enables):
                macros += 1
                enable = all_of([e for e, _ in enables])
                violations.append(binary("$and", extra_edge(enables, enable), pins["ce_in"][0]))
                netnames["lemma_macro_" + public(name)] = {"hide_name": 0, "bits": [violations[-1]], "attributes": {}}
            free(name + "$read", pins["rd_out"])
            del cells[name]
        elif kind != ICG and kind in design["modules"]:
            ports = design["modules"][kind]["ports"]
            for port, bits in pins.items():
                if ports[port]["direction"] == "output":
                    free(name + "$" + port, bits)
            del cells[name]

    for name in [n for n, cell in cells.items() if cell["type"] == ICG]:
        del cells[name]

    # A late flop's reader follows an edge that loaded it
    for name, reader, enable in readers:
        if reader not in netnames:
            raise SystemExit("reader net %s not found" % reader)
        loaded = fresh()
        add(name + "$loaded", "$dff", {"CLK_POLARITY": param(1, 1), "WIDTH": param(1)},
            {"CLK": [clock], "D": [enable], "Q": loaded}, {"CLK": "input", "D": "input", "Q": "output"})
        violations.append(binary("$and", netnames[reader]["bits"][0], invert(loaded[0])))
        netnames["lemma_stale_" + public(name)] = {"hide_name": 0, "bits": [violations[-1]], "attributes": {}}
        print("late flop %s, read under %s" % (name, reader))

    for kind in [k for k in design["modules"] if k != top]:
        design["modules"].pop(kind)

    if gate_text != "-":
        if not violations:
            raise SystemExit("no flop or macro behind a gate named %s" % gate_text)
        bad = violations[0]
        for violation in violations[1:]:
            bad = binary("$or", bad, violation)
        check = fresh()
        module["ports"]["lemma_check"] = {"direction": "input", "bits": check}
        add("$lemma$assert", "$assert", {}, {"A": [invert(bad)], "EN": check}, {"A": "input", "EN": "input"})
        netnames["lemma_violation"] = {"hide_name": 0, "bits": [bad], "attributes": {}}

    json.dump(design, open(target, "w"))
    print("%s: %d gates, %d flop groups and %d macros behind %s" % (target, len(gates), flops, macros, gate_text))


main()
