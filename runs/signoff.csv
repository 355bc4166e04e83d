name,figure,value
trsm_tile,bench_busy_end_ns,29964
trsm_tile,bench_busy_start_ns,24376
trsm_tile,bench_factor_cycles,8358
trsm_tile,bench_idle_end_ns,32142
trsm_tile,bench_idle_start_ns,30223
trsm_tile,bench_tile_cycles,7210
trsm_tile,cell_area_um2,6932.5
trsm_tile,core_area_um2,25479.8
trsm_tile,die_area_um2,26174.1
trsm_tile,excepted_endpoints,6
trsm_tile,exceptions,8
trsm_tile,hold_slack_ns,0.011878
trsm_tile,max_delays_ns,5.8
trsm_tile,period_ns,0.8
trsm_tile,power_mw,41.7656
trsm_tile,setup_slack_ns,0.021931
trsm_tile,synth_cells,35665
trsm_tile,timed_endpoints,71367
trsm_tile,wire_length_um,291221
