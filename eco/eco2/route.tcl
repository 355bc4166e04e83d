source [file join [file dirname [info script]] .. .. flow common.tcl]

# The start design with the cuts taken off its wires, read from DEF.
read_layers
read_def $::env(ECO_CUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set plan [read_file $::env(ECO_PLAN)]
set_routing_layers -signal $route_layers -clock $clock_layers
set_wire_values
source $::env(ECO_HOOKS)

# HELD NETS
# Only the new nets, those that gain a branch and those cut on M2 are
# routed. Every other net is held as special wiring for the route, so that
# the router moves none of its wires; the nets that lose a pin were cut on
# their wires already.
set routed [dict get $plan new_nets]
foreach edit [dict get $plan connect] {
    lassign $edit inst_name pin_name net_name
    if {![string match spare_* $inst_name] || $pin_name ni {Y}} {
        lappend routed $net_name
    }
}
lappend routed {*}[read_file $::env(ECO_MENDED)]
set routed [lsort -unique $routed]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    $net setSpecial
    lappend held $net
}

# Blockages keep new wire off M6 and M7 round the change.
set obstructions {}
foreach rect [read_file $::env(ECO_BLOCKAGES)] {
    lassign $rect layer x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
}
puts "ECO [llength $held] nets held, [llength $obstructions] blockages, routed: $routed"

# EDITS
# Made in an incremental session, so that the router goes on from the start
# wires of the nets that gain a branch.
# The pins that move leave their nets ahead of the session, so that the
# nets that lose them keep their wires and are only mended where the cuts
# left too little metal.
foreach cut [dict get $plan cuts] {
    lassign $cut inst_name pin_name old_name
    set inst [$block findInst $inst_name]
    $inst setDoNotTouch 0
    [$block findNet $old_name] setDoNotTouch 0
    [$inst findITerm $pin_name] disconnect
}
global_route
global_route -start_incremental
foreach name [dict get $plan new_nets] {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
}
foreach edit [dict get $plan connect] {
    lassign $edit inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect [$block findNet $net_name]
    puts "ECO $inst_name/$pin_name: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}
limit_net_layers [dict get $plan new_nets] M2-M5
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC).route

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
foreach net $held {
    $net clearSpecial
}

# The violations left once the blockages are gone; the blockages themselves
# stand close to wires and count against them while the route runs.
detailed_route -check_only -output_drc $::env(ECO_DRC)
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
write_def $::env(ECO_DEF)
file mkdir $build_dir
write_db $build_dir/10_eco.odb
puts "STAGE eco2_route DONE"
