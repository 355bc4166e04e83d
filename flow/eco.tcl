source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 9_detail_route both
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $layout_dont_use]
set reports $build_dir/reports
file mkdir $reports

# The kit has one set of extraction rules, so one SPEF serves both corners.
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
read_constraints $sdc

# MISSES
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_eco_before.rpt
set limits [regexp -all {VIOLATED} [read_file $reports/10_eco_before.rpt]]
puts [format "ECO before: setup %.1f ps, hold %.1f ps, %d limit misses" $setup $hold $limits]

# The routed design is repaired to the flow's margins. Hold gets 3 ps more,
# because sign-off's own extraction and timer read hold up to 2.4 ps lower
# than this stage on the clock-dominated scan paths.
if {$setup < $setup_margin || $hold < $eco_hold_margin || $limits} {
    # REPAIR
    # Unchanged cells are locked so that legalising moves only new and
    # resized ones.
    remove_fillers
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Buffers are never taken out here, since the nets that they joined would
    # keep stale wires.
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    repair_hold $eco_hold_margin
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    detailed_placement

    # Nets whose pins were added, resized or moved lose their wires and are
    # routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO [dict size $touched] nets rerouted"
    global_route -end_incremental

    set_routing_layers -signal $route_layers -clock $clock_layers
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/10_route_drc.rpt -verbose 1
    check_antennas -report_file $reports/10_antenna.rpt

    check_route $reports/10_route_drc.rpt ECO
} else {
    puts "ECO nothing to repair"
}

finish_stage 10_eco
