source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_clock_tree both
set_dont_use [concat $dont_use_cells $layout_dont_use]
set reports $build_dir/reports

# ROUTE
# Without -allow_congestion the router stops the stage on any overflow.
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_report_file $reports/8_congestion.rpt

# REPAIR ON ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_delays $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $reports/8_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $reports/8_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_electrical.rpt
report_design_area

# Detailed routing starts only from routes that fit and timing that is
# nearly met.
set worst [sta::worst_slack -max]
if {$worst < $route_slack_floor} {
    stage_error [format "setup slack %.1f ps is below %.1f ps" $worst $route_slack_floor]
}

finish_stage 8_global_route
