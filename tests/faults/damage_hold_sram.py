#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# One hold buffer goes in front of the first address bit of the first
# factor macro.
macro = text.index("\\u_factor_bank.u_pair[0].u_data.ram ")
body_end = text.index(");", macro)
match = re.compile(r"\.addr_in\(\{\s*([^,}\s]+)").search(text, macro, body_end)
if not match:
    sys.exit("no address bus on u_factor_bank.u_pair[0].u_data.ram")
net = match.group(1)
text = text[:match.start(1)] + "hold_fault_net" + text[match.end(1):]
cell = f" BUFx2_ASAP7_75t_R hold_fault (.A({net}),\n    .Y(hold_fault_net));\n"
end = text.rindex("endmodule")
text = text[:end] + " wire hold_fault_net;\n" + cell + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"FAULT hold_fault buffers {net} into u_factor_bank.u_pair[0].u_data.ram")
