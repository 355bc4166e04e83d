kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # M1 to M7 for signal
top_supply_layer = "M9"            # M8 and M9 for power

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.0

# CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8                    # 1.25 GHz grade; 1.2 GHz parts use the same layout
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.025]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.300]            # the router abuts
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["tc_*"]
modes = ["func"]
output_ns = [0.0, 0.290]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_tile_cycles"       # FIGURE tile_cycles from the sustained workload, four lanes
max = 7600

[[goal]]
figure = "macro_area_um2"          # four 256x128 and four 256x32 macros
min = 7022

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 53% starting utilization, 159.7 x 159.6 um core and a 1.08 um ring
max = 26200
