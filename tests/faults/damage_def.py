#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a placed DEF with a check macro turned
to face away from its channel and an input-stream pin moved to the east half
of the north edge. scripts/check_floorplan.py must reject the copy."""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

text, turned = re.subn(r"(fakeram7_256x32 \+ FIXED \( -?\d+ -?\d+ \)) N ;", r"\1 FN ;", text, count=1)

die_right = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1))
pattern = r"(- in_data\[0\] \+ NET in_data\[0\][^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))"
text, moved = re.subn(pattern, lambda m: f"{m.group(1)}{die_right - 2000}{m.group(3)}", text, count=1)

if not (turned and moved):
    sys.exit("damage_def: the DEF has no check macro or no in_data[0] pin to damage")
with open(target, "w") as handle:
    handle.write(text)
print(f"damage_def: {target} has one check macro turned and in_data[0] moved east")
