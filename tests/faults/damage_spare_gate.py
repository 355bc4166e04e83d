#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a Verilog netlist in which one spare
clock gate on the free root has its enable tied high, so its group's spare
flops and latch take every edge. scripts/clock_edges.py must then find that
spare clock running in the idle window and in shift."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_sim import netlist_cells  # noqa: E402
from spares import load_netlist_spares  # noqa: E402

source, target = sys.argv[1:3]
cells = netlist_cells(source)
spares = load_netlist_spares(cells, source)
drivers = {}
for name, (master, pins) in cells.items():
    for pin in spares.masters[master].outputs() if master in spares.masters else ():
        if pin in pins:
            drivers[pins[pin]] = name


def on_free_root(net):
    # Up through buffers alone to the clk port: a clock gate or any other
    # cell on the way puts the gate off the free root.
    for _ in range(64):
        if net == "clk":
            return True
        if net not in drivers:
            return False
        master, pins = cells[drivers[net]]
        if not master.startswith(("BUF", "CKBUF")) or "A" not in pins:
            return False
        net = pins["A"]
    return False


free = [name for name in spares.of_kind("gate")
        if on_free_root(cells[name][1].get(spares.masters[cells[name][0]].clock_inputs()[0], ""))]
if not free:
    sys.exit(f"damage_spare_gate: no spare gate of {source} hangs on the free root")
gate = free[0]
group = gate.rsplit("_", 1)[0]
high = f"{group}_tiehi"
if not any(pins.get("H") == high for master, pins in cells.values() if master.startswith("TIEHI")):
    sys.exit(f"damage_spare_gate: no tie cell drives {high}")

with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(\s" + re.escape(gate) + r"\s+\([^;]*?\.ENA\()([^()]*)(\))")
match = pattern.search(text)
if not match:
    sys.exit(f"damage_spare_gate: no ENA pin of {gate} in the netlist")
text = text[:match.start(2)] + high + text[match.end(2):]
with open(target, "w") as handle:
    handle.write(text)
print(f"damage_spare_gate: {target} has {gate} ENA tied high ({high}, was {match.group(2).strip()}), "
      f"one of {len(free)} spare gates on the free root")
