source [file join [file dirname [info script]] .. flow common.tcl]

set def $::env(CHECK_DEF)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set scope trsm_tile_tb/dut
set max_ratio 0.15
set min_annotated 0.95
set cell_groups {Sequential Combinational Clock}
set failures {}

# LOADING
# Both windows share the libraries, corner and parasitics, so only their
# activity differs.
read_layers
read_libraries
read_def $def
if {$spef ne ""} {
    set clock_tree_built 1
}
read_constraints $sdc
set_wire_values
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
foreach text $stage_errors {
    lappend failures $text
}
puts "POWER $def, SS libraries, $parasitics"

# WINDOWS
set reports [file dirname $::env(CHECK_BUSY_SAIF)]
foreach window {busy idle} {
    set saif $::env(CHECK_[string toupper $window]_SAIF)
    read_saif -scope $scope $saif

    report_activity_annotation > $reports/${window}_annotation.rpt
    set text [read_file $reports/${window}_annotation.rpt]
    if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
        lappend failures "$window: no annotation counts in $reports/${window}_annotation.rpt"
        continue
    }
    set share [expr {double($annotated) / ($annotated + $unannotated)}]
    if {$share < $min_annotated} {
        lappend failures [format "%s: activity on only %.1f%% of the pins" $window [expr {100 * $share}]]
    }

    report_power -digits 5 > $reports/${window}_power.rpt
    set cells 0
    set found {}
    foreach line [split [read_file $reports/${window}_power.rpt] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] in [concat $cell_groups Macro] && [llength $words] >= 5} {
            dict set found [lindex $words 0] [lindex $words 4]
        }
    }
    foreach group [concat $cell_groups Macro] {
        if {![dict exists $found $group] || ![string is double -strict [dict get $found $group]]} {
            lappend failures "$window: no $group line in $reports/${window}_power.rpt"
            dict set found $group 0
        }
    }
    foreach group $cell_groups {
        set cells [expr {$cells + [dict get $found $group]}]
    }
    dict set power $window $cells
    puts [format "POWER %s  standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW left out, %.1f%% of pins annotated" \
              $window [expr {1e3 * $cells}] [expr {1e3 * [dict get $found Sequential]}] \
              [expr {1e3 * [dict get $found Combinational]}] [expr {1e3 * [dict get $found Clock]}] \
              [expr {1e3 * [dict get $found Macro]}] [expr {100 * $share}]]
}

# VERDICT
if {[info exists power] && [dict size $power] == 2 && [dict get $power busy] > 0} {
    set ratio [expr {[dict get $power idle] / [dict get $power busy]}]
    puts [format "POWER idle over full load %.1f%%, limit %.0f%%" [expr {100 * $ratio}] [expr {100 * $max_ratio}]]
    if {$ratio > $max_ratio} {
        lappend failures [format "idle power is %.1f%% of full load" [expr {100 * $ratio}]]
    }
} else {
    lappend failures "no power for both windows"
}
foreach text $failures {
    puts "FAIL: $text"
}
if {[llength $failures]} {
    puts "POWER FAIL"
    exit 1
}
puts "POWER PASS"
