# The flow's timer on the endpoints that scripts/timer_compare.py selected
# from sign-off's tables. One session for each reading:
#   COMPARE_SESSION=flow      both corners loaded and the flow's SPEF read
#                             for each, as the ECO stage times the design
#   COMPARE_SESSION=signoff   one corner (COMPARE_CORNER) and sign-off's SPEF
#                             of that corner
# For each endpoint it writes the worst slack of its check, the startpoint
# of that path and the clock arrivals at both ends (ps).
source [file join [file dirname [info script]] .. flow common.tcl]

set session $::env(COMPARE_SESSION)
set out [open $::env(COMPARE_OUT) w]
set ::clock_tree_built 1

if {$session eq "flow"} {
    read_corner_libraries
    read_db $::env(COMPARE_ODB)
    read_constraints $sdc
    set_wire_values
    foreach corner [dict keys $timing_corners] {
        read_spef -corner $corner $::env(COMPARE_FLOW_SPEF)
    }
    set corner_of {setup slow hold fast}
} else {
    set corner $::env(COMPARE_CORNER)
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $::env(COMPARE_ODB)
    read_constraints $sdc
    set_wire_values
    read_spef $::env(COMPARE_SIGNOFF_SPEF)
    set corner_of {}
}
if {[llength $stage_errors]} {
    puts "TIMER COMPARE ERROR: [join $stage_errors {; }]"
    exit 1
}

proc clock_pin_arrival {pin_name side} {
    # The clock pin of the instance of a register or gate pin; none for a port.
    if {[string first / $pin_name] < 0} {
        return ""
    }
    set inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set pin [get_pins -quiet $inst/CLK]
    if {![llength $pin]} {
        set pin [get_pins -quiet $inst/clk]
    }
    if {![llength $pin]} {
        return ""
    }
    set value [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    return [format %.2f $value]
}

set ends [open $::env(COMPARE_ENDS)]
set count 0
set missing 0
while {[gets $ends line] >= 0} {
    lassign [split $line \t] check endpoint
    if {$check ni {setup hold}} continue
    set side [expr {$check eq "setup" ? "max" : "min"}]
    if {[string first / $endpoint] >= 0} {
        set object [get_pins -quiet $endpoint]
    } else {
        set object [get_ports -quiet $endpoint]
    }
    if {![llength $object]} {
        puts $out [join [list $check $endpoint missing] \t]
        incr missing
        continue
    }
    set args [list -to $object -path_delay $side]
    if {[dict exists $corner_of $check]} {
        lappend args -corner [dict get $corner_of $check]
    }
    set path [lindex [find_timing_paths {*}$args] 0]
    if {$path eq ""} {
        puts $out [join [list $check $endpoint unconstrained] \t]
        incr missing
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    # Both arrivals are read on the check's side (late for setup, early for
    # hold), so that the two sessions compare like with like.
    puts $out [join [list $check $endpoint [format %.2f [get_property $path slack]] $start \
                         [clock_pin_arrival $start $side] [clock_pin_arrival $endpoint $side]] \t]
    incr count
}
close $ends
close $out
puts "TIMER COMPARE $session: $count endpoints timed, $missing not found or not constrained"
if {$missing} {
    exit 1
}
