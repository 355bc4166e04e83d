#!/usr/bin/env python3
import argparse
import os
import re
import sys

TIME_UNITS = {"ps": 1.0, "ns": 1e3}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="out_data[37]")
parser.add_argument("--shift", type=float, default=6.0, help="ps added to the late rising_edge cell_rise table")
parser.add_argument("--nanoseconds", action="store_true", help="write every timing table and transition index in ns")
parser.add_argument("--index-scale", type=float, default=1.0, help="factor on every template index point, the table values kept")
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().split("\n")

unit = [re.fullmatch(r'\s*time_unit : "1(ps|ns)";', line) for line in lines]
unit = [match.group(1) for match in unit if match]
if len(unit) != 1:
    sys.exit(f"no single time_unit of 1ps or 1ns in {args.source}")
to_ps = TIME_UNITS[unit[0]]
from_ps = TIME_UNITS["ns" if args.nanoseconds else unit[0]]


def rewrite(line, scale, shift):
    # Only the numbers after the first parenthesis, so the names stay
    head, parenthesis, tail = line.partition("(") if "(" in line else ("", "", line)
    return head + parenthesis + NUMBER.sub(lambda number: f"{float(number.group()) * scale + shift:.10g}", tail)


# GROUP WALK
# The view writes one statement a line and opens or closes one group a line,
# so a stack of group names follows where each line stands.
stack = []
variables = {}
timing_start = None
shifted = 0
scaled = 0
output = []
for line in lines:
    words = line.strip()
    opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', words)
    if opened:
        stack.append(opened.groups())
        if opened.group(1) == "timing" and ("pin", args.pin) in stack:
            timing_start = len(output)
    elif words == "}":
        if not stack:
            sys.exit(f"unbalanced braces in {args.source}")
        kind, _ = stack.pop()
        if kind == "timing" and timing_start is not None:
            group = output[timing_start:]
            # The view keeps the early times in the groups with an sdf_cond.
            late_edge = any("timing_type : rising_edge;" in text for text in group) and not any("sdf_cond" in text for text in group)
            if late_edge and args.shift:
                table = None
                for number, text in enumerate(group):
                    start = re.match(r"\s*(\w+)\s*\(.*\{$", text)
                    if start:
                        table = start.group(1)
                    elif text.strip() == "}":
                        table = None
                    elif table == "cell_rise" and ("values(" in text or text.lstrip().startswith('"')):
                        group[number] = rewrite(text, 1.0, args.shift / from_ps)
                        shifted += 1
                output[timing_start:] = group
            timing_start = None
    elif "{" in words or "}" in words:
        sys.exit(f"a line opens or closes more than one group in {args.source}: {line}")

    # Unit change
    if args.nanoseconds:
        kinds = [kind for kind, _ in stack]
        if re.match(r"\s*time_unit :", line):
            line = line.replace('"1ps"', '"1ns"')
        elif re.match(r"\s*variable_\d :", line):
            variables[words.split()[0].replace("variable", "index")] = "transition" in words
        elif re.match(r"\s*index_\d\s*\(", line) and "lu_table_template" in kinds:
            line = rewrite(line, to_ps / from_ps, 0.0) if variables.get(words.split("(")[0].strip()) else line
        elif re.match(r"\s*index_\d\s*\(", line):
            sys.exit(f"a table carries an index of its own, which this fault does not convert: {line}")
        elif "timing" in kinds and ("values(" in line or line.lstrip().startswith('"')):
            line = rewrite(line, to_ps / from_ps, 0.0)
        elif re.match(r"\s*max_transition :", line):
            line = re.sub(r":\s*(\S+);", lambda match: f": {float(match.group(1)) * to_ps / from_ps:.10g};", line)
        if opened and opened.group(1) == "lu_table_template":
            variables = {}

    # Index change
    if args.index_scale != 1.0 and re.match(r"\s*index_\d\s*\(", line):
        if "lu_table_template" not in [kind for kind, _ in stack]:
            sys.exit(f"a table carries an index of its own, which this fault does not scale: {line}")
        line = rewrite(line, args.index_scale, 0.0)
        scaled += 1
    output.append(line)

if stack:
    sys.exit(f"unbalanced braces in {args.source}")
if args.shift and not shifted:
    sys.exit(f"no late rising_edge cell_rise table on {args.pin} in {args.source}")

# The target may be a link into the hand-off folder, which must stay intact.
if os.path.lexists(args.target):
    os.remove(args.target)
with open(args.target, "w") as handle:
    handle.write("\n".join(output))
if args.shift:
    print(f"FAULT {args.pin} late rising_edge cell_rise {args.shift:+g} ps in {shifted} lines of {os.path.basename(args.target)}")
if args.nanoseconds:
    print(f"FAULT {os.path.basename(args.target)} rewritten from {unit[0]} to ns")
if args.index_scale != 1.0:
    if not scaled:
        sys.exit(f"no template index in {args.source}")
    print(f"FAULT {scaled} template indices of {os.path.basename(args.target)} scaled by {args.index_scale:g}, values kept")
