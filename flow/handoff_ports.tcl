source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set final_dir $::env(FLOW_FINAL)
set output $::env(FLOW_PORT_SLACKS)

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $final_dir/$top.odb
read_spef $final_dir/$top.spef
set ::clock_tree_built 1
read_constraints $sdc
if {[llength $stage_errors]} {
    puts "STAGE handoff_ports [file tail $output] FAILED with [llength $stage_errors] errors"
    exit 1
}

# Slack of the worst path through a port, and what the credit for clock
# reconvergence adds to it, in ps; INF where no check reaches the port.
proc port_path {port direction side} {
    global output
    set report $output.path
    if {$direction eq "input"} {
        report_checks -from [get_ports $port] -path_delay $side -format full -digits 3 > $report
    } else {
        report_checks -to [get_ports $port] -path_delay $side -format full -digits 3 > $report
    }
    set text [read_file $report]
    file delete $report
    if {[string match "*No paths found*" $text]} {
        return {INF 0}
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        stage_error "no slack in the $side path of $port"
        return {INF 0}
    }
    # The credit stands in the report as a shift of the required time, which
    # for hold has the opposite sign.
    set credit 0
    regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit
    if {$side eq "min"} {
        set credit [expr {-$credit}]
    }
    return [list $slack [format %.3f $credit]]
}

# PORT SLACKS
file mkdir [file dirname $output]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set lines [list "# $sdc at $corner: port, setup and hold slack, and the reconvergence credit in each"]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    if {$port in $clock_ports || $direction ni {input output}} continue
    lassign [port_path $port $direction max] setup setup_credit
    lassign [port_path $port $direction min] hold hold_credit
    lappend lines "$port $setup $hold $setup_credit $hold_credit"
}
if {[llength $stage_errors]} {
    puts "STAGE handoff_ports [file tail $output] FAILED with [llength $stage_errors] errors"
    exit 1
}
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
report_worst_slack -max
report_worst_slack -min
puts "STAGE handoff_ports [file tail $output] DONE, [expr {[llength $lines] - 1}] ports"
