#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a Verilog netlist in which the
factor group's clock gate has its enable tied high, so the gate passes every
edge. scripts/clock_edges.py must then find the group clock running in the
idle window."""

import re
import sys

GATE = r"\\u_group_factor\.u_gate\.gate"

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(" + GATE + r"\s+\([^;]*?\.ENA\()([^()]*)(\))")
match = pattern.search(text)
if not match:
    sys.exit("damage_open_gate: no ENA pin of u_group_factor.u_gate.gate in the netlist")
text = pattern.sub(r"\g<1>1'b1\g<3>", text, count=1)
with open(target, "w") as handle:
    handle.write(text)
print(f"damage_open_gate: {target} has u_group_factor.u_gate.gate ENA tied high (was {match.group(2).strip()})")
