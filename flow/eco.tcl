source [file join [file dirname [info script]] common.tcl]

# Two rounds: the first on the routed design (ECO_FROM 9_detail_route,
# ECO_STAGE 10_eco), the second on the first's extracted wires (10_eco,
# 10_1_eco), so that the wires the first round routes anew are timed too.
# Port registers move to other clock nets in the first round only: a move
# is repaired on estimated wires, and the second round repairs on routed
# ones what the first round's moves left.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "9_detail_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "10_eco"}]
set ::clock_tree_built 1
load_stage $eco_from both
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
set hold [worst_hold_with_scan_enable]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_stage}_before.rpt
set limits [regexp -all {VIOLATED} [read_file $reports/${eco_stage}_before.rpt]]
puts [format "ECO before: setup %.1f ps, hold %.1f ps, %d limit misses" $setup $hold $limits]

# PORT REGISTER CLOCKS
# Port budgets count from the registers' mean clock arrival, and every
# register that takes a port or drives one must be clocked within
# port_clock_window of it at each corner. The tree builder can leave an
# ungated one on a long detour. Such a register moves to a leaf net of the
# free branch, or a feed of the port registers' gates, within 40 um whose
# registers are clocked at least
# port_move_gain nearer the mean, the nearest and best placed; both nets are
# routed again below. This stage's timer reads such detours up to about
# 30 ps later than sign-off does, so its offsets only rank the leaves.
proc stream_port_flops {} {
    set block [ord::get_db_block]
    set flops {}
    set seen {}
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in {clk scan_en} || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            lappend nets [list forward [$bterm getNet]]
        } else {
            lappend nets [list backward [$bterm getNet]]
        }
    }
    while {[llength $nets]} {
        lassign [lindex $nets end] way net
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $way,$net]} continue
        dict set seen $way,$net 1
        foreach iterm [$net getITerms] {
            if {$way eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {$way eq "backward" || [[$iterm getMTerm] getName] eq "D"} {
                    dict set flops $inst 1
                }
            } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master] && ![string match DLL* $master]} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next isSpecial]} continue
                    if {$way eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend nets [list $way $next]
                    }
                }
            }
        }
    }
    return [dict keys $flops]
}

