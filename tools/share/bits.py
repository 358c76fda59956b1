#!/usr/bin/env python3
# ============================================================================
# bits.py
# Register bits of the flat design by clock source
# ============================================================================

import collections
import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_R"


def main(netlist_path, out_path):
    netlist = json.load(open(netlist_path))
    top = netlist["modules"]["fct"]

    ports = {}
    for name, port in top["ports"].items():
        for bit in port["bits"]:
            ports[bit] = name

    # Gate output net to gate, and gate to its clock input net
    gate_of = {}
    gate_input = {}
    for name, cell in top["cells"].items():
        if cell["type"] == GATE_CELL:
            gate_of[cell["connections"]["GCLK"][0]] = name
            gate_input[name] = cell["connections"]["CLK"][0]
    if not gate_of:
        sys.exit(f"bits.py: no {GATE_CELL} in {netlist_path}")

    def trace(net):
        chain = []
        while net in gate_of:
            chain.append(gate_of[net])
            net = gate_input[gate_of[net]]
        return ports.get(net, f"net {net}"), chain

    # Every flip-flop bit counts once, under the port at the root of its
    # clock and the gate nearest to its clock pin
    groups = collections.Counter()
    for name, cell in top["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$"):
            continue
        if "dlatch" in kind or kind in ("$sr", "$aldff", "$adff", "$adffe", "$dffsr"):
            sys.exit(f"bits.py: {kind} {name} is not counted by this script")
        if "dff" not in kind:
            continue
        port, chain = trace(cell["connections"]["CLK"][0])
        groups[(port, chain[0] if chain else port)] += len(cell["connections"]["Q"])

    roots = collections.Counter()
    for (port, _), bits in groups.items():
        roots[port] += bits
    if roots["clk"] == 0:
        sys.exit("bits.py: no register on clk")
    unknown = [port for port in roots if port not in ("clk", "mgmt_clk", "tck")]
    if unknown:
        sys.exit(f"bits.py: registers clocked from {unknown}")

    result = {
        "groups": [{"port": port, "source": source, "bits": bits} for (port, source), bits in sorted(groups.items())],
        "ports": dict(roots),
        "chains": {gate: trace(gate_input[gate])[1] for gate in gate_input},
    }
    json.dump(result, open(out_path, "w"), indent=1)
    print("register bits by root clock: " + ", ".join(f"{port} {bits}" for port, bits in sorted(roots.items())))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: bits.py NETLIST_JSON OUT_JSON")
    main(sys.argv[1], sys.argv[2])
