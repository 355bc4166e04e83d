source [file join [file dirname [info script]] .. .. flow common.tcl]

# START
# The routed database of the frozen design, timed on its own extracted
# wires. Its fill is taken out first, since the new cells need free sites;
# the start for sign-off's frozen items is written without it.
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_START)
read_constraints $sdc
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [concat $dont_use_cells $layout_dont_use]
set reports $build_dir/reports
file mkdir $reports
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "ECO start: setup %.1f ps, hold %.1f ps" $setup $hold]

remove_fillers
write_def $::env(ECO_START_DEF)

# Every start cell keeps its master, place and status. Locked, it stays put
# through legalisation.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "ECO [dict size $start_cells] start cells locked"

global_route -start_incremental

# PATCH
# The cells of the patched RTL's synthesis that the frozen netlist lacks:
# the new registers, their clock gates and the logic in front of them
# (written by scripts/eco_patch.py).
source $::env(ECO_PATCH)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc patch_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A register's output, or the net behind an input port's buffer.
proc boundary_net {kind name {pin ""}} {
    global block
    if {$kind eq "register"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            stage_error "register $name of the patch is not in the start database"
            return NULL
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [odb::dbNet_create $block "${name}_$pin"]
        }
        return [$iterm getNet]
    }
    set net [[$block findBTerm $name] getNet]
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] ""]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return [[[lindex $loads 0] findITerm Y] getNet]
    }
    return $net
}

# The tree builder does not run in an ECO, so each new gate drives its
# sixteen registers and a lockup latch straight, and is sized for that load
# in place of the frozen design's one-drive gate and leaf buffer.
set eco_gate_cell ICGx5_ASAP7_75t_R

set new_cells {}
set registers {}
set gates {}
set pending_clock {}
set pending_enable {}
foreach entry $patch_cells {
    lassign $entry kind name master pins
    foreach {flop scan} $scan_flop_map {
        if {$kind eq "register" && [string match ${flop}_* $master]} {
            set master [string map [list $flop $scan] $master]
        }
    }
    if {$kind eq "gate"} {
        set master $eco_gate_cell
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        stage_error "cell $name ($master) could not be created"
        continue
    }
    dict set new_cells $name $inst
    foreach {pin ref} $pins {
        set iterm [$inst findITerm $pin]
        switch [lindex $ref 0] {
            net { $iterm connect [patch_net [lindex $ref 1]] }
            register - port { $iterm connect [boundary_net {*}$ref] }
            clock { lappend pending_clock $iterm }
            scan_enable { lappend pending_enable $iterm }
        }
    }
    if {$kind eq "register"} {
        lappend pending_enable [$inst findITerm SE]
        dict set registers $name $inst
    } elseif {$kind eq "gate"} {
        dict set gates $name $inst
    }
}

# Start registers whose data input the patch changes. The tie cells that
# held them at zero stay in place on their own nets, now without a load,
# since no start cell is removed; their wires go.
foreach entry $patch_inputs {
    lassign $entry name pin ref
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [lindex $ref 1]]
    if {$old ne "NULL" && [$old getWire] ne "NULL"} {
        odb::dbWire_destroy [$old getWire]
    }
}
puts "ECO [dict size $registers] registers, [dict size $gates] clock gates, [expr {[dict size $new_cells] - [dict size $registers] - [dict size $gates]}] logic cells added; [llength $patch_inputs] start registers take new data"

