source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 8_global_route both
set reports $build_dir/reports

# FILL
# The decaps carry M1 shapes of their own, so the rows are filled before
# routing, where the router sees them.
filler_placement $fill_cells
global_connect
check_placement

# ROUTE
set_routing_layers -signal $route_layers -clock $clock_layers
detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1

# ANTENNAS
# The kit's LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/9_antenna.rpt

# ROUTER CHECK
check_route $reports/9_route_drc.rpt ROUTE

finish_stage 9_detail_route
