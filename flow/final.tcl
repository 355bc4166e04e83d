source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 10_1_eco both
set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir
set reports $build_dir/reports

# UNREAD BUFFERS
# A buffer or delay cell that drives nothing is left over from a repair.
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        stage_error "[$inst getName] ([[$inst getMaster] getName]) drives nothing"
    }
}
if {[llength $stage_errors]} {
    finish_stage 11_final
}

# RESULTS
# Written ahead of extraction, which drops the router's patches.
write_db $final_dir/$top.odb
write_def $final_dir/$top.def
set fill_masters [lsort -unique [concat $fill_cells [list $tap_cell]]]
write_verilog -remove_cells $fill_masters $final_dir/$top.v

# SPARE REPORT
# Every spare cell with its group, place and clock. A gate's branch is the
# net at the head of its clock: clk, or the lane or group gate above it.
proc clock_head {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|CKBUF)} $master]} {
            return "?"
        }
        set net [[$driver findITerm A] getNet]
    }
    return "?"
}

set dbu [$block getDbUnitsPerMicron]
set spare_lines {}
set spare_groups {}
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares [list [$inst getName] $inst]
    }
}
foreach entry [lsort -dictionary -index 0 $spares] {
    set inst [lindex $entry 1]
    if {![regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} [$inst getName] -> group kind]} continue
    dict incr spare_groups $group
    set clock "-"
    set branch "-"
    if {$kind in {flop latch gate}} {
        set clock [[$inst findITerm CLK] getNet]
        set branch [clock_head $clock]
        set clock [$clock getName]
    }
    lassign [$inst getLocation] x y
    lappend spare_lines [format "%-22s %-22s %-12s %-26s %-28s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
                             $group $clock $branch [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getPlacementStatus]]
}
set channel [open $final_dir/${top}_spares.rpt w]
puts $channel "Spare cells of $top"
puts $channel "DEF $final_dir/$top.def"
puts $channel [format "%d groups, %d cells" [dict size $spare_groups] [llength $spare_lines]]
puts $channel ""
puts $channel [format "%-22s %-22s %-12s %-26s %-28s %9s %9s %s" instance cell group "clock net" "clock branch" "x (um)" "y (um)" status]
foreach line $spare_lines {
    puts $channel $line
}
close $channel
puts "FINAL spare report: [dict size $spare_groups] groups, [llength $spare_lines] cells"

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
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_masters} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
}
puts [format "FINAL %d cells, %.0f um2 without macros, fill, taps and spares" $cells $area]
puts [format "FINAL %d spare cells, %.1f um2" $spare_cells $spare_area]
