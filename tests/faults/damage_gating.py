#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a placed or routed DEF, or of a
Verilog netlist, in which every load of the four lane clock gates hangs
straight on clk, as if the gates had been bypassed. scripts/gated_share.tcl
must then find too few gated flops, and scripts/idle_power.py too much power
while idle."""

import re
import sys


def damage_def(text):
    head, nets, tail = re.split(r"(?m)^(?=NETS |END NETS)", text, maxsplit=2)
    entries = nets.split(";")
    moved = []
    clock_entry = None
    for index, entry in enumerate(entries):
        if re.match(r"\s*- clk\s", entry):
            clock_entry = index
        output = re.search(r"\( u_lane\\\[\d\\\]\.u_gate\.gate GCLK \)", entry)
        if output:
            # A routed net lists its wire points after the first '+', so
            # only the pins before it are moved.
            pins = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            moved += [pin for pin in re.findall(r"\( [^()]+ \)", pins) if pin != output.group(0)]
            name = re.match(r"\s*- (\S+)", entry).group(1)
            entries[index] = f"\n    - {name} {output.group(0)} + USE SIGNAL "
    if clock_entry is None or not moved:
        sys.exit("damage_gating: no clk net or no lane clock gate in the DEF")
    entries[clock_entry] = entries[clock_entry].replace(" + USE", "\n      " + " ".join(moved) + " + USE", 1)
    return head + ";".join(entries) + tail, len(moved)


def damage_verilog(text):
    gated = re.findall(r"\\u_lane\[\d\]\.u_gate\.gate\s+\([^;]*?\.GCLK\(([^()\s]+)\)", text)
    if not gated:
        sys.exit("damage_gating: no lane clock gate in the netlist")
    moved = 0
    for net in gated:
        pattern = re.compile(r"\.(\w+)\(" + re.escape(net) + r"\)")
        text, count = pattern.subn(lambda m: m.group(0) if m.group(1) == "GCLK" else f".{m.group(1)}(clk)", text)
        moved += count - 1
    return text, moved


source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
text, moved = damage_verilog(text) if source.endswith(".v") else damage_def(text)
with open(target, "w") as handle:
    handle.write(text)
print(f"damage_gating: {target} has {moved} lane gate loads moved to clk")
