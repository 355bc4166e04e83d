source [file join [file dirname [info script]] common.tcl]

load_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set count [llength $flops]

# The first stage of a synchroniser must not end a chain, or its capture of
# an asynchronous pin would drive scan_out. Such flops are found from the
# asynchronous inputs through buffers and inverters.
set first_stages {}
foreach port $async_inputs {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend first_stages $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}
puts "SCAN $count flops, first synchroniser stages: [lmap inst $first_stages {$inst getName}]"

# CLOCK PLACES
# Each flop goes with its leaf gate and its branch. The input port
# registers form a branch of their own, because the clock tree script gives
# them an earlier clock than the rest of the free branch.
set places [clock_branches]
lassign [port_registers] port_gates port_flops
foreach inst $port_flops {
    lassign [dict get $places $inst] leaf branch
    if {$branch ne "free"} {
        stage_error "port register [$inst getName] is on branch [$branch getName]"
    }
    dict set places $inst [list $leaf port]
}
puts "SCAN input port registers: [llength $port_flops] flops behind [llength $port_gates] gates"

set dbu [$block getDbUnitsPerMicron]
set clock_pin [centre [lindex [[$block findBTerm clk] getBPins] 0]]
set groups {}
foreach entry $flops {
    lassign $entry inst x y
    lassign [dict get $places $inst] leaf branch
    dict lappend groups [list $branch $leaf] $entry
}
set branches [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
puts "SCAN [llength $branches] branches, [dict size $groups] leaf groups"

proc branch_name {branch} {
    expr {$branch in {free port} ? $branch : [$branch getName]}
}

proc distance {x y other_x other_y} {
    expr {abs($x - $other_x) + abs($y - $other_y)}
}

# LEAF ORDER
# Inside a leaf group the chain runs from the flop farthest from the gate
# to the nearest, so each link launches no earlier than it captures. The
# flops are taken in rings round the gate, each ring by angle and in the
# opposite sense to the last, which keeps the links short.
proc leaf_order {members gate_x gate_y} {
    global scan_ring_width dbu
    set keyed {}
    foreach entry $members {
        lassign $entry inst x y
        set ring [expr {int([distance $x $y $gate_x $gate_y] / ($scan_ring_width * $dbu))}]
        set angle [expr {atan2($y - $gate_y, $x - $gate_x)}]
        lappend keyed [list $inst $x $y $ring $angle]
    }
    set order {}
    set sense increasing
    foreach ring [lsort -integer -decreasing -unique [lmap entry $keyed {lindex $entry 3}]] {
        set in_ring [lsearch -all -inline -exact -index 3 $keyed $ring]
        foreach entry [lsort -real -$sense -index 4 $in_ring] {
            lappend order [lrange $entry 0 2]
        }
        set sense [expr {$sense eq "increasing" ? "decreasing" : "increasing"}]
    }
    return $order
}

proc gate_place {leaf} {
    global clock_pin
    if {$leaf eq "root"} {
        return $clock_pin
    }
    centre $leaf
}

proc centroid {members} {
    set x 0
    set y 0
    foreach entry $members {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
    }
    list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

# BRANCH ORDER
# Branches and, inside each, leaf groups follow one another by nearest
# centroid, starting at the south-east corner where chain 0 has its pins.
set core [$block getCoreArea]
set here [list [$core xMax] [$core yMin]]
set branch_places {}
foreach branch $branches {
    set members {}
    dict for {key entries} $groups {
        if {[lindex $key 0] eq $branch} {
            lappend members {*}$entries
        }
    }
    dict set branch_places $branch [centroid $members]
}
set sequence {}
set left $branches
while {[llength $left]} {
    set best ""
    foreach branch $left {
        set gap [distance {*}$here {*}[dict get $branch_places $branch]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $branch]
        }
    }
    set branch [lindex $best 1]
    set start [llength $sequence]
    set left [lsearch -all -inline -not -exact $left $branch]
    set leaves {}
    dict for {key entries} $groups {
        if {[lindex $key 0] eq $branch} {
            dict set leaves [lindex $key 1] $entries
        }
    }
    while {[dict size $leaves]} {
        set best ""
        dict for {leaf entries} $leaves {
            set gap [distance {*}$here {*}[centroid $entries]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $leaf]
            }
        }
        set leaf [lindex $best 1]
        set order [leaf_order [dict get $leaves $leaf] {*}[gate_place $leaf]]
        lappend sequence {*}[lmap entry $order {lindex $entry 0}]
        set here [lrange [lindex $order end] 1 2]
        dict unset leaves $leaf
    }
    puts "SCAN branch [branch_name $branch]: [expr {[llength $sequence] - $start}] flops"
}
if {[llength $sequence] != $count} {
    stage_error "the chain order holds [llength $sequence] of $count flops"
}

