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

# CHAINS
# The flops are cut into equal bands from south to north, one chain a band.
# Each chain runs west along the lower half of its band and back east along
# the upper half, so it starts and ends near its pins on the east edge.
set by_height [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $by_height $first $last]
    set half [expr {[llength $band] / 2}]
    set out [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer -increasing -index 1 [lrange $band $half end]]
    set members [lmap entry [concat $out $back] {lindex $entry 0}]
    if {[lindex $members end] in $first_stages} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
}

# STITCHING
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        reconnect [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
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
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    stage_error "scan chains differ by more than one flop: $lengths"
}

# SCAN ENABLE TREE
# Placement repair may have buffered scan_en already, though it is constant
# in both modes. Whatever still hangs on the port is grouped by place, a
# buffer to each group, level by level until the port drives one group.
set scan_enable [port_net scan_en]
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

global_connect
finish_stage 5_scan_stitch
write_def $build_dir/5_scan_stitch.def
write_verilog -remove_cells [list $tap_cell] $build_dir/5_scan_stitch.v
