#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a placed DEF with two cells in five
moved to their SLVT twins, well over the 28% that scripts/vt_share.tcl
allows."""

import re
import sys

source, target, slvt_lef = sys.argv[1:4]
with open(slvt_lef) as handle:
    slvt = set(re.findall(r"(?m)^MACRO (\S+)_ASAP7_75t_SL$", handle.read()))

with open(source) as handle:
    text = handle.read()

count = 0


def swap(match):
    global count
    base = match.group(2)
    if base not in slvt or base.startswith(("TAP", "FILL", "DECAP")):
        return match.group(0)
    count += 1
    if count % 5 >= 2:
        return match.group(0)
    return f"{match.group(1)}{base}_ASAP7_75t_SL "


text = re.sub(r"(?m)^(    - \S+ )(\S+)_ASAP7_75t_[RL] ", swap, text)
if not count:
    sys.exit("damage_vt: no cell with an SLVT twin in the DEF")
with open(target, "w") as handle:
    handle.write(text)
print(f"damage_vt: {target} written, two in five of {count} cells now SLVT")
