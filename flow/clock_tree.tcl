source [file join [file dirname [info script]] common.tcl]

load_stage 6_detail_place both
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $layout_dont_use]

# SRAM CLOCK GATES
# Each macro clock pin is driven by a gate of its own on the free clock. The
# tree builder would balance those gates with the registers, so they are
# taken off now and hung on a net of the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set sram_gates {}
foreach inst [macro_instances] {
    set driver ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]] ||
        [[$driver findITerm CLK] getNet] ne $clock_net} {
        stage_error "[$inst getName] has no clock gate of its own on clk"
        continue
    }
    [$driver findITerm CLK] disconnect
    lappend sram_gates $driver
}

# SPARE CLOCK GATES
# The spare stage put each spare gate on its feed: the free root or the net
# below a lane or group gate. Built into the tree there, the spread-out
# groups would stretch it for flops that never toggle, so each gate is
# taken off now and hung after the tree on the net that feeds the nearest
# clock gate or register of its feed's branch.
set spare_feeds {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+_gate\d+$} [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} {
        stage_error "spare gate [$inst getName] has no clock feed"
        continue
    }
    dict set spare_feeds $inst [$iterm getNet]
    $iterm disconnect
}
puts "CLOCK [dict size $spare_feeds] spare gates taken off their feeds"

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc sram_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return $iterm
        }
    }
}

# GATE ENABLES
# Each group, lane and SRAM gate's enable launches at a leaf and is captured
# at the gate, near the root, so its path has the period less the insertion
# delay below the gate, which placement with an ideal clock does not see.
# The tree builder puts a group or lane gate at the middle of its sinks, and
# an SRAM gate goes beside its macro's clock pin below. Each gate goes there
# now, and its enable register, the cell between that register and the
# gate, and the OR that drives the register's input go beside it, before the
# tree is built. A cell that also drives other logic stays where it is, and
# so does a buffer between (repair sizes and buffers the wire).
proc gate_sink_centre {gate} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre_of [[$iterm getInst] getBBox]] x y
        incr xs $x
        incr ys $y
        incr count
    }
    if {!$count} {
        return ""
    }
    list [expr {$xs / $count}] [expr {$ys / $count}]
}

proc only_load {inst pin} {
    # The one cell that inst's output drives, or "" when it drives more or a macro.
    set net [[$inst findITerm $pin] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [[lindex $loads 0] getInst] : ""}
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    return ""
}

