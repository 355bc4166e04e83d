source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set sdc $::env(FLOW_SDC)
set stage_errors {}

# LOADING
proc read_libraries {} {
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
}

proc read_layers {} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}

proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops any drop
    # analysis, so the straps get the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        source $::env(FLOW_HOOKS)
    }
}

# HOLD REPAIR
# FLOW_HOOKS may replace this with the layout tool's own options.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin
}

# The delay cells are kept out of every step but hold repair, which may
# use them where one cell does the work of several buffers.
# The functional SDC holds scan_en at 0, which hides its paths to the SE
# pins, the gates' test enables and the SRAM gate enables. Hold repair lifts
# that case, so that those paths meet hold as sign-off's scan_enable mode
# times them.
proc repair_hold_delays {margin} {
    global hold_delay_cells
    if {[llength $hold_delay_cells]} {
        unset_dont_use $hold_delay_cells
    }
    unset_case_analysis [get_ports scan_en]
    repair_hold $margin
    set_case_analysis 0 [get_ports scan_en]
    if {[llength $hold_delay_cells]} {
        set_dont_use $hold_delay_cells
    }
}

proc worst_hold_with_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set slack [sta::worst_slack -min]
    set_case_analysis 0 [get_ports scan_en]
    return $slack
}

# From the clock tree on, setup is repaired at SS and hold at FF in one
# session, so both corners are loaded.
proc read_corner_libraries {} {
    global timing_corners
    define_corners {*}[dict keys $timing_corners]
    dict for {corner libs} $timing_corners {
        foreach lib [corner_libs $libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage {name {corners single}} {
    global build_dir sdc
    if {$corners eq "both"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db $build_dir/$name.odb
    read_constraints $sdc
    set_wire_values
}

# CONSTRAINTS
# Each query of the SDC that finds nothing counts as an error of the stage,
# since the timer only warns of it.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {file} {
    global sdc_queries sdc_misses
    set sdc_misses {}
    foreach query $sdc_queries {
        rename ::$query ::sdc_query_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sdc_query_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::sdc_misses "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $sdc_queries {
        rename ::$query {}
        rename ::sdc_query_$query ::$query
    }
    if {$failed} {
        stage_error "SDC $file: $message"
    }
    foreach miss $sdc_misses {
        stage_error "SDC $file matches nothing: $miss"
    }
}

# NETLIST EDITS
# Removes a net's driver once nothing reads the net, and so on back through
# buffers, inverters and tie cells.
proc drop_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_unread $input
    }
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    drop_unread $old
}

# CLOCK BRANCHES
# A register's clock is traced up through buffers and gates to the clk
# port. The first gate above it is its leaf, and the gate next to the root
# its branch when that gate clocks further gates; registers whose gates all
# sit on the root belong to the free branch.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_gates_above {net} {
    set gates {}
    set seen {}
    while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
        lappend seen $net
        set driver [net_driver $net]
        if {$driver eq ""} {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] < 0} {
                stage_error "clock net [$net getName] reaches no clk port"
            }
            return $gates
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $driver
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            stage_error "clock net [$net getName] is driven by [$driver getName] ($master)"
            return $gates
        }
    }
    stage_error "clock net [$net getName] has no driver"
    return $gates
}

# Returns a dict of each scan flop's leaf and branch. Spare flops are no
# register of the design and are left out.
proc clock_branches {} {
    set block [ord::get_db_block]
    set above {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            dict set above $inst [clock_gates_above [[$inst findITerm CLK] getNet]]
        }
    }
    set parents {}
    dict for {inst gates} $above {
        foreach gate [lrange $gates 1 end] {
            dict set parents $gate 1
        }
    }
    set places {}
    dict for {inst gates} $above {
        set leaf [expr {[llength $gates] ? [lindex $gates 0] : "root"}]
        set top [lindex $gates end]
        set branch [expr {[llength $gates] && [dict exists $parents $top] ? $top : "free"}]
        dict set places $inst [list $leaf $branch]
    }
    return $places
}

