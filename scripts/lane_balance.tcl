source [file join [file dirname [info script]] .. flow common.tcl]

set def $::env(CHECK_DEF)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set balance_share 0.10
set lane_count 4
set stage_count 8
set failures {}
set report $::env(CHECK_REPORT)
set stage_report [file join [file dirname $report] stage_report.rpt]
file delete $stage_report

# LOADING
# A routed design has its clock tree, so the SDC propagates the clocks.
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
    set parasitics "SPEF $spef, propagated clocks"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, ideal clocks"
}
foreach text $stage_errors {
    lappend failures $text
}
set period [get_property [get_clocks clk] period]
set limit [expr {$balance_share * $period}]
puts "LANES $def, $parasitics, period $period ps, balance limit [format %.1f $limit] ps"

# STAGE GROUPS
proc stage_inputs {lane stage} {
    get_pins -quiet -regexp "u_lane\\\[$lane\\\]\\.lane\\.stage${stage}_\[^/\]*/D"
}

set stages_seen {}
foreach cell [get_cells -quiet -regexp {u_lane\[\d+\]\.lane\.stage\d+_.*}] {
    regexp {^u_lane\[(\d+)\]\.lane\.stage(\d+)_} [get_full_name $cell] -> lane stage
    dict set stages_seen $lane $stage 1
}
set lanes [lsort -integer [dict keys $stages_seen]]
if {[llength $lanes] != $lane_count} {
    lappend failures "found [llength $lanes] lanes with stage registers ($lanes), expected $lane_count"
}
set expected_stages {}
for {set stage 1} {$stage <= $stage_count} {incr stage} {
    lappend expected_stages $stage
}
foreach lane $lanes {
    set stages [lsort -integer [dict keys [dict get $stages_seen $lane]]]
    if {$stages ne $expected_stages} {
        lappend failures "lane $lane has stage groups $stages, expected $expected_stages"
    }
}

# WORST PATH INTO EACH STAGE
# The delay runs from the launching clock pin to the D pin, so clock skew
# does not move it. The launch clock's arrival is taken from the path
# report, since the clock pins also carry arrivals of gated enables. The
# SRAM macros count as registers to the timer and are left out.
set launch_pins {}
foreach cell [all_registers -edge_triggered -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend launch_pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
    }
}
set paths {}
set worst {}
set worst_path {}
foreach lane $lanes {
    for {set stage 1} {$stage <= $stage_count} {incr stage} {
        set inputs [stage_inputs $lane $stage]
        if {![llength $inputs]} {
            continue
        }
        report_checks -from $launch_pins -to $inputs -path_delay max -format full > $report
        set text [read_file $report]
        append paths "LANE $lane STAGE $stage\n$text\n"
        if {![regexp {Startpoint: (\S+)} $text -> from] ||
            ![regexp {Endpoint: (\S+)} $text -> to] ||
            ![regexp -line {^\s*\S+\s+(-?[\d.]+)\s+clock network delay} $text -> latency] ||
            ![regexp -line {^\s*(-?[\d.]+)\s+data arrival time} $text -> arrival] ||
            ![regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> slack]} {
            lappend failures "lane $lane stage $stage: no register path reaches it, or its report could not be read"
            continue
        }
        set delay [expr {$arrival - $latency}]
        dict set worst $lane $stage $delay
        dict set worst_path $lane $stage [list $slack $from $to]
        puts [format "LANE %d STAGE %d  delay %6.1f ps  slack %6.1f ps  from %s  to %s" $lane $stage $delay $slack $from $to]
    }
}
set channel [open $report w]
puts -nonewline $channel $paths
close $channel

# BALANCE
# A stage is judged by its worst path over all lanes. The spread inside each
# lane is printed for reference only.
set stage_worst {}
set stage_lane {}
set lane_spread {}
dict for {lane delays} $worst {
    dict for {stage delay} $delays {
        if {![dict exists $stage_worst $stage] || $delay > [dict get $stage_worst $stage]} {
            dict set stage_worst $stage $delay
            dict set stage_lane $stage $lane
        }
    }
    set values [dict values $delays]
    dict set lane_spread $lane [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "LANE %d SPREAD  %.1f ps" $lane [dict get $lane_spread $lane]]
}
if {[dict size $stage_worst]} {
    set top [tcl::mathfunc::max {*}[dict values $stage_worst]]
    set shortest [tcl::mathfunc::min {*}[dict values $stage_worst]]
    dict for {stage delay} [lsort -stride 2 -integer -index 0 $stage_worst] {
        puts [format "STAGE %d  worst %6.1f ps  %5.1f ps below the worst stage" $stage $delay [expr {$top - $delay}]]
        if {$top - $delay > $limit} {
            lappend failures [format "stage %d is %.1f ps below the worst stage, more than %.1f ps" \
                                  $stage [expr {$top - $delay}] $limit]
        }
    }
    puts [format "BALANCE  worst stage %.1f ps  spread %.1f ps  limit %.1f ps" $top [expr {$top - $shortest}] $limit]
}

