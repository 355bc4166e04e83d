source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set final_dir $::env(FLOW_FINAL)
set output $::env(FLOW_HANDOFF_SDC)

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $final_dir/$top.odb
read_spef $final_dir/$top.spef
set ::clock_tree_built 1
read_constraints $sdc

# CLOCK ARRIVAL
# The project's port budgets count from the register nearest the mean clock
# arrival, which the timer sees late on a launch and early on a capture.
# The plain delays take the same two arrivals, so a port keeps its slack.
set text [read_file $sdc]
if {![regexp {\nset (\w+) \[at_mean_arrival (\w+)\]\n} $text -> offset_name clock]} {
    stage_error "$sdc takes no port budgets from at_mean_arrival"
    set offset_name outside
    set clock clk
}
set mean [mean_clock_arrival $clock]
set reference [lindex [at_mean_arrival $clock] end]
set reference_name [get_full_name $reference]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
puts [format "HANDOFF %s mean clock arrival %.1f ps, %s at %.1f to %.1f ps" \
          $corner $mean $reference_name $early $late]

# REWRITE
set lines [list \
    "# Written by flow/handoff_sdc.tcl from $sdc" \
    "# for the routed $top at $corner."]
set delays 0
foreach line [split [string trimright $text] "\n"] {
    if {[regexp {^source /opt/signoff/} $line]} continue
    if {[regexp "^set $offset_name \\\[at_mean_arrival" $line]} {
        lappend lines \
            [format "# The budgets count from the mean clock arrival at the registers, %.1f ps" $mean] \
            "# at $corner. The register nearest it," \
            "#   $reference_name," \
            [format "# sees the clock at %.1f ps on a launch and %.1f ps on a capture, so the" $late $early] \
            "# input delays add the first to each budget and the output delays take the" \
            "# second from it."
        continue
    }
    if {[regexp "^(\\s*)set_(input|output)_delay \\{\\*\\}\\\$$offset_name -(max|min) (\\S+) (.*)\$" \
             $line -> indent direction side budget ports]} {
        if {![string is double -strict $budget]} {
            stage_error "budget $budget is no number: $line"
            continue
        }
        if {$direction eq "input"} {
            set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
        } else {
            set delay [expr {$budget - ($side eq "max" ? $early : $late)}]
        }
        lappend lines [format "%sset_%s_delay -clock %s -%s %.1f %s" $indent $direction $clock $side $delay $ports]
        incr delays
        continue
    }
    lappend lines $line
}
set result [join $lines "\n"]

# The tree is built, so the clock is always propagated.
set guard {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}}
if {![regsub $guard $result {\1} result]} {
    stage_error "$sdc sets no propagated clock behind the tree"
}

# CHECKS
if {!$delays} {
    stage_error "$sdc sets no port delay from at_mean_arrival"
}
foreach word [list \$$offset_name at_mean_arrival mean_clock_arrival /opt/signoff clock_tree_built -reference_pin] {
    foreach line [split $result "\n"] {
        if {[string first $word $line] >= 0 && ![string match "#*" [string trim $line]]} {
            stage_error "the written SDC still holds $word: $line"
        }
    }
}
if {[llength $stage_errors]} {
    puts "STAGE handoff_sdc [file tail $output] FAILED with [llength $stage_errors] errors"
    exit 1
}
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel $result
close $channel
puts "HANDOFF $corner [file tail $output]: $delays port delays"
puts "STAGE handoff_sdc [file tail $output] DONE"
