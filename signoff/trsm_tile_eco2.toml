include = "signoff/trsm_tile.limits.toml"
name = "trsm_tile-eco2"
design = "build/eco2/design.json"

# Copies that make eco2-signoff takes of the patched RTL's synthesis and of
# the ECO layout, so that a layout rebuilt during a run does not mix into it.
[files]
synth = "build/eco2/signoff/inputs/trsm_tile.v"
def = "build/eco2/signoff/inputs/trsm_tile.def"
gds = "build/eco2/signoff/inputs/trsm_tile.gds"

# FROZEN
# Release 1.5's base layers are made: the ECO rewires spare cells on metal
# alone, below M6.
[frozen]
start = "build/eco2/signoff/inputs/start.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "start: release 1.5's routed database, rebuilt byte for byte; ECO 2 is a metal-only change through its spare groups, with every new wire on M1 to M5"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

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
model = ["build/eco2/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco2/src/tb/models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low, where a chain passes from one clock branch to another"

[[allow]]
what = "latch"
names = ["spare_*_latch*"]
reason = "spare lockup latches, one in each spare group, inputs tied and output open, so that a metal-only change can splice a spare flop into a chain across clock branches"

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