# LOOP
# Each stage group must feed only the next one, and stage 8 only stage 1,
# so the accumulator goes round exactly eight registers.
set feeds {}
set loop_links {}
set loop_cycles {}
foreach lane $lanes {
    set all_inputs {}
    for {set stage 1} {$stage <= $stage_count} {incr stage} {
        lappend all_inputs {*}[stage_inputs $lane $stage]
    }
    set links {}
    for {set stage 1} {$stage <= $stage_count} {incr stage} {
        set cells [get_cells -quiet -regexp "u_lane\\\[$lane\\\]\\.lane\\.stage${stage}_.*"]
        set clocks [get_pins -quiet -of_objects $cells -filter "is_register_clock"]
        if {![llength $clocks]} {
            continue
        }
        set reached {}
        foreach path [find_timing_paths -from $clocks -to $all_inputs -path_delay max \
                          -group_path_count [llength $all_inputs] -endpoint_path_count 1] {
            regexp {\.lane\.stage(\d+)_} [get_full_name [get_property $path endpoint]] -> reached_stage
            dict set reached $reached_stage 1
        }
        set reached [lsort -integer [dict keys $reached]]
        dict set feeds $lane $stage $reached
        set next [expr {$stage % $stage_count + 1}]
        lappend links "$stage->[join $reached ,]"
        if {$reached ne [list $next]} {
            lappend failures "lane $lane stage $stage feeds stage groups {$reached}, expected only $next"
        }
    }
    puts "LANE $lane LOOP  [join $links {  }]"
    dict set loop_links $lane $links

    # Cycles from stage 1 back to itself, where every group feeds one other
    set stage 1
    set cycles 0
    while {[dict exists $feeds $lane $stage] && [llength [dict get $feeds $lane $stage]] == 1 && $cycles < 2 * $stage_count} {
        set stage [dict get $feeds $lane $stage]
        incr cycles
        if {$stage == 1} break
    }
    if {$stage != 1 || !$cycles} {
        set cycles "open, ends at stage $stage"
    }
    dict set loop_cycles $lane $cycles
}

# COMMIT
set root [file normalize [file join [file dirname [info script]] ..]]
if {[catch {exec git -C $root rev-parse --short HEAD 2>@1} head] ||
    [catch {exec git -C $root status --porcelain --untracked-files=no 2>@1} changes]} {
    # A copy outside Git still gets its report, which then says so.
    set commit "unknown, [lindex [split [expr {[info exists changes] ? $changes : $head}] "\n"] 0]"
} elseif {$changes eq ""} {
    set commit $head
} else {
    set commit "$head (dirty)"
}

# STAGE REPORT
# The verdict follows the specification and takes the four lanes together.
# A lane's own spread over the limit is marked but fails nothing.
proc picoseconds {table args} {
    if {![dict exists $table {*}$args]} {
        return -
    }
    format %.1f [dict get $table {*}$args]
}

set lines {}
lappend lines "Lane stages of trsm_tile" ""
lappend lines [format "%-12s %s" Commit $commit]
lappend lines [format "%-12s %s" DEF $def]
lappend lines [format "%-12s %s" SPEF [expr {$spef eq "" ? "none, placement estimate" : $spef}]]
lappend lines [format "%-12s %s" Timing "setup at SS, [expr {$spef eq "" ? "ideal" : "propagated"}] clocks"]
lappend lines [format "%-12s %.1f ps, stage limit %.1f ps (%.0f%%)" Period $period $limit [expr {100 * $balance_share}]]
lappend lines [format "%-12s %s" Written [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]]
lappend lines ""
lappend lines "Worst setup path delay into each stage (ps), from the launching clock pin to D" ""
set row "%-8s[string repeat { %8s} [llength $lanes]] %11s %12s"
lappend lines [format $row stage {*}[lmap lane $lanes {string cat "lane " $lane}] "four lanes" "below worst"]
for {set stage 1} {$stage <= $stage_count} {incr stage} {
    set below -
    if {[dict exists $stage_worst $stage]} {
        set below [format %.1f [expr {$top - [dict get $stage_worst $stage]}]]
    }
    lappend lines [format $row $stage {*}[lmap lane $lanes {picoseconds $worst $lane $stage}] \
                       [picoseconds $stage_worst $stage] $below]
}
lappend lines ""
lappend lines [format "Spread between the slowest and the fastest stage (ps), limit %.1f ps" $limit] ""
dict for {lane spread} $lane_spread {
    lappend lines [format "%-12s %8.1f   %s" "lane $lane" $spread \
                       [expr {$spread > $limit ? "over the limit, not judged" : "within the limit"}]]
}
if {[dict size $stage_worst]} {
    set spread [expr {$top - $shortest}]
    lappend lines [format "%-12s %8.1f   %s, judged" "four lanes" $spread \
                       [expr {$spread > $limit ? "over the limit" : "within the limit"}]]
}
lappend lines ""
lappend lines "Worst path into each stage over the four lanes" ""
lappend lines [format "%-6s %-5s %7s %7s  %s" stage lane delay slack "startpoint -> endpoint"]
dict for {stage delay} [lsort -stride 2 -integer -index 0 $stage_worst] {
    set lane [dict get $stage_lane $stage]
    lassign [dict get $worst_path $lane $stage] slack from to
    lappend lines [format "%-6d %-5d %7.1f %7.1f  %s -> %s" $stage $lane $delay $slack $from $to]
}
lappend lines ""
lappend lines "Loop from the operand registers (stage 1) back to the accumulator" ""
lappend lines [format "%-6s %-50s %s" lane "stage links" cycles]
foreach lane $lanes {
    lappend lines [format "%-6d %-50s %s" $lane [join [dict get $loop_links $lane] " "] [dict get $loop_cycles $lane]]
}
lappend lines ""
lappend lines "Verdict" ""
foreach text $failures {
    lappend lines "FAIL: $text"
}
lappend lines "LANE BALANCE [expr {[llength $failures] ? "FAIL" : "PASS"}]"

set channel [open $stage_report w]
puts $channel [join $lines "\n"]
close $channel
puts "LANES stage report $stage_report"

# VERDICT
foreach text $failures {
    puts "FAIL: $text"
}
if {[llength $failures]} {
    puts "LANE BALANCE FAIL"
    exit 1
}
puts "LANE BALANCE PASS"