# INPUT PORT REGISTERS
# The registers that capture the stream inputs are found by tracing the
# ports forward through logic to the flops' data pins and the gates'
# enables. Only gates of the free branch count, each with all its flops,
# since it is the gate that gets the early clock. Ungated flops that take a
# port (the valid and ready bits) stay on the free tree.
proc port_registers {} {
    global port_register_inputs
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        foreach pattern $port_register_inputs {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    set seen {}
    set flops {}
    set gates {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]]} {
                if {$pin eq "D"} {
                    dict set flops $inst 1
                }
            } elseif {[string match ICG* [$master getName]]} {
                if {$pin eq "ENA"} {
                    dict set gates $inst 1
                }
            } elseif {![$master isBlock] && ![string match DLL* [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }

    # Free branch only
    set places [clock_branches]
    set free_gates {}
    dict for {flop place} $places {
        lassign $place leaf branch
        if {$branch eq "free" && $leaf ne "root" && ([dict exists $gates $leaf] || [dict exists $flops $flop])} {
            dict set free_gates $leaf 1
        }
    }
    set free_flops {}
    dict for {flop place} $places {
        lassign $place leaf branch
        if {$branch eq "free" && [dict exists $free_gates $leaf]} {
            dict set free_flops $flop 1
        }
    }
    return [list [dict keys $free_gates] [dict keys $free_flops]]
}

# CHECKS
# Delay cells as the port buffers of the ports that port_delay_buffers names
# (flow/settings.tcl). Each bit of such a port has one buffer from
# buffer_ports, its only load. The cells grow, so a detailed placement must
# follow. They are kept from then on, since the repairs would size them up
# again for slack that these paths don't need.
proc swap_port_delay_buffers {} {
    global port_delay_buffers
    set block [ord::get_db_block]
    dict for {port cell} $port_delay_buffers {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            stage_error "no cell $cell for the port buffers of $port"
            continue
        }
        set swapped 0
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![regexp {^(\w+)(\\?\[\d+\\?\])?$} $name -> base] || $base ne $port} continue
            set loads [[$bterm getNet] getITerms]
            set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
            if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
                stage_error "port $name has no buffer of its own"
                continue
            }
            $buffer swapMaster $master
            $buffer setDoNotTouch 1
            incr swapped
        }
        if {!$swapped} {
            stage_error "no port buffer of $port"
        }
        puts "CLOCK port buffers: $swapped of $port made $cell"
    }
}

proc stage_error {text} {
    global stage_errors
    puts "STAGE ERROR: $text"
    lappend stage_errors $text
}

proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    # Messages of the timer itself (a warning that no wires are estimated
    # yet) land in the report too and are passed over.
    set lines [lsearch -all -inline -not -regexp [split [string trim [read_file $report]] "\n"] {^(\[(INFO|WARNING) |$)}]
    if {[llength $lines]} {
        stage_error "unconstrained endpoints, see $report"
    }
}

proc check_route {report tag} {
    set markers 0
    if {[file exists $report]} {
        set markers [regexp -all {violation type:} [read_file $report]]
    }
    puts "$tag $markers router violations"
    if {$markers} {
        stage_error "$markers router violations, see $report"
    }
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [macro_instances]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
            stage_error "macro $name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stage_error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            stage_error "macro $name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set box [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set other [[lindex $macros $j] getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                stage_error "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            }
        }
    }
}

proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    stage_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                }
            }
        }
    }
    if {$open > 10} {
        stage_error "[expr {$open - 10}] more supply pins are not on a supply net"
    }
}

proc check_grid {} {
    global build_dir
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt} message]} {
            stage_error "grid $net: $message"
        }
    }
}

proc finish_stage {name {check_list {constrained macros supply}}} {
    global build_dir stage_errors
    file mkdir $build_dir/reports
    foreach check $check_list {
        switch $check {
            constrained { check_constrained $build_dir/reports/${name}_unconstrained.rpt }
            macros { check_macros }
            supply { check_supply_pins }
            grid { check_grid }
        }
    }
    if {[llength $stage_errors]} {
        write_db $build_dir/${name}_failed.odb
        puts "STAGE $name FAILED with [llength $stage_errors] errors"
        exit 1
    }
    write_db $build_dir/$name.odb
    puts "STAGE $name DONE"
}
