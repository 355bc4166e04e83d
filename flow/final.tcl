source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 10_eco both
set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir
set reports $build_dir/reports

# RESULTS
# Written ahead of extraction, which drops the router's patches.
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
set fill_masters [lsort -unique [concat $fill_cells [list $tap_cell]]]
write_verilog -remove_cells $fill_masters $final_dir/$top.v

# FINAL TIMING
set_routing_layers -signal $route_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$top.spef
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $final_dir/$top.spef
}
read_constraints $sdc

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $reports/11_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $reports/11_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_electrical.rpt
report_clock_skew > $reports/11_clock_skew.rpt
report_design_area

# CELL COUNT
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_masters} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "FINAL %d cells, %.0f um2 without macros, fill and taps" $cells $area]
