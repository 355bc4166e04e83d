#!/usr/bin/env python3
"""Pad the scan inputs of a netlist's first 200 functional flops with hold
buffers. Spare flops are passed over: a buffer on a spare's scan input would
make it a functional flop off the chains."""
import re
import sys

COUNT = 200

source, target = sys.argv[1:3]
text = open(source).read()
end = text.rindex("endmodule")
added = []
count = 0


def pad(match):
    global count
    if count >= COUNT:
        return match.group(0)
    count += 1
    net = match.group(1).strip()
    buffered = f"fault_hold_{count}"
    added.append(f" wire {buffered};\n BUFx2_ASAP7_75t_R hold9{count:05d} (.A({net} ),\n    .Y({buffered}));\n")
    return f".SI({buffered})"


def pad_flop(match):
    if match.group(1).startswith("spare_"):
        return match.group(0)
    return re.sub(r"\.SI\((\\\S+ |[^()\s]+)\)", pad, match.group(0))


text = re.sub(r"^\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\([^;]*\);", pad_flop, text, flags=re.M)
if count < COUNT:
    sys.exit(f"only {count} scan inputs in {source}")
end = text.rindex("endmodule")
text = text[:end] + "".join(added) + text[end:]
open(target, "w").write(text)
print(f"FAULT {count} hold buffers added in front of scan inputs")
