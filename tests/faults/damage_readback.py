#!/usr/bin/env python3
import os
import re
import sys

source, target = sys.argv[1:3]
pin = "in_data[0]"
raise_by = 200.0                     # ps
with open(source) as handle:
    text = handle.read()

# The hold check of one stream input bit is raised in every table.
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
end = text.find("pin(", start + 1)
hold = text.find("timing_type : hold_rising;", start, end)
if hold < 0:
    sys.exit(f"no hold check on {pin} in {source}")
group_end = text.find("timing()", hold)
group_end = end if group_end < 0 or group_end > end else group_end


def raise_values(match):
    numbers = re.sub(r"-?[0-9.]+(?:e-?\d+)?", lambda number: f"{float(number.group()) + raise_by:g}", match.group(1))
    return f"values({numbers});"


body, tables = re.subn(r"values\(([^;]*)\);", raise_values, text[hold:group_end])
if not tables:
    sys.exit(f"no hold table on {pin} in {source}")
text = text[:hold] + body + text[group_end:]

# The target may be a link into the hand-off folder, which must stay intact.
if os.path.lexists(target):
    os.remove(target)
with open(target, "w") as handle:
    handle.write(text)
print(f"FAULT {pin} hold raised by {raise_by:g} ps in {tables} tables of {os.path.basename(target)}")
