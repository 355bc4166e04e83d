#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a placed DEF that the lane balance
check must reject. 'balance' drags the stage 5 registers of lane 2 to the
far corner of the die, so their wires slow that stage well past the others.
'loop' renames the stage 8 registers of lane 3 to stage 9, which leaves the
lane with a group missing and its loop open."""

import re
import sys

mode, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

if mode == "balance":
    corner = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \)", text)
    x, y = int(corner.group(1)) - 2000, int(corner.group(2)) - 2000
    pattern = r"(- u_lane\\\[2\\\]\.lane\.stage5_\S+ \S+ \+ PLACED \( )-?\d+ -?\d+( \))"
    text, count = re.subn(pattern, lambda m: f"{m.group(1)}{x} {y}{m.group(2)}", text)
elif mode == "loop":
    text, count = re.subn(r"u_lane\\\[3\\\]\.lane\.stage8_", r"u_lane\\[3\\].lane.stage9_", text)
else:
    sys.exit(f"damage_lanes: unknown mode {mode}, use balance or loop")

if not count:
    sys.exit(f"damage_lanes: nothing to damage in {source}")
with open(target, "w") as handle:
    handle.write(text)
print(f"damage_lanes: {target} written ({mode}, {count} edits)")
