include = "signoff/trsm_tile.limits.toml"
design = "design.json"

# Copies that make signoff takes of build/flow/synth and build/flow/final,
# so that a layout rebuilt during a run does not mix into it. A placement
# seed's run names its own copies with -D inputs=FOLDER (make seed).
[vars]
inputs = "build/signoff/inputs"

[files]
synth = "$inputs/trsm_tile.v"
def = "$inputs/trsm_tile.def"
gds = "$inputs/trsm_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trsm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trsm_tile_shift.sdc"]

# scan_en as a data input, at the shift period and with the shift mode's
# port budgets, for the edges where a test program raises or lowers it
[[mode]]
name = "scan_enable"
sdc = ["constraints/trsm_tile_scan_enable.sdc"]

[[timing.clock]]
name = ["clk"]
modes = ["scan_enable"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["*"]
modes = ["scan_enable"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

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
modes = ["func", "scan_enable"]
reason = "asynchronous reset pin, taken through a two-stage synchroniser and released synchronously"

# POWER
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
