name,figure,value
trsm_tile,bench_busy_end_ns,31200
trsm_tile,bench_busy_start_ns,25381
trsm_tile,bench_factor_cycles,8358
trsm_tile,bench_idle_end_ns,33468
trsm_tile,bench_idle_start_ns,31470
trsm_tile,bench_tile_cycles,7210
trsm_tile,cell_area_um2,6953.26
trsm_tile,core_area_um2,25479.8
trsm_tile,die_area_um2,26174.1
trsm_tile,excepted_endpoints,4
trsm_tile,exceptions,6
trsm_tile,hold_slack_ns,0.012142
trsm_tile,max_delays_ns,5.833
trsm_tile,period_ns,0.833
trsm_tile,power_mw,43.5472
trsm_tile,setup_slack_ns,0.043183
trsm_tile,synth_cells,35311
trsm_tile,timed_endpoints,40396
trsm_tile,wire_length_um,295002
trsm_tile-eco2,bench_busy_end_ns,31200
trsm_tile-eco2,bench_busy_start_ns,25381
trsm_tile-eco2,bench_factor_cycles,8358
trsm_tile-eco2,bench_idle_end_ns,33468
trsm_tile-eco2,bench_idle_start_ns,31470
trsm_tile-eco2,bench_tile_cycles,7210
trsm_tile-eco2,cell_area_um2,6953.26
trsm_tile-eco2,core_area_um2,25479.8
trsm_tile-eco2,die_area_um2,26174.1
trsm_tile-eco2,excepted_endpoints,4
trsm_tile-eco2,exceptions,6
trsm_tile-eco2,hold_slack_ns,0.012142
trsm_tile-eco2,max_delays_ns,5.833
trsm_tile-eco2,period_ns,0.833
trsm_tile-eco2,power_mw,43.5472
trsm_tile-eco2,setup_slack_ns,0.043183
trsm_tile-eco2,synth_cells,35693
trsm_tile-eco2,timed_endpoints,40396
trsm_tile-eco2,wire_length_um,295097
