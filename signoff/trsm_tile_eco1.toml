include = "signoff/trsm_tile.limits.toml"
name = "trsm_tile-eco1"
design = "build/eco1/design.json"

# Copies that make signoff takes of the patched RTL's synthesis (with the
# start's clock gate names, see scripts/eco_patch.py) and of the
# ECO layout, so that a layout rebuilt during a run does not mix into it.
[files]
synth = "build/eco1/signoff/inputs/trsm_tile.v"
def = "build/eco1/signoff/inputs/trsm_tile.def"
gds = "build/eco1/signoff/inputs/trsm_tile.gds"

# FROZEN
# The ECO starts from release 1.3's routed database with its fill taken
# out, because the new cells need free sites; fill is placed afresh after
# them. The new registers, the gates that synthesis infers for their
# enables and the lockup latches that splice them into the chains are the
# only new cells on the clock tree.
[frozen]
start = "build/eco1/signoff/inputs/start.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ctrl_status.corrected_count*", "u_ctrl_status.error_count*", "eco1_clockgate_*",
  "scan_lockup_10", "scan_lockup_11", "scan_lockup_12", "scan_lockup_13", "scan_lockup_14", "scan_lockup_15",
  "scan_lockup_16", "scan_lockup_17", "scan_lockup_18", "scan_lockup_19", "scan_lockup_20", "scan_lockup_21",
  "scan_lockup_22", "scan_lockup_23", "scan_lockup_24", "scan_lockup_25"]
reason = "start: release 1.3's routed database without its fill, which is taken out to free sites for the new cells and placed afresh; except: the 32 count registers of ECO 1, the two clock gates that synthesis of the patched RTL infers for their enables, fed from a free-root leaf, and the 16 lockup latches that splice two of them into each scan chain"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 1000

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trsm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trsm_tile_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco1/src/tb/models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis, and by the ECO script for the new registers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low, where a chain passes from one clock branch to another"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken through a two-stage synchroniser and released synchronously"

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