# CHAINS
# The sequence is cut into equal chains, which cross from one branch to
# the next only where the cuts require it.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [lrange $sequence $first $last]
    if {[lindex $members end] in $first_stages} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
}

# The chains go to the pin pairs up the east edge in the order of their
# ends' mean height.
set heights {}
foreach members $chains {
    set y_first [lindex [centre [lindex $members 0]] 1]
    set y_last [lindex [centre [lindex $members end]] 1]
    lappend heights [expr {($y_first + $y_last) / 2}]
}
set by_height [lsort -integer -indices $heights]
set chains [lmap index $by_height {lindex $chains $index}]

# STITCHING
# A link between two branches goes through a lockup latch, open while the
# clock is low and clocked from the launching flop's leaf, so the capturing
# flop sees the data held for half a shift period.
set lockup_master [$db findMaster $scan_lockup_cell]
set lengths {}
set crossings 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    set launch ""
    set chain_crossings 0
    foreach inst $members {
        set branch [lindex [dict get $places $inst] 1]
        if {$launch ne "" && $branch ne [lindex [dict get $places $launch] 1]} {
            set name scan_lockup_$crossings
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous
            $latch setLocation {*}[centre $launch]
            $latch setPlacementStatus PLACED
            puts "SCAN chain $chain lockup latch $name from [branch_name [lindex [dict get $places $launch] 1]] to [branch_name $branch]"
            incr crossings
            incr chain_crossings
        }
        reconnect [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        set launch $inst
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        drop_unread $old
    }
    $bterm connect $previous
    lappend lengths [llength $members]
}
puts "SCAN chain lengths: $lengths"
puts "SCAN branch crossings $crossings, lockup latches $crossings"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    stage_error "scan chains differ by more than one flop: $lengths"
}

# LINKS
# Links between leaf gates of one branch have no latch; they are counted.
set leaf_crossings 0
set link_length 0
foreach members $chains {
    foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
        set link_length [expr {$link_length + [distance {*}[centre $launch] {*}[centre $capture]]}]
        lassign [dict get $places $launch] launch_leaf launch_branch
        lassign [dict get $places $capture] capture_leaf capture_branch
        if {$launch_branch eq $capture_branch && $launch_leaf ne $capture_leaf} {
            incr leaf_crossings
        }
    }
}
puts "SCAN leaf crossings inside a branch $leaf_crossings"
puts [format "SCAN links between flops %.0f um" [expr {double($link_length) / $dbu}]]

# SCAN ENABLE TREE
# Placement left scan_en alone. Its loads are grouped by place, a buffer to
# each group, level by level until the port drives one group.
set scan_enable [port_net scan_en]
$scan_enable setDoNotTouch 0
set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
while {[llength [$scan_enable getITerms]] > $scan_enable_fanout} {
    set loads {}
    foreach iterm [$scan_enable getITerms] {
        lappend loads [list $iterm {*}[centre [$iterm getInst]]]
    }
    set groups [expr {int(ceil(double([llength $loads]) / $scan_enable_fanout))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
    set by_x [lsort -integer -index 1 $loads]
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
        set strip [lsort -integer -index 2 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
        for {set start 0} {$start < [llength $strip]} {incr start $scan_enable_fanout} {
            set group [lrange $strip $start [expr {$start + $scan_enable_fanout - 1}]]
            set name "scan_enable_${level}_$index"
            set net [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
            set x 0
            set y 0
            foreach entry $group {
                lassign $entry iterm load_x load_y
                $iterm disconnect
                $iterm connect $net
                incr x $load_x
                incr y $load_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $scan_enable
            [$buffer findITerm Y] connect $net
            incr index
        }
    }
    puts "SCAN scan_en level $level: $index buffers"
    incr level
}

# PORT BUFFER
# The functional SDC holds scan_en by case analysis, so the port buffering
# of detailed placement leaves it out. The port gets its buffer here,
# placed at the pin, and the tree hangs behind it.
set loads [$scan_enable getITerms]
set net [odb::dbNet_create $block scan_enable_port]
set port_master [$db findMaster $scan_enable_port_buffer]
set buffer [odb::dbInst_create $block $port_master scan_enable_port_buffer]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
[$buffer findITerm A] connect $scan_enable
[$buffer findITerm Y] connect $net
set pin [[$block findBTerm scan_en] getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

# The later repairs see scan_en as a constant and would rebuild the tree
# with no regard for its delay, so its nets stay as built. Their buffers
# can still be resized.
foreach tree_net [$block getNets] {
    if {[regexp {^scan_enable_} [$tree_net getName]]} {
        $tree_net setDoNotTouch 1
    }
}
$scan_enable setDoNotTouch 1
puts "SCAN scan_en port buffer drives [llength $loads] loads"

global_connect
finish_stage 5_scan_stitch
write_def $build_dir/5_scan_stitch.def
write_verilog -remove_cells [list $tap_cell] $build_dir/5_scan_stitch.v