# FIRST PLACES
# Each new cell starts at the mean place of the cells that it connects to,
# found by relaxation from the start cells round the patch.
set neighbours {}
dict for {name inst} $new_cells {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    dict set neighbours $inst [lsort -unique $others]
}
set core [$block getCoreArea]
set places {}
dict for {name inst} $new_cells {
    dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 50} {incr round} {
    dict for {inst others} $neighbours {
        set x 0.0
        set y 0.0
        set count 0
        foreach other $others {
            if {[dict exists $places $other]} {
                lassign [dict get $places $other] other_x other_y
            } else {
                lassign [centre $other] other_x other_y
            }
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
        }
        if {$count} {
            dict set places $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
        }
    }
}
dict for {inst place} $places {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# SCAN ENABLE
# Each new register and gate takes the test enable net of the nearest start
# cell of its kind.
proc nearest_enable {iterm} {
    global block start_cells
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "ICG*" : "SDFH*"}]
    set best ""
    set best_distance 1e12
    foreach other [$block getInsts] {
        if {![dict exists $start_cells [$other getName]] || ![string match $kind [[$other getMaster] getName]]} continue
        set net [[$other findITerm SE] getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "" ? [llength [$net getBTerms]] == 0 : [string match TIE* [[$driver getMaster] getName]]} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
foreach iterm $pending_enable {
    $iterm connect [nearest_enable $iterm]
}

# CLOCKS
# Each new gate is fed from the free-root clock net of the start gates
# nearest to it, the one of the six nearest nets that puts its registers
# closest to the mean arrival of the port registers, since the counts
# take out_ready. No new register goes on a start leaf.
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

set root_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [llength [clock_gates_above $net]]} continue
    dict lappend root_nets $net $inst
}
dict for {name gate} $gates {
    lassign [$gate getLocation] x y
    set ranked {}
    dict for {net members} $root_nets {
        set nearest 1e12
        foreach member $members {
            lassign [$member getLocation] member_x member_y
            set nearest [expr {min($nearest, abs($member_x - $x) + abs($member_y - $y))}]
        }
        lappend ranked [list $nearest $net]
    }
    set flop ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set flop [$iterm getInst]
        }
    }
    set clock_pin [$gate findITerm CLK]
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
        lassign $candidate distance net
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        $clock_pin connect $net
        set offset [clock_offset [$flop findITerm CLK]]
        puts [format "ECO gate %s on %s (%.1f um): registers %.1f ps from the mean" $name [$net getName] \
                  [expr {$distance / double($dbu)}] $offset]
        if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
            set best [list $offset $net]
        }
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    puts [format "ECO gate %s fed from %s, %.1f ps from the mean" $name [[lindex $best 1] getName] [lindex $best 0]]
}
if {[llength $pending_clock] != [dict size $gates]} {
    stage_error "[llength $pending_clock] clock pins for [dict size $gates] gates"
}

# SCAN
# Two new registers of one gate go in at the scan-in end of every chain.
# The link into the chain's first start flop crosses from the new leaf, so
# it goes through a lockup latch clocked from that leaf.
proc first_flop {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 0} {$step < 20} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list $iterm $net]
            }
            if {[regexp {^(BUF|HB)} $master]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    stage_error "chain $chain: no scan flop found from scan_in\[$chain\]"
    return {}
}

set pairs {}
dict for {name gate} $gates {
    set names {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $registers [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set members [lmap member [lsort -dictionary $names] {dict get $registers $member}]
    foreach {first second} $members {
        lappend pairs [list $gate $first $second]
    }
}
if {[llength $pairs] != $scan_chains} {
    stage_error "[llength $pairs] register pairs for $scan_chains chains"
}

set latch_index 0
foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> index]} {
        set latch_index [expr {max($latch_index, $index + 1)}]
    }
}
set lockup_master [$db findMaster $scan_lockup_cell]
set lengths [split [string trim [lindex [regexp -inline -line {^SCAN chain lengths: (.*)$} [read_file $::env(ECO_START_CHAINS)]] 1]]]
set start_latches [lindex [regexp -inline -line {lockup latches (\d+)$} [read_file $::env(ECO_START_CHAINS)]] 1]
set added_latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [first_flop $chain] first_si entry_net
    lassign [lindex $pairs $chain] gate launch_first launch_second
    $first_si disconnect
    [$launch_first findITerm SI] connect $entry_net
    [$launch_second findITerm SI] connect [[$launch_first findITerm QN] getNet]
    set name scan_lockup_$latch_index
    set latch [odb::dbInst_create $block $lockup_master $name]
    dict set new_cells $name $latch
    [$latch findITerm CLK] connect [[$gate findITerm GCLK] getNet]
    [$latch findITerm D] connect [[$launch_second findITerm QN] getNet]
    set latch_out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $latch_out
    $first_si connect $latch_out
    $latch setLocation {*}[$launch_second getLocation]
    $latch setPlacementStatus PLACED
    puts "ECO chain $chain: [$launch_first getName] and [$launch_second getName] ahead of [[$first_si getInst] getName], lockup latch $name"
    lset lengths $chain [expr {[lindex $lengths $chain] + 2}]
    incr latch_index
    incr added_latches
}
puts "SCAN chain lengths: [join $lengths]"
puts "SCAN branch crossings [expr {$start_latches + $added_latches}], lockup latches [expr {$start_latches + $added_latches}]"

