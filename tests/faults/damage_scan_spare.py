#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a scan-stitched netlist in which one
functional flop is taken off its chain, the chain closing over it, and is
renamed into the spare namespace, as if a spare flop had been taken for it.
scripts/scan_shift.py must find a functional flop on no chain."""

import re
import sys

STATEMENT = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

flops = []
for match in STATEMENT.finditer(text):
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    flops.append((match, pins))
readers = {}
for match, pins in flops:
    readers.setdefault(pins.get("SI"), []).append(match)

# The first flop whose QN a single scan input reads straight, with no lockup
# latch or buffer between.
chosen = None
for match, pins in flops:
    name = match.group(2).strip()
    following = readers.get(pins.get("QN"), [])
    if not name.startswith("spare_") and pins.get("SI") and len(following) == 1:
        chosen = (match, pins, following[0])
        break
if chosen is None:
    sys.exit("damage_scan_spare: no flop whose next link on the chain is a plain wire")
flop, pins, following = chosen

index = 2
while re.search(rf"\bspare_0_0_flop{index}\b", text):
    index += 1
spare_name = f"spare_0_0_flop{index}"

# Edits from the back, so the earlier offsets hold.
edits = [(following.start(3), following.end(3),
          re.sub(r"\.SI\([^()]*\)", f".SI({pins['SI']})", following.group(3))),
         (flop.start(2), flop.end(2), spare_name + " ")]
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"damage_scan_spare: {target} has {flop.group(2).strip()} off its chain as {spare_name}, "
      f"{following.group(2).strip()} now reads {pins['SI']}")
