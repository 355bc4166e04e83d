#!/usr/bin/env python3
"""Put a hold buffer behind the port buffers of in_data[0] to [59].

The in_data port buffers are delay cells and count as hold buffers of the
port. The 60 added buffers bring in_data over its limit only if they do:
without them the count stays under it."""
import re
import sys

COUNT = 60

source, target = sys.argv[1:3]
text = open(source).read()
added = []
for bit in range(COUNT):
    port = re.escape(f"in_data[{bit}]")
    pattern = re.compile(r"^(\s*HB\w+\s+\S+\s*\(\.A\(" + port + r"\s*\),\s*\.Y\()(\\\S+ |[^()\s]+)(\)\);)", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"in_data[{bit}] has no single delay-cell port buffer in {source}")
    net = found[0][1].strip()
    buffered = f"fault_port_{bit}"
    text = pattern.sub(lambda match: match.group(1) + buffered + match.group(3), text)
    added.append(f" wire {buffered};\n BUFx2_ASAP7_75t_R hold8{bit:05d} (.A({buffered}),\n    .Y({net} ));\n")
end = text.rindex("endmodule")
text = text[:end] + "".join(added) + text[end:]
open(target, "w").write(text)
print(f"FAULT {COUNT} hold buffers added behind the in_data port buffers")