# LEGAL PLACES
detailed_placement
set displacement 0.0
dict for {name inst} $new_cells {
    if {[dict exists $places $inst]} {
        lassign [dict get $places $inst] x y
        lassign [$inst getLocation] new_x new_y
        set displacement [expr {max($displacement, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
    }
}
puts [format "ECO new cells placed, at most %.1f um from their first places" $displacement]

# REPAIR ROUNDS
# Only new cells and nets may change. Start cells and nets are dont-touch,
# so a repair of the new logic never buffers a start net that it shares
# with a start path. The first round times the new
# nets on wires estimated from their places and the start nets on their
# extracted wires; the second times all on wires extracted from the first
# round's routing. The ECO's own paths are repaired to the release's setup
# target of 40 ps with 5 ps in hand, and to 25 ps of hold, because sign-off
# read the hold of the paths from the counts into the STATUS beat's register
# 9 ps lower than this timer (3.6 ps against 12.8 ps in the first layout). The second round's hold repair may
# also buffer start nets, since the new gates load a clock net of the input
# port registers and take some of their hold margin.
set eco_setup_margin 45
set eco_new_hold_margin 25

dict for {name entry} $start_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $start_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Nets with a pin on a cell that is new or changed since the snapshot.
proc changed_nets {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

proc route_round {round touched} {
    global route_layers clock_layers fill_cells reports
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO round $round: [dict size $touched] nets rerouted"
    global_route -end_incremental
    set_routing_layers -signal $route_layers -clock $clock_layers
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/10_route_drc_$round.rpt -verbose 1
}

proc report_round {round} {
    global platform_dir build_dir timing_corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/10_eco_round$round.spef
    foreach corner [dict keys $timing_corners] {
        read_spef -corner $corner $build_dir/10_eco_round$round.spef
    }
    puts [format "ECO round %d routed: setup %.1f ps, hold %.1f ps" $round [sta::worst_slack -max] [sta::worst_slack -min]]
}

# First round
estimate_parasitics -placement
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_hold $eco_new_hold_margin
detailed_placement
set rerouted {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
route_round 1 $rerouted
report_round 1

# Second round
set before [snapshot]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_hold $eco_new_hold_margin
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
repair_hold $eco_hold_margin
detailed_placement
set touched [changed_nets $before]
dict for {name net} $touched {
    dict set rerouted $name $net
}
route_round 2 $touched
report_round 2
check_antennas -report_file $reports/10_antenna.rpt
check_route $reports/10_route_drc_2.rpt ECO

# ADDED CELLS
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master location status
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
            stage_error "start cell $name changed: $master at $location"
        }
        $inst setPlacementStatus $status
        $inst setDoNotTouch 0
    } elseif {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
        lappend added $inst
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set removed 0
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "ECO [llength $added] cells added, $removed start cells removed, [dict size $rerouted] nets rerouted"
if {$removed} {
    stage_error "$removed start cells were removed"
}

finish_stage 10_eco
