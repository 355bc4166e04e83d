#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a scan-stitched netlist in which the
first scan flop has its scan enable tied low, so in shift it captures its
functional input and breaks its chain. scripts/scan_shift.py must see wrong
bits on that chain."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

flop = re.search(r"^\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\(([^;]*?)\.SE\(([^()]+)\)", text, re.M)
if not flop:
    sys.exit("damage_scan: no scan flop in the netlist")
start, end = flop.span(3)
text = text[:start] + "1'b0" + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"damage_scan: {target} has SE of {flop.group(1).strip()} tied low")
