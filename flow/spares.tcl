source [file join [file dirname [info script]] common.tcl]

# SPARE CELLS
# Groups of spare cells for a later metal-only change, on a diamond lattice
# over the core: rows spare_row_pitch apart, groups spare_column_pitch apart
# along a row, alternate rows offset by half that (doc/spec.rst, section
# "Spare cells"). Every point then lies within spare_row_pitch (x plus y)
# of a lattice point. A lattice point on a macro, its halo, a blockage or a
# tap moves to the nearest free place of the group. The groups are placed
# fixed after global placement and the stitch, so the chains hold the
# functional flops only.
load_stage 5_scan_stitch
set block [ord::get_db_block]

# FLOW_SPARES=0 gives the layout without spares, for comparison runs.
if {[info exists ::env(FLOW_SPARES)] && !$::env(FLOW_SPARES)} {
    puts "SPARE no groups (FLOW_SPARES=0)"
    finish_stage 5_1_spares
    write_def $build_dir/5_1_spares.def
    write_verilog -remove_cells [list $tap_cell] $build_dir/5_1_spares.v
    exit
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {int(round($value * $dbu))}
}

# KIT
# Two rows: the sequential cells in the lower, the logic in the upper.
set masters {}
set kit_rows {{} {}}
foreach {kind master count} $spare_kit {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        stage_error "spare master $master is not in the libraries"
        continue
    }
    dict set masters $kind $found
    set row [expr {$kind in {flop latch gate} ? 0 : 1}]
    for {set n 0} {$n < $count} {incr n} {
        lset kit_rows $row [concat [lindex $kit_rows $row] [list $kind$n]]
    }
}
set kit_width 0
set kit_area 0.0
foreach row $kit_rows {
    set width 0
    foreach cell $row {
        regexp {^([a-z]+)\d+$} $cell -> kind
        set master [dict get $masters $kind]
        incr width [$master getWidth]
        set kit_area [expr {$kit_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set kit_width [expr {max($kit_width, $width)}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set kit_width [expr {int(ceil($kit_width / double($site_width))) * $site_width}]
set kit_cells [tcl::mathop::+ {*}[lmap row $kit_rows {llength $row}]]
puts [format "SPARE kit of %d cells, %.3f um2, %.3f um wide on two rows" $kit_cells $kit_area [expr {$kit_width / double($dbu)}]]

# FREE PLACES
# Each row's stretches clear of taps and other fixed cells. Rows stop at the
# macros' halos, and rows too short for a tap were removed and blocked by
# the floorplan, so the rows themselves hold no blocked site.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y spans} $rows {
        if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
            dict lappend fixed $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc subtract {spans cuts} {
    foreach cut $cuts {
        lassign $cut cut_low cut_high
        set left {}
        foreach span $spans {
            lassign $span low high
            if {$cut_high <= $low || $cut_low >= $high} {
                lappend left $span
                continue
            }
            if {$cut_low > $low} {
                lappend left [list $low $cut_low]
            }
            if {$cut_high < $high} {
                lappend left [list $cut_high $high]
            }
        }
        set spans $left
    }
    return $spans
}

proc intersect {first second} {
    set both {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} {
                lappend both [list $low $high]
            }
        }
    }
    return $both
}

# A group's place is a pair of neighbouring rows and the stretches in which
# both are free over the kit's width.
proc free_pairs {} {
    global rows fixed kit_width row_height
    set pairs {}
    foreach y [lsort -integer [dict keys $rows]] {
        set upper [expr {$y + $row_height}]
        if {![dict exists $rows $upper]} continue
        set lower_spans [dict get $rows $y]
        set upper_spans [dict get $rows $upper]
        if {[dict exists $fixed $y]} {
            set lower_spans [subtract $lower_spans [dict get $fixed $y]]
        }
        if {[dict exists $fixed $upper]} {
            set upper_spans [subtract $upper_spans [dict get $fixed $upper]]
        }
        set spans {}
        foreach span [intersect $lower_spans $upper_spans] {
            if {[lindex $span 1] - [lindex $span 0] >= $kit_width} {
                lappend spans $span
            }
        }
        if {[llength $spans]} {
            lappend pairs [list $y $spans]
        }
    }
    return $pairs
}

# The free place nearest to point (x, y), as the group's lower left corner
# and its distance (x plus y) from the point to the group's centre.
proc nearest_place {pairs x y} {
    global kit_width row_height site_width
    set best {}
    foreach pair $pairs {
        lassign $pair row_y spans
        set dy [expr {abs($row_y + $row_height - $y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        foreach span $spans {
            lassign $span low high
            set left [expr {$x - $kit_width / 2}]
            set left [expr {min(max($left, $low), $high - $kit_width)}]
            set left [expr {$low + (($left - $low) / $site_width) * $site_width}]
            set distance [expr {$dy + abs($left + $kit_width / 2 - $x)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $left $row_y]
            }
        }
    }
    return $best
}

# LATTICE
set core [$block getCoreArea]
set pitch [um $spare_row_pitch]
set column_pitch [um $spare_column_pitch]
set pairs [free_pairs]

proc lattice {origin_x origin_y} {
    global core pitch column_pitch
    set points {}
    set row 0
    for {set y [expr {[$core yMin] + $origin_y}]} {$y <= [$core yMax]} {incr y $pitch} {
        set column 0
        set offset [expr {$row % 2 ? $pitch : 0}]
        for {set x [expr {[$core xMin] + $origin_x + $offset}]} {$x <= [$core xMax]} {incr x $column_pitch} {
            lappend points [list [expr {2 * $column + $row % 2}] $row $x $y]
            incr column
        }
        incr row
    }
    return $points
}

# The sample points of the standard-cell area: every eighth row, every
# spare_sample um along it.
set samples {}
set step [um $spare_sample]
set index 0
foreach y [lsort -integer [dict keys $rows]] {
    if {[incr index] % 8} continue
    foreach span [dict get $rows $y] {
        lassign $span low high
        for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
            lappend samples [list $x [expr {$y + $row_height / 2}]]
        }
    }
}

proc farthest {places samples} {
    global kit_width row_height
    set worst 0
    foreach sample $samples {
        lassign $sample x y
        set nearest ""
        foreach place $places {
            lassign $place left bottom
            set dx [expr {max($left - $x, 0, $x - $left - $kit_width)}]
            set dy [expr {max($bottom - $y, 0, $y - $bottom - 2 * $row_height)}]
            set distance [expr {$dx + $dy}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return $worst
}

# The lattice's origin inside one cell of it is chosen, on a grid of
# spare_origin_step um, for the least distance from the farthest sample to
# its nearest group; fewer groups settle a tie.
set chosen {}
set origin_step [um $spare_origin_step]
for {set origin_y 0} {$origin_y < $pitch} {incr origin_y $origin_step} {
    for {set origin_x 0} {$origin_x < $column_pitch} {incr origin_x $origin_step} {
        set places {}
        foreach point [lattice $origin_x $origin_y] {
            lassign $point column row x y
            lassign [nearest_place $pairs $x $y] distance left bottom
            lappend places [list $left $bottom]
        }
        set worst [farthest $places $samples]
        set score [list $worst [llength $places]]
        if {![llength $chosen] || $worst < [lindex $chosen 0] ||
            ($worst == [lindex $chosen 0] && [llength $places] < [lindex $chosen 1])} {
            set chosen [list $worst [llength $places] $origin_x $origin_y]
        }
    }
}
lassign $chosen worst count origin_x origin_y
puts [format "SPARE lattice origin %.3f %.3f um from the core's corner: %d groups, farthest sample %.2f um" \
          [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] $count [expr {$worst / double($dbu)}]]

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK FEEDS
# Each functional register's feed is the net that feeds the clock gates
# round it: the net below its lane or group gate, where it has one, and
# the free root otherwise. A leaf gate's output, an SRAM clock net and the
# input port registers' branch (built later from the root) are never feeds.
set clock_net [[$block findBTerm clk] getNet]
set above {}
set parents {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set gates [clock_gates_above [[$inst findITerm CLK] getNet]]
        dict set above $inst $gates
        foreach gate [lrange $gates 1 end] {
            dict set parents $gate 1
        }
    }
}
set registers {}
dict for {inst gates} $above {
    set feed $clock_net
    if {[llength $gates] >= 2} {
        set feed [[[lindex $gates 0] findITerm CLK] getNet]
    } elseif {[llength $gates] == 1 && [dict exists $parents [lindex $gates 0]]} {
        set feed [[[lindex $gates 0] findITerm GCLK] getNet]
    }
    lassign [centre_of [$inst getBBox]] x y
    lappend registers [list $x $y $feed]
}

# A group over the logic that runs in the idle state takes the free root:
# so does one where free-root registers are at least spare_free_share of
# the registers within spare_row_pitch of its centre. Any other group takes
# the net that most of those registers have, or with none there, most of
# its spare_voters nearest registers.
proc vote_feed {x y} {
    global registers spare_voters spare_free_share clock_net pitch
    set near [lsort -real -index 0 [lmap register $registers {
        list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
    }]]
    set voters {}
    foreach entry $near {
        if {[lindex $entry 0] > $pitch} break
        lappend voters $entry
    }
    set reason "registers within [format %.0f [expr {$pitch / 1000.0}]] um"
    if {![llength $voters]} {
        set voters [lrange $near 0 [expr {$spare_voters - 1}]]
        set reason "nearest $spare_voters registers"
    }
    set votes {}
    set order {}
    foreach entry $voters {
        set feed [lindex $entry 1]
        dict incr votes $feed
        if {$feed ni $order} {
            lappend order $feed
        }
    }
    set free 0
    if {[dict exists $votes $clock_net]} {
        set free [dict get $votes $clock_net]
    }
    if {$free >= $spare_free_share * [llength $voters]} {
        return [list $clock_net [format "free root, %d of %d %s" $free [llength $voters] $reason]]
    }
    set best ""
    foreach feed $order {
        if {$best eq "" || [dict get $votes $feed] > [dict get $votes $best]} {
            set best $feed
        }
    }
    return [list $best [format "%d of %d %s, %d on the free root" [dict get $votes $best] [llength $voters] $reason $free]]
}

# GROUPS
set tie_inputs {nand tiehi aoi tiehi}
set placed_groups 0
set cells 0
set feeds {}
foreach point [lattice $origin_x $origin_y] {
    lassign $point column row x y
    set pairs [free_pairs]
    set place [nearest_place $pairs $x $y]
    if {![llength $place]} {
        stage_error "no free place for the spare group at lattice point $column $row"
        continue
    }
    lassign $place distance left bottom
    set prefix spare_${column}_${row}
    set insts {}
    set row_index 0
    foreach kit_row $kit_rows {
        set cursor $left
        set row_y [expr {$bottom + $row_index * $row_height}]
        set orient "R0"
        foreach db_row [$block getRows] {
            if {[[$db_row getBBox] yMin] == $row_y} {
                set orient [$db_row getOrient]
                break
            }
        }
        foreach cell $kit_row {
            regexp {^([a-z]+)\d+$} $cell -> kind
            set master [dict get $masters $kind]
            set inst [odb::dbInst_create $block $master ${prefix}_$cell]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            dict set insts $cell $inst
            dict lappend fixed $row_y [list $cursor [expr {$cursor + [$master getWidth]}]]
            incr cursor [$master getWidth]
            incr cells
        }
        incr row_index
    }

    # Ties: the NAND and AOI inputs high, every other input low.
    set high [odb::dbNet_create $block ${prefix}_tiehi]
    set low [odb::dbNet_create $block ${prefix}_tielo]
    [[dict get $insts tiehi0] findITerm H] connect $high
    [[dict get $insts tielo0] findITerm L] connect $low
    set clock [odb::dbNet_create $block ${prefix}_clock]
    $clock setSigType CLOCK
    dict for {cell inst} $insts {
        regexp {^([a-z]+)\d+$} $cell -> kind
        if {$kind in {tiehi tielo}} continue
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            set iterm [$inst getITerm $mterm]
            set name [$mterm getName]
            if {$kind in {flop latch} && $name eq "CLK"} {
                $iterm connect $clock
            } elseif {$kind eq "gate" && $name eq "CLK"} {
                continue
            } elseif {[dict exists $tie_inputs $kind]} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
    }
    set gate [dict get $insts gate0]
    [$gate findITerm GCLK] connect $clock
    lassign [list [expr {$left + $kit_width / 2}] [expr {$bottom + $row_height}]] centre_x centre_y
    lassign [vote_feed $centre_x $centre_y] feed vote
    [$gate findITerm CLK] connect $feed
    dict incr feeds [$feed getName]

    # The logic cells and ties are kept from the start. The flops, the latch
    # and the gate are sinks of the tree, so the tree stage keeps them once
    # the tree and hold repair are done.
    dict for {cell inst} $insts {
        regexp {^([a-z]+)\d+$} $cell -> kind
        if {$kind ni {flop latch gate}} {
            $inst setDoNotTouch 1
        }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    puts [format "SPARE %s at %.3f %.3f um, %.2f um from its lattice point, clock %s (%s)" $prefix \
              [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$distance / double($dbu)}] \
              [$feed getName] $vote]
    incr placed_groups
}
global_connect

set area [expr {$placed_groups * $kit_area}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]] && [$master getName] ne $tap_cell} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "SPARE %d groups, %d cells, %.2f um2, %.2f%% of the functional cells' %.1f um2" \
          $placed_groups $cells $area [expr {100 * $area / $cell_area}] $cell_area]
dict for {name count} $feeds {
    puts "SPARE clock feed $name: $count groups"
}

finish_stage 5_1_spares
write_def $build_dir/5_1_spares.def
write_verilog -remove_cells [list $tap_cell] $build_dir/5_1_spares.v