proc enable_cells {gate} {
    # The register behind the gate's enable, through at most one cell, and
    # the cells that move with it.
    set between [net_driver [[$gate findITerm ENA] getNet]]
    if {$between eq "" || [string match SDFH* [[$between getMaster] getName]]} {
        set register $between
        set between ""
    } else {
        set register ""
        foreach iterm [$between getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            # Through buffers and inverters that repair put on the wire.
            set driver [net_driver [$iterm getNet]]
            for {set step 0} {$step < 4 && $driver ne "" &&
                               [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {incr step} {
                set driver [net_driver [[$driver findITerm A] getNet]]
            }
            if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]]} {
                set register $driver
            }
        }
    }
    if {$register eq ""} {
        return {}
    }
    set cells [list $register]
    if {$between ne ""} {
        set others [lmap iterm [[[$between findITerm [output_pin $between]] getNet] getITerms] {
            expr {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
        if {![llength $others]} {
            lappend cells $between
        }
    }
    set input [net_driver [[$register findITerm D] getNet]]
    if {$input ne "" && [only_load $input [output_pin $input]] eq $register &&
        ![string match SDFH* [[$input getMaster] getName]]} {
        lappend cells $input
    }
    return $cells
}

proc sram_gate_place {gate} {
    global macro_halo
    set block [ord::get_db_block]
    set iterm [sram_pin $gate]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set master [$gate getMaster]
    set macro [[$iterm getInst] getBBox]
    set gap [expr {int(2 * $macro_halo * [$block getDbUnitsPerMicron])}]
    if {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
        set x [expr {[$macro xMin] - $gap - [$master getWidth]}]
    } else {
        set x [expr {[$macro xMax] + $gap}]
    }
    list $x [expr {$pin_y - [$master getHeight] / 2}]
}

set enable_moves 0
foreach gate [$block getInsts] {
    set name [$gate getName]
    if {[regexp {^u_(lane\\?\[\d\\?\]|group_\w+)\.u_gate\.gate$} $name]} {
        set place [gate_sink_centre $gate]
    } elseif {[lsearch $sram_gates $gate] >= 0} {
        set place [sram_gate_place $gate]
    } else {
        continue
    }
    set cells [enable_cells $gate]
    if {$place eq "" || ![llength $cells]} {
        stage_error "gate $name: no sinks or no enable register found"
        continue
    }
    lassign $place x y
    lassign [$gate getLocation] old_x old_y
    set register [lindex $cells 0]
    lassign [$register getLocation] reg_x reg_y
    set before [expr {(abs($reg_x - $old_x) + abs($reg_y - $old_y)) / 1000.0}]
    $gate setLocation $x $y
    set offset [[$gate getMaster] getWidth]
    foreach cell $cells {
        $cell setLocation [expr {$x + $offset}] $y
        incr offset [[$cell getMaster] getWidth]
        incr enable_moves
    }
    puts [format "CLOCK gate %s at %.1f %.1f: enable register %s was %.1f um from the gate, moves with %d cells" \
              $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$register getName] $before [expr {[llength $cells] - 1}]]
}
detailed_placement
foreach gate [$block getInsts] {
    if {![regexp {^u_(lane\\?\[\d\\?\]|group_\w+)\.u_gate\.gate$} [$gate getName]] && [lsearch $sram_gates $gate] < 0} continue
    set register [lindex [enable_cells $gate] 0]
    if {$register eq ""} continue
    lassign [$gate getLocation] x y
    lassign [$register getLocation] a b
    puts [format "CLOCK gate %s: enable register %.1f um away after legalising" [$gate getName] \
              [expr {(abs($x - $a) + abs($y - $b)) / 1000.0}]]
}

# TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_slew -max_slew $clock_leaf_slew \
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



# SRAM CLOCK SCHEDULE
# The macros want 50 ps of hold at every corner. Each SRAM gate is fed by a
# buffer of its own on the net, among the ancestors of the leaf nearest its
# macro, where the clock comes closest to sram_clock_lead at FF ahead of the
# registers' mean arrival, less the buffer's and the gate's delay. The
# launching registers then cover that hold with their own delay, and the
# bank read gains the same time. The buffer stands beside the driver of
# that net and takes the long wire to the gate, so the registers on the net
# are not slowed.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk fast] - $sram_clock_lead - $sram_buffer_delay - $sram_gate_delay}]
puts [format "CLOCK SRAM gate feeds aimed at %.1f ps at FF" $target]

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

# The tree builder sizes each buffer for its own loads, and a feed adds a
# long wire to the net that it taps. Where that takes the driver's slew over
# clock_max_slew, the driver becomes the strongest clock buffer.
proc strengthen_driver {net} {
    global clock_buffers clock_max_slew
    set strongest [lindex $clock_buffers end]
    set driver [net_driver $net]
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {$master ni $clock_buffers || $master eq $strongest} return
    estimate_parasitics -placement
    set slew [get_property [get_pins [$driver getName]/Y] slew_max]
    if {$slew > $clock_max_slew} {
        $driver swapMaster [[ord::get_db] findMaster $strongest]
        puts [format "CLOCK %s on %s made %s for its feeds: %.1f ps of slew" [$driver getName] [$net getName] \
                  [regsub {_ASAP7.*} $strongest {}] $slew]
    }
}

# A macro clock pin weighs fifty flops, and only the largest gate keeps its
# slew within the clock limit.
set sram_gate_master [[ord::get_db] findMaster $sram_gate_cell]
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set gap [expr {int(2 * $macro_halo * [$block getDbUnitsPerMicron])}]
set choices {}
set sram_paths {}
foreach gate $sram_gates {
    set iterm [sram_pin $gate]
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
    lappend choices $gate [lindex $chosen 1]
    dict set sram_paths $gate [lmap net [ancestors [lindex $best 1]] {$net getName}]
}

set index 0
set sram_feeds {}
foreach {gate parent} $choices {
    set iterm [sram_pin $gate]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set name sram_clock_$index
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    dict set sram_feeds $buffer [list $iterm [dict get $sram_paths $gate]]
    set feed [lindex [lmap driver [$parent getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}] 0]
    if {$feed eq ""} {
        lassign [centre_of [[$block findBTerm clk] getBBox]] x y
    } else {
        lassign [centre_of [[$feed getInst] getBBox]] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $gate swapMaster $sram_gate_master
    [$gate findITerm CLK] connect $net
    [[$gate findITerm GCLK] getNet] setSigType CLOCK

    # The gate goes into the channel that the SRAM pins face.
    set master [$gate getMaster]
    set macro [[$iterm getInst] getBBox]
    if {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
        set x [expr {[$macro xMin] - $gap - [$master getWidth]}]
    } else {
        set x [expr {[$macro xMax] + $gap}]
    }
    $gate setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    strengthen_driver $parent
    puts "CLOCK [[$iterm getInst] getName] on [$gate getName] from [$parent getName]"
    incr index
}
global_connect
detailed_placement

# INPUT PORT REGISTERS
# The gates of the registers that capture in_data, in_valid and out_ready
# are clocked so that those registers lead the registers' mean by
# port_clock_lead at FF, and the input hold at a zero minimum delay needs
# about one delay cell a bit. Each gate moves to a feed buffer on the
# ancestor net that comes closest to that lead. Gates that choose one net
# share its buffers, port_feed_fanout at most to a buffer, which stands
# among its gates.
estimate_parasitics -placement
set mean_fast [mean_clock_arrival clk fast]
set mean_slow [mean_clock_arrival clk slow]
set port_target [expr {$mean_fast - $port_clock_lead}]
lassign [port_registers] port_gates port_flops
set sinks {}
foreach flop $port_flops {
    set above [clock_gates_above [[$flop findITerm CLK] getNet]]
    set sink [expr {[llength $above] ? [[lindex $above 0] findITerm CLK] : [$flop findITerm CLK]}]
    dict lappend sinks $sink $flop
}

proc pin_arrival {iterm corner} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    get_property $pin [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
}

proc flop_arrival {flops corner} {
    set total 0.0
    foreach flop $flops {
        set total [expr {$total + [pin_arrival [$flop findITerm CLK] $corner]}]
    }
    expr {$total / [llength $flops]}
}

proc late_arrival {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return [get_property [get_ports clk] arrival_max_rise]
    }
    get_property [get_pins [$driver getName]/Y] arrival_max_rise
}

# A tap must keep the registers inside the window at SS as well, where the
# branch gains about twice as much as at FF.
set taps {}
set paths {}
set feed_paths {}
set feed_flops {}
dict for {sink flops} $sinks {
    set below_fast [expr {[flop_arrival $flops fast] - [pin_arrival $sink fast]}]
    set below_slow [expr {[flop_arrival $flops slow] - [pin_arrival $sink slow]}]
    set chosen ""
    foreach net [ancestors [$sink getNet]] {
        set fast [expr {[early_arrival $net] + [dict get $port_feed_delay fast] + $below_fast}]
        set slow [expr {[late_arrival $net] + [dict get $port_feed_delay slow] + $below_slow}]
        set error [expr {abs($fast - $port_target)}]
        if {abs($slow - $mean_slow) > $port_clock_window || abs($fast - $mean_fast) > $port_clock_window} {
            set error [expr {$error + 1000}]
        }
        if {$chosen eq "" || $error < [lindex $chosen 0]} {
            set chosen [list $error $net $fast $slow]
        }
    }
    lassign $chosen error net fast slow
    lassign [centre_of [[$sink getInst] getBBox]] x y
    puts [format "CLOCK port sink %s at %.1f %.1f: %.1f ps at FF, %.1f at SS; from %s expected %.1f, %.1f" \
              [[$sink getInst] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [flop_arrival $flops fast] \
              [flop_arrival $flops slow] [$net getName] $fast $slow]
    dict lappend taps $net $sink
    dict set paths $sink [lmap net [ancestors [$sink getNet]] {$net getName}]
}

# Nearby gates go together: a group is halved across its longer side
# until each holds port_feed_fanout gates at most.
proc split_sinks {members} {
    global port_feed_fanout
    if {[llength $members] <= $port_feed_fanout} {
        return [list $members]
    }
    set placed [lmap sink $members {list $sink {*}[centre_of [[$sink getInst] getBBox]]}]
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap entry [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $placed] {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]
}

set feeds {}
dict for {parent members} $taps {
    foreach group [split_sinks $members] {
        lappend feeds $parent $group
    }
}

set index 0
foreach {parent members} $feeds {
    set net [odb::dbNet_create $block port_clock_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master port_clock_${index}_buffer]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $members {
        lassign [centre_of [[$sink getInst] getBBox]] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    foreach sink $members {
        set old [$sink getNet]
        $sink disconnect
        $sink connect $net
        drop_unread $old
    }
    strengthen_driver $parent
    puts "CLOCK port_clock_$index from [$parent getName]: [llength $members] sinks"
    dict set feed_paths $buffer [dict get $paths [lindex $members 0]]
    dict set feed_flops $buffer [concat {*}[lmap sink $members {dict get $sinks $sink}]]
    incr index
}
global_connect
detailed_placement

# FEEDS ON THE PLACED TREE
# The placement estimate misses part of a feed's wire, and more so from
# taps far up the tree, and every feed loads the net it hangs on. So the
# feeds are checked on the tree as built, in rounds, until none moves.
#
# A port feed whose registers lead by more than port_slow_lead at SS, or
# one of them by more than port_clock_window at FF, moves one net down
# toward its gates, or on its lowest net takes the next weaker buffer. One whose registers lead by less than port_clock_lead
# at FF, by more than port_lead_tolerance, is tried one net up, with the
# strongest clock buffer that keeps its leads within port_clock_lead plus
# the tolerance at FF and port_slow_lead at SS, and each register inside
# the window. The tree's own arrivals
# overstate that gain, since the feed's wire from the upper net is longer.
# A net that a move leaves unread goes, with the tree buffers that drove
# only it. A port feed moves up once at most, and down again only to keep its
# registers inside the window. A gate whose registers lag the mean by more
# than the window at SS, behind a feed shared with other gates, takes a feed
# of its own one net further up.
#
# An SRAM whose clock pin leads the registers' mean at FF by less than
# sram_clock_lead, by more than sram_lead_tolerance, has its feed tried one
# net up, beside that net's driver, and kept there if the lead comes nearer
# sram_clock_lead.
proc feed_leads {flops} {
    estimate_parasitics -placement
    set mean_fast [mean_clock_arrival clk fast]
    set mean_slow [mean_clock_arrival clk slow]
    set most 0.0
    set least 0.0
    foreach flop $flops {
        set most [expr {max($most, $mean_fast - [pin_arrival [$flop findITerm CLK] fast])}]
        set least [expr {min($least, $mean_slow - [pin_arrival [$flop findITerm CLK] slow])}]
    }
    list [expr {$mean_fast - [flop_arrival $flops fast]}] \
        [expr {$mean_slow - [flop_arrival $flops slow]}] $most $least
}

proc sram_lead {pin} {
    estimate_parasitics -placement
    expr {[mean_clock_arrival clk fast] - [pin_arrival $pin fast]}
}

proc path_neighbour {path net step} {
    global block
    set position [lsearch -exact $path [$net getName]]
    while {$position + $step >= 0 && $position + $step < [llength $path]} {
        incr position $step
        set found [$block findNet [lindex $path $position]]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}

proc move_feed {buffer net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
}

proc place_feed {buffer net} {
    global block
    set driver [net_driver $net]
    if {$driver eq ""} {
        lassign [centre_of [[$block findBTerm clk] getBBox]] x y
    } else {
        lassign [centre_of [$driver getBBox]] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    detailed_placement
}

set lowered {}
set raised {}
for {set round 0} {$round < 4} {incr round} {
    set moved 0

    # Port feeds
    dict for {buffer path} $feed_paths {
        set flops [dict get $feed_flops $buffer]
        lassign [feed_leads $flops] lead_fast lead most least
        set net [[$buffer findITerm A] getNet]
        set down [path_neighbour $path $net -1]
        set up [path_neighbour $path $net 1]
        set weaker [lindex $clock_buffers [expr {[lsearch -exact $clock_buffers [[$buffer getMaster] getName]] - 1}]]
        if {($most > $port_clock_window || ($lead > $port_slow_lead && ![dict exists $raised $buffer])) &&
            ($down ne "NULL" || ($most > $port_clock_window && $weaker ne ""))} {
            # A move that leaves a register lagging the mean by more than
            # the window at SS is taken back; the next weaker buffer on the
            # same net is tried instead where a register leads by more than
            # the window at FF.
            set to ""
            if {$down ne "NULL"} {
                move_feed $buffer $down
                lassign [feed_leads $flops] down_fast down_slow down_most down_least
                if {$down_least >= -$port_clock_window} {
                    strengthen_driver $down
                    drop_unread $net
                    set to "moved to [$down getName]"
                } else {
                    move_feed $buffer $net
                    set to [format "kept on [$net getName]: [$down getName] lags by %.1f ps at SS" [expr {-$down_least}]]
                }
            }
            if {[string match kept* $to] || $to eq ""} {
                if {$most > $port_clock_window && $weaker ne ""} {
                    set master [$buffer getMaster]
                    $buffer swapMaster [[ord::get_db] findMaster $weaker]
                    lassign [feed_leads $flops] weak_fast weak_slow weak_most weak_least
                    if {$weak_least >= -$port_clock_window} {
                        append to "; made [regsub {_ASAP7.*} $weaker {}]"
                    } else {
                        $buffer swapMaster $master
                    }
                }
            }
            dict set lowered $buffer 1
            puts [format "CLOCK %s led by %.1f ps at FF (%.1f at most), %.1f at SS, %s" [$buffer getName] \
                      $lead_fast $most $lead $to]
            incr moved
        } elseif {$lead_fast < $port_clock_lead - $port_lead_tolerance && $up ne "NULL" && ![dict exists $lowered $buffer] &&
                  ![dict exists $raised $buffer]} {
            set master [$buffer getMaster]
            move_feed $buffer $up
            set tried {}
            set kept 0
            foreach cell [lreverse $clock_buffers] {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
                lassign [feed_leads $flops] up_fast up_slow up_most up_least
                lappend tried [format "%s %.1f and %.1f" [regsub {_ASAP7.*} $cell {}] $up_fast $up_slow]
                if {$up_fast <= $port_clock_lead + $port_lead_tolerance && $up_slow <= $port_slow_lead &&
                    $up_most <= $port_clock_window && $up_least >= -$port_clock_window} {
                    set kept 1
                    break
                }
            }
            if {$kept} {
                strengthen_driver $up
                drop_unread $net
                dict set raised $buffer 1
                puts [format "CLOCK %s led by %.1f ps at FF, %.1f at SS, moved to %s as %s: %.1f and %.1f" [$buffer getName] \
                          $lead_fast $lead [$up getName] [regsub {_ASAP7.*} $cell {}] $up_fast $up_slow]
                incr moved
            } else {
                $buffer swapMaster $master
                move_feed $buffer $net
                dict set lowered $buffer 1
                puts "CLOCK [$buffer getName] stays on [$net getName]: [$up getName] gives [join $tried {, }]"
            }
        }
    }
    # Port sinks far behind their feed
    set mean_slow [mean_clock_arrival clk slow]
    dict for {sink flops} $sinks {
        set least 0.0
        foreach flop $flops {
            set least [expr {min($least, $mean_slow - [pin_arrival [$flop findITerm CLK] slow])}]
        }
        set feed [net_driver [$sink getNet]]
        if {$least >= -$port_clock_window || $feed eq "" || ![dict exists $feed_paths $feed] ||
            [llength [dict get $feed_flops $feed]] == [llength $flops]} continue
        set path [dict get $feed_paths $feed]
        set parent [[$feed findITerm A] getNet]
        set up [path_neighbour $path $parent 1]
        if {$up eq "NULL"} {
            set up $parent
        }
        set net [odb::dbNet_create $block port_clock_$index]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $buffer_master port_clock_${index}_buffer]
        [$buffer findITerm A] connect $up
        [$buffer findITerm Y] connect $net
        lassign [centre_of [[$sink getInst] getBBox]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        strengthen_driver $up
        $sink disconnect
        $sink connect $net
        dict set feed_paths $buffer $path
        dict set feed_flops $buffer $flops
        dict set feed_flops $feed [lmap flop [dict get $feed_flops $feed] {expr {$flop in $flops ? [continue] : $flop}}]
        dict set raised $buffer 1
        global_connect
        detailed_placement
        puts [format "CLOCK port sink %s lagged by %.1f ps at SS on %s, took port_clock_%d from %s" \
                  [[$sink getInst] getName] [expr {-$least}] [$feed getName] $index [$up getName]]
        incr index
        incr moved
    }

    # SRAM feeds
    dict for {buffer feed} $sram_feeds {
        lassign $feed pin path
        set lead [sram_lead $pin]
        if {$lead >= $sram_clock_lead - $sram_lead_tolerance} continue
        set net [[$buffer findITerm A] getNet]
        set up [path_neighbour $path $net 1]
        if {$up eq "NULL"} continue
        set location [$buffer getLocation]
        move_feed $buffer $up
        place_feed $buffer $up
        set up_lead [sram_lead $pin]
        if {abs($up_lead - $sram_clock_lead) < abs($lead - $sram_clock_lead)} {
            strengthen_driver $up
            drop_unread $net
            puts [format "CLOCK %s leads by %.1f ps at FF, moved to %s: %.1f" [$buffer getName] $lead [$up getName] $up_lead]
            incr moved
        } else {
            move_feed $buffer $net
            $buffer setLocation {*}$location
            detailed_placement
            puts [format "CLOCK %s leads by %.1f ps at FF, stays: %s gives %.1f" [$buffer getName] $lead [$up getName] $up_lead]
        }
    }

    if {!$moved} break
}

estimate_parasitics -placement
set mean_fast [mean_clock_arrival clk fast]
set mean_slow [mean_clock_arrival clk slow]
set leads {fast {} slow {}}
dict for {sink flops} $sinks {
    set sink_leads {}
    foreach flop $flops {
        foreach corner {fast slow} mean [list $mean_fast $mean_slow] {
            set lead [expr {$mean - [pin_arrival [$flop findITerm CLK] $corner]}]
            dict lappend leads $corner $lead
            dict lappend sink_leads $corner $lead
        }
    }
    puts [format "CLOCK port sink %s on %s: lead %.1f to %.1f ps at FF, %.1f to %.1f at SS" \
              [[$sink getInst] getName] [[$sink getNet] getName] \
              [tcl::mathfunc::min {*}[dict get $sink_leads fast]] [tcl::mathfunc::max {*}[dict get $sink_leads fast]] \
              [tcl::mathfunc::min {*}[dict get $sink_leads slow]] [tcl::mathfunc::max {*}[dict get $sink_leads slow]]]
}
foreach corner {fast slow} {
    set values [dict get $leads $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "CLOCK port registers %d, lead at %s %.1f to %.1f ps" [llength $values] $corner $low $high]
    if {$high > $port_clock_window || $low < -$port_clock_window} {
        stage_error "port registers are clocked outside $port_clock_window ps of the mean at $corner"
    }
}

# SPARE CLOCK GATES
# A clock net's branch is the net at its head: clk, or the output of the
# gate above it. Nets below the feed buffers of the SRAM gates and of the
# input port registers belong to no branch that a spare gate may take.
proc branch_head {net} {
    global clock_net
    set seen {}
    while {$net ne $clock_net} {
        if {[dict exists $seen $net]} {
            return ""
        }
        dict set seen $net 1
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $net
        }
        if {[regexp {^(port|sram)_clock_\d+_buffer$} [$driver getName]] || ![regexp {^(BUF|CKBUF)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set heads {}
set taps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || ![regexp {^(ICG|SDFH)} $master]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $heads $net]} {
        dict set heads $net [branch_head $net]
    }
    set head [dict get $heads $net]
    if {$head ne ""} {
        lassign [centre_of [$inst getBBox]] x y
        dict lappend taps $head [list $x $y $net]
    }
}
dict for {gate feed} $spare_feeds {
    if {![dict exists $taps $feed]} {
        stage_error "spare gate [$gate getName]: no clock gate or register on the branch of [$feed getName]"
        continue
    }
    lassign [centre_of [$gate getBBox]] gate_x gate_y
    set best ""
    foreach tap [dict get $taps $feed] {
        lassign $tap x y net
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lassign $best distance net
    [$gate findITerm CLK] connect $net
    puts [format "CLOCK spare gate %s on %s, branch %s, %.1f um from its nearest sink" [$gate getName] [$net getName] \
              [$feed getName] [expr {$distance / 1000.0}]]
}

# CLOCK NET SPACING
# The leaf nets carry most of the tree's wire. Every clock net, leaves and
# feeds included, is routed at twice the spacing, which takes coupling off
# wires that switch on every enabled cycle.
create_ndr -name clock_spacing -spacing *2
assign_ndr -ndr clock_spacing -all_clocks

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree is there.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

swap_port_delay_buffers
repair_timing -setup -setup_margin $setup_margin
repair_hold_delays $hold_margin
detailed_placement
check_placement

# The spare flops, latches and gates are kept from here on, now that the
# tree and hold repair are done.
set kept 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_(flop|latch|gate)\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "CLOCK $kept spare flops, latches and gates kept"

# The timer reads the spare gates' tied-low enables as a constant, so their
# outputs carry no clock and the spare flops and latches stay unclocked.
set unclocked 0
set spare_pins 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+_(flop|latch)\d+$} [$inst getName]]} continue
    incr spare_pins
    if {![llength [get_property [get_pins [$inst getName]/CLK] clocks]]} {
        incr unclocked
    }
}
puts "CLOCK spare flop and latch clock pins: $unclocked of $spare_pins without a clock in the timer"

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
report_clock_skew > $reports/7_clock_skew.rpt
foreach corner [dict keys $timing_corners] {
    dict set arrivals $corner [mean_clock_arrival clk $corner]
    puts [format "CLOCK mean arrival at %s %.1f ps" $corner [dict get $arrivals $corner]]
}
dict for {buffer flops} $feed_flops {
    puts [format "CLOCK %s on %s: registers lead by %.1f ps at FF, %.1f at SS" [$buffer getName] \
              [[[$buffer findITerm A] getNet] getName] \
              [expr {[dict get $arrivals fast] - [flop_arrival $flops fast]}] [expr {[dict get $arrivals slow] - [flop_arrival $flops slow]}]]
}
foreach inst [macro_instances] {
    set pin [get_pins [$inst getName]/clk]
    puts [format "CLOCK %s at %.1f ps at FF, %.1f ps at SS" [$inst getName] \
              [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
report_worst_slack -max
report_worst_slack -min
report_tns

# The lane and group gates' enables are registered one cycle ahead, so
# their setup path loses the whole insertion delay below the gate. The SRAM
# gates' enables come from the port registers.
set gate_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(lane\\?\[\d\\?\]|group_\w+)\.u_gate\.gate$} [$inst getName]] ||
        [lsearch $sram_gates $inst] >= 0} {
        lappend gate_pins [$inst getName]/ENA
    }
}
report_checks -to [get_pins $gate_pins] -path_delay max -group_path_count [llength $gate_pins] \
    -format full_clock_expanded > $reports/7_gate_enables.rpt
foreach pin $gate_pins {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
    set gate [get_cells -of_objects [get_pins $pin]]
    puts [format "CLOCK gate %s enable slack %.1f ps, gate at %.1f ps, registers at %.1f ps at SS" $pin \
              [get_property $path slack] [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise] \
              [dict get $arrivals slow]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $reports/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/7_hold_paths.rpt
report_design_area

finish_stage 7_clock_tree
