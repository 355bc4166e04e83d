source [file join [file dirname [info script]] common.tcl]

load_stage 6_detail_place both
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $layout_dont_use]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off now and hung on a
# leaf of the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach inst [macro_instances] {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend sram_pins $iterm
}

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_slew \
    -root_buf $clock_root_buffer -buf_list $clock_buffers

# SRAM LEAVES
# A leaf drives flop clock pins and reaches the port through buffers alone,
# so it lies ahead of every clock gate.
proc ungated {net} {
    global clock_net
    while {$net ne $clock_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

set leaves {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" &&
            [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            if {[ungated $net]} {
                lappend leaves $net
            }
            break
        }
    }
}
puts "CLOCK [llength $leaves] ungated leaf nets"
if {![llength $leaves]} {
    stage_error "no ungated leaf of the register tree for the SRAM clocks"
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK SCHEDULE
# The macros want 50 ps of hold at every corner. Each SRAM clock pin
# (25 fF, fifty flops' worth) gets a buffer of its own on the net, among the
# ancestors of the nearest leaf, where the clock comes earliest ahead of the
# registers' mean arrival by sram_clock_lead at FF. The launching registers
# then cover that hold with their own delay, and the bank read gains the
# same time.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk fast] - $sram_clock_lead - $sram_buffer_delay}]
puts [format "CLOCK SRAM buffer inputs aimed at %.1f ps at FF" $target]

proc ancestors {net} {
    global clock_net
    set found [list $net]
    while {$net ne $clock_net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [[[$iterm getInst] findITerm A] getNet]
            }
        }
        lappend found $net
    }
    return $found
}

proc early_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/Y] arrival_min_rise]
        }
    }
    return [get_property [get_ports clk] arrival_min_rise]
}

set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set gap [expr {int(2 * $macro_halo * [$block getDbUnitsPerMicron])}]
set choices {}
foreach iterm $sram_pins {
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set best ""
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [centre_of [[$driver getInst] getBBox]] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    set chosen ""
    foreach net [ancestors [lindex $best 1]] {
        set error [expr {abs([early_arrival $net] - $target)}]
        if {$chosen eq "" || $error < [lindex $chosen 0]} {
            set chosen [list $error $net]
        }
    }
    lappend choices $iterm [lindex $chosen 1]
}

set index 0
foreach {iterm parent} $choices {
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set name sram_clock_$index
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # The buffer goes into the channel that the SRAM pins face.
    set macro [[$iterm getInst] getBBox]
    if {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
        set x [expr {[$macro xMin] - $gap - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$macro xMax] + $gap}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts "CLOCK [[$iterm getInst] getName] on ${name}_buffer from [$parent getName]"
    incr index
}
global_connect
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree is there.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
report_clock_skew > $reports/7_clock_skew.rpt
foreach corner [dict keys $timing_corners] {
    dict set arrivals $corner [mean_clock_arrival clk $corner]
    puts [format "CLOCK mean arrival at %s %.1f ps" $corner [dict get $arrivals $corner]]
}
foreach inst [macro_instances] {
    set pin [get_pins [$inst getName]/clk]
    puts [format "CLOCK %s at %.1f ps at FF, %.1f ps at SS" [$inst getName] \
              [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# The lane gates' enables are registered one cycle ahead, so their setup
# path loses the whole insertion delay below the gate.
set gate_pins {}
foreach inst [$block getInsts] {
    if {[string match {u_lane*u_gate.gate} [$inst getName]]} {
        lappend gate_pins [$inst getName]/ENA
    }
}
report_checks -to [get_pins $gate_pins] -path_delay max -group_path_count 4 \
    -format full_clock_expanded > $reports/7_lane_gates.rpt
foreach pin $gate_pins {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
    puts [format "CLOCK lane gate %s enable slack %.1f ps, registers at %.1f ps" $pin \
              [get_property $path slack] [dict get $arrivals slow]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $reports/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/7_hold_paths.rpt
report_design_area

finish_stage 7_clock_tree
