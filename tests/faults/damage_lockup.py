#!/usr/bin/env python3
"""Let a logic cell read the first lockup latch of a netlist."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"\.Q\((scan_lockup_\d+_q)\)", text)
if not match:
    sys.exit(f"no lockup latch in {source}")
end = text.rindex("endmodule")
extra = f" wire fault_lockup_read;\n BUFx2_ASAP7_75t_R fault_lockup_reader (.A({match.group(1)}),\n    .Y(fault_lockup_read));\n"
open(target, "w").write(text[:end] + extra + text[end:])
print(f"FAULT a buffer reads {match.group(1)}")
