#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of a placed or routed DEF without the
spare group that has the most registers close round it, so some register
lies farther from any group than the reach allows. scripts/spare_check.py
must reject the copy."""

import re
import sys

NEAR = 6000                            # DEF units (x plus y) round a group's corner

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
head, components, tail = re.split(r"(?m)^(?=COMPONENTS |END COMPONENTS)", text, maxsplit=2)

corners = {}
registers = []
placed = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
for name, master, x, y in placed.findall(components):
    group = re.match(r"(spare_\d+_\d+)_", name)
    if group:
        corner = corners.setdefault(group.group(1), (int(x), int(y)))
        corners[group.group(1)] = (min(corner[0], int(x)), min(corner[1], int(y)))
    elif re.match(r"(SDFH|DLL|ICG)", master):
        registers.append((int(x), int(y)))
if not corners or not registers:
    sys.exit(f"damage_spares: no spare group or no register in {source}")


def crowd(group):
    x, y = corners[group]
    return sum(1 for reg_x, reg_y in registers if abs(reg_x - x) + abs(reg_y - y) <= NEAR)


victim = max(sorted(corners), key=crowd)
pattern = re.compile(rf"^\s*- {victim}_\S+ [^;]*;\n", re.M)
components, removed = pattern.subn("", components)
count = int(re.match(r"COMPONENTS (\d+) ;", components).group(1))
components = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - removed} ;", components, count=1)
text = head + components + tail
text = re.sub(rf"\( {victim}_[a-z]+\d+ \w+ \)\s*", "", text)
with open(target, "w") as handle:
    handle.write(text)
print(f"damage_spares: {target} has group {victim} removed ({removed} cells, {crowd(victim)} registers round it)")
