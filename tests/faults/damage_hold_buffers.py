#!/usr/bin/env python3
"""Pad the scan inputs of a netlist's first 200 flops with hold buffers."""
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


text = re.sub(r"\.SI\((\\\S+ |[^()\s]+)\)", pad, text)
if count < COUNT:
    sys.exit(f"only {count} scan inputs in {source}")
end = text.rindex("endmodule")
text = text[:end] + "".join(added) + text[end:]
open(target, "w").write(text)
print(f"FAULT {count} hold buffers added in front of scan inputs")