set means {}
foreach corner {fast slow} {
    dict set means $corner [mean_clock_arrival clk $corner]
}
proc clock_offset {iterm} {
    global means
    set worst 0.0
    foreach corner {fast slow} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]]
        set offset [expr {$arrival - [dict get $means $corner]}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

set places [clock_branches]
set port_flops [stream_port_flops]
set late_ports {}
foreach flop $port_flops {
    set offset [clock_offset [$flop findITerm CLK]]
    if {abs($offset) > $port_clock_window} {
        lassign [dict get $places $flop] leaf branch
        if {$leaf ne "root"} {
            puts [format "ECO port register %s clocked %.1f ps from the mean, behind a gate, left" [$flop getName] $offset]
            continue
        }
        if {$eco_stage ne "10_eco"} {
            puts [format "ECO port register %s clocked %.1f ps from the mean, left: registers move in the first round only" \
                      [$flop getName] $offset]
            continue
        }
        lappend late_ports $flop
        puts [format "ECO port register %s clocked %.1f ps from the mean" [$flop getName] $offset]
    }
}
puts "ECO [llength $port_flops] port registers, [llength $late_ports] to move"

# The routed design is repaired to the flow's margins. Hold gets 3 ps more,
# because sign-off's own extraction and timer read hold up to 2.4 ps lower
# than this stage on the clock-dominated scan paths. Setup is repaired to
# the release's slack, since the tree and the routing leave a few lane
# paths under it that placement and the tree stage met.
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $limits || [llength $late_ports]} {
    # REPAIR
    # Unchanged cells are locked so that legalising moves only new and
    # resized ones.
    remove_fillers
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed [$inst getName]
        }
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Buffers are never taken out here, since the nets that they joined would
    # keep stale wires.
    global_route -start_incremental

    # Leaf nets of the free branch: driven by a clock buffer, with registers
    # of no gate on them.
    set leaves {}
    dict for {flop place} $places {
        if {[lindex $place 0] ne "root"} continue
        set net [[$flop findITerm CLK] getNet]
        if {![dict exists $leaves $net]} {
            dict set leaves $net [list [clock_offset [$flop findITerm CLK]] [$flop getLocation]]
        }
    }
    # The feeds of the input port registers' gates run free and early, so
    # they serve an ungated port register as well.
    foreach net [$block getNets] {
        if {![regexp {^port_clock_\d+$} [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                dict set leaves $net [list [clock_offset $iterm] [[$iterm getInst] getLocation]]
                break
            }
        }
    }
    set moved_nets {}
    set early {}
    foreach flop $late_ports {
        lassign [$flop getLocation] x y
        set old [[$flop findITerm CLK] getNet]
        set best ""
        set best_cost 1e9
        dict for {net leaf} $leaves {
            if {$net eq $old} continue
            lassign $leaf offset place
            lassign $place lx ly
            set distance [expr {(abs($lx - $x) + abs($ly - $y)) / 1000.0}]
            if {$distance > 40.0} continue
            set cost [expr {abs($offset) + 0.5 * $distance}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        set own [clock_offset [$flop findITerm CLK]]
        if {$best eq "" || abs([lindex [dict get $leaves $best] 0]) > abs($own) - $port_move_gain} {
            puts [format "ECO port register %s stays: no leaf net within 40 um is clocked %.0f ps nearer the mean" \
                      [$flop getName] $port_move_gain]
            continue
        }
        set old_name [$old getName]
        reconnect [$flop findITerm CLK] $best
        set old [$block findNet $old_name]
        if {$old ne "NULL"} {
            dict set moved_nets $old_name $old
        }
        dict set moved_nets [$best getName] $best
        if {[regexp {^port_clock_\d+$} [$best getName]]} {
            dict lappend early $best $flop
        }
        puts [format "ECO port register %s from %s to %s (%.1f ps from the mean)" [$flop getName] \
                  $old_name [$best getName] [lindex [dict get $leaves $best] 0]]
    }

    # A feed of the port registers' gates leads the mean by about a gate and
    # its buffer more than the registers behind those gates, so each flop
    # moved there hangs behind a clock buffer of its own, placed beside it
    # so that the repair below sees the wire it will get.
    set late 0
    dict for {feed flops} $early {
        foreach flop $flops {
            set name [$feed getName]_late_$late
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] ${name}_buffer]
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            reconnect [$flop findITerm CLK] $net
            $buffer setLocation {*}[$flop getLocation]
            $buffer setPlacementStatus PLACED
            dict set moved_nets $name $net
            incr late
        }
    }
    puts "ECO $late port registers behind buffers of their own on the port feeds"
    global_connect
    repair_design
    repair_setup_routed $eco_setup_margin

    # THRESHOLD RECOVERY
    # LVT and SLVT cells on paths with more than vt_recover_above of setup
    # slack at SS go back to their RVT twins, which have the same footprint.
    # A twin whose paths then keep less than vt_recover_floor goes back, until
    # none does. This saves leakage and slows the stages that synthesis left
    # fast, which evens the lanes' stages. The second round only repairs:
    # the wires that the first round routes anew cost a few ps, and a
    # recovery there would spend them again.
    proc cell_slack {inst} {
        set worst ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        return $worst
    }
    set recovered {}
    foreach inst [expr {$eco_stage eq "10_eco" ? [$block getInsts] : {}}] {
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} continue
        if {[regexp {^(ICG|DLL|SDF)} $master]} continue
        set twin [[ord::get_db] findMaster ${stem}R]
        if {$twin eq "NULL"} continue
        set slack [cell_slack $inst]
        if {$slack ne "" && $slack > $vt_recover_above} {
            dict set recovered $inst [$inst getMaster]
        }
    }
    dict for {inst master} $recovered {
        regexp {^(.*_ASAP7_75t_)} [$master getName] -> stem
        $inst swapMaster [[ord::get_db] findMaster ${stem}R]
    }
    set swapped [dict size $recovered]
    for {set round 0} {$round < 10} {incr round} {
        set back 0
        dict for {inst master} $recovered {
            set slack [cell_slack $inst]
            if {$slack ne "" && $slack < $vt_recover_floor} {
                $inst swapMaster $master
                dict unset recovered $inst
                incr back
            }
        }
        if {!$back} break
    }
    puts [format "ECO threshold recovery: %d cells to RVT, %d kept, setup %.1f ps" $swapped [dict size $recovered] \
              [sta::worst_slack -max]]
    repair_hold_delays $eco_hold_margin

    # A move can leave a tree buffer without a load, which goes.
    foreach name $fixed {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement

    # Nets whose pins were added, resized or moved lose their wires and are
    # routed again. A cell that only took its twin of another threshold
    # keeps its wires: the kit's RVT, LVT and SLVT cells have the same
    # outline and pins, and routing their nets again moved the slack of
    # paths that the recovery had left at its floor by up to 2 ps.
    proc twin_stem {master} {
        regsub {_ASAP7_75t_(R|L|SL)$} $master {}
    }
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] &&
            [twin_stem [lindex [dict get $before $name] 0]] eq [twin_stem [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $moved_nets {
        dict set touched $name $net
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # A repair that changes no cell still drops the wires of the nets that
    # its undone trials touched, and routing them again cost a lane path
    # 6.6 ps. Such a round passes its input on unchanged.
    if {![dict size $touched]} {
        puts "ECO no cell changed, $eco_from goes on unchanged"
        file copy -force $build_dir/${eco_from}.odb $build_dir/${eco_stage}.odb
        puts "STAGE $eco_stage DONE"
        exit 0
    }
    puts "ECO [dict size $touched] nets rerouted"
    global_route -end_incremental

    set_routing_layers -signal $route_layers -clock $clock_layers
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/${eco_stage}_route_drc.rpt -verbose 1
    check_antennas -report_file $reports/${eco_stage}_antenna.rpt

    check_route $reports/${eco_stage}_route_drc.rpt ECO
} else {
    puts "ECO nothing to repair"
}

finish_stage $eco_stage
