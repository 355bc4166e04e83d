source [file join [file dirname [info script]] .. flow common.tcl]

set def $::env(CHECK_DEF)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report_file $::env(CHECK_POWER_REPORT)
set scope trsm_tile_tb/dut
# The package budget is set on the idle state's absolute power, so release
# 1.7's 5% of 20.1 mW is fixed as a limit in mW: a lower full load no longer
# fails an unchanged idle state.
set max_idle_standard 1.00e-3         ;# W, standard cells
set max_ratio 0.15
set max_block_idle 2.5e-3             ;# W, standard cells and SRAM estimates
set max_full_load 47.305e-3           ;# W, release 1.0 at full load (20.416 + 26.889 mW)
set min_annotated 0.95
set min_gated 0.90
set sum_tolerance 1e-4                ;# of the timer's total, for rounding of the instance rows
set timer_groups {Sequential Combinational Clock}
set groups {clock_tree clock_gates registers logic}
set group_titles {
    clock_tree "clock tree" sram_buffers "  SRAM clock buffers" clock_gates "clock gates"
    sram_gates "  SRAM clock gates"
    registers "registers" logic "logic" filler "fill, decap, taps" macros "SRAM macros"
}
set power {}
set standard_power {}
set timer_total {}
set annotation {}
set macro_power {}
set tree_power {}
set edges $::env(CHECK_CLOCK_EDGES)
set failures {}
file delete $report_file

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

# CELL GROUPS
# The clock tree is every cell that drives a net of the propagated clock,
# gates aside. The timer counts those the same way, so a cell there other
# than a buffer or inverter would mean a tree that this split does not know.
set register_names {}
foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] 1
}
foreach group [concat $groups sram_buffers sram_gates filler macros] {
    dict set members $group {}
}
set odd_clock_cells {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set drives_clock 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            set drives_clock 1
        }
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set group macros
    } elseif {[string match ICG* $master]} {
        set group clock_gates
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        set group filler
    } elseif {$drives_clock} {
        set group clock_tree
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend odd_clock_cells "$name ($master)"
        }
    } elseif {[dict exists $register_names $name]} {
        set group registers
    } else {
        set group logic
    }
    dict lappend members $group $cell
}
foreach text [lrange $odd_clock_cells 0 9] {
    lappend failures "$text drives the clock network but is no buffer, inverter or gate"
}

set tree_cells {}
foreach cell [dict get $members clock_tree] {
    dict set tree_cells [get_full_name $cell] 1
}

# SRAM CLOCK DRIVERS
# An SRAM clock pin hangs on a clock gate, or on a tree buffer when the
# tree drives it. Any other driver stops the check rather than
# being counted in a guessed group.
set macro_names {}
foreach inst [macro_instances] {
    set name [string map {\\ {}} [$inst getName]]
    lappend macro_names $name
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet [$inst getName]/clk]] \
                    -filter "direction == output"]
    set cell [get_cells -quiet -of_objects $driver]
    if {[llength $cell] != 1} {
        set drivers [expr {[llength $cell] ? "[llength $cell] cells" : "no cell"}]
        lappend failures "the clock pin of SRAM $name is driven by $drivers, not by one clock gate or clock tree buffer"
        continue
    }
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        set group sram_gates
    } elseif {[dict exists $tree_cells [get_full_name $cell]]} {
        set group sram_buffers
    } else {
        lappend failures "the clock pin of SRAM $name is driven by [get_full_name $cell] ($master), neither a clock gate nor a clock tree buffer"
        continue
    }
    if {$cell ni [dict get $members $group]} {
        dict lappend members $group $cell
    }
}
if {![llength $macro_names]} {
    lappend failures "no SRAM macros in $def"
}
set counts [lmap group [concat $groups sram_buffers sram_gates filler macros] {
    string cat "$group " [llength [dict get $members $group]]
}]
puts "POWER cell groups: [join $counts {, }]"

# FREE ROOT
# The tree cells that clk reaches through buffers alone, ahead of every
# gate. They toggle in the idle state too, and are only shown.
set free_root {}
set clock_port_net [get_nets -quiet clk]
if {[llength $clock_port_net] != 1} {
    lappend failures "no net clk in $def"
}
set nets $clock_port_net
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $tree_cells $name] && ![dict exists $free_root $name]} {
            dict set free_root $name 1
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                lappend nets {*}[get_nets -quiet -of_objects $pin]
            }
        }
    }
}
puts "POWER free root: [dict size $free_root] clock tree cells ahead of the gates"
if {$spef ne "" && ![dict size $free_root]} {
    lappend failures "no clock tree cell hangs on clk ahead of the gates of a routed layout"
}

# FLOPS BEHIND GATES
# Each gate's output is followed through the tree's buffers down to the
# register clock pins.
set gated_names {}
foreach gate [dict get $members clock_gates] {
    set pins [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $pins]} {
        set pin [lindex $pins end]
        set pins [lrange $pins 0 end-1]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {[dict exists $tree_cells $name]} {
                lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[dict exists $register_names $name] && [get_property $load is_register_clock]} {
                dict set gated_names $name 1
            }
        }
    }
}
set flop_count [llength [dict get $members registers]]
set gated_count 0
foreach cell [dict get $members registers] {
    if {[dict exists $gated_names [get_full_name $cell]]} {
        incr gated_count
    }
}
if {$flop_count} {
    set gated_share [expr {double($gated_count) / $flop_count}]
    puts [format "POWER %d of %d flops behind a clock gate, %.1f%%" $gated_count $flop_count [expr {100 * $gated_share}]]
} else {
    lappend failures "no registers found"
    set gated_share 0
}

# WINDOWS
# Each group is summed from the timer's own rows for its cells. The groups
# and the fill must add up to the timer's standard-cell total.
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
    dict set annotation $window $share
    if {$share < $min_annotated} {
        lappend failures [format "%s: activity on only %.1f%% of the pins" $window [expr {100 * $share}]]
    }

    # The simulation's monitor counts the rising edges of each window.
    foreach name [concat clk $macro_names] {
        if {![dict exists $edges $window $name] || ![string is integer -strict [dict get $edges $window $name]]} {
            lappend failures "$window: no edge count of $name from the simulation"
            dict set edges $window $name -
        }
    }
    if {[dict get $edges $window clk] in {- 0}} {
        lappend failures "$window: clk has no rising edge"
    }

    report_power -digits 5 > $reports/${window}_power.rpt
    set found {}
    foreach line [split [read_file $reports/${window}_power.rpt] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] in [concat $timer_groups Macro] && [llength $words] >= 5} {
            dict set found [lindex $words 0] [lindex $words 4]
        }
    }
    set timer_sum 0.0
    foreach group [concat $timer_groups Macro] {
        if {![dict exists $found $group] || ![string is double -strict [dict get $found $group]]} {
            lappend failures "$window: no $group line in $reports/${window}_power.rpt"
            dict set found $group 0
        }
    }
    foreach group $timer_groups {
        set timer_sum [expr {$timer_sum + [dict get $found $group]}]
    }
    dict set timer_total $window $timer_sum

    foreach group [concat $groups sram_buffers sram_gates filler macros] {
        set cells [dict get $members $group]
        set sum 0.0
        if {[llength $cells]} {
            set rows $reports/${window}_$group.rpt
            report_power -instances $cells -digits 6 > $rows
            set count 0
            foreach line [lrange [split [string trim [read_file $rows]] "\n"] 3 end] {
                set words [regexp -all -inline {\S+} $line]
                if {[llength $words] != 5 || ![string is double -strict [lindex $words 3]]} {
                    lappend failures "$window: unparsed line in $rows: $line"
                    continue
                }
                set sum [expr {$sum + [lindex $words 3]}]
                if {$group eq "clock_tree"} {
                    dict set tree_power $window [string map {\\ {}} [lindex $words 4]] [lindex $words 3]
                }
                if {$group eq "macros"} {
                    dict set macro_power $window [string map {\\ {}} [lindex $words 4]] [lindex $words 3]
                }
                incr count
            }
            if {$count != [llength $cells]} {
                lappend failures "$window: $rows has $count rows for [llength $cells] cells"
            }
        }
        dict set power $window $group $sum
    }
    foreach name $macro_names {
        if {![dict exists $macro_power $window $name]} {
            lappend failures "$window: no power row of SRAM $name"
        }
    }
    set macro_sum [dict get $power $window macros]
    if {abs($macro_sum - [dict get $found Macro]) > $sum_tolerance * [dict get $found Macro]} {
        lappend failures [format "%s: the SRAM rows add up to %.4f mW, the timer's Macro line to %.4f mW" \
                              $window [expr {1e3 * $macro_sum}] [expr {1e3 * [dict get $found Macro]}]]
    }

    set standard 0.0
    foreach group $groups {
        set standard [expr {$standard + [dict get $power $window $group]}]
    }
    dict set standard_power $window $standard
    set groups_sum [expr {$standard + [dict get $power $window filler]}]
    if {abs($groups_sum - $timer_sum) > $sum_tolerance * $timer_sum} {
        lappend failures [format "%s: the groups add up to %.4f mW, the timer's standard cells to %.4f mW" \
                              $window [expr {1e3 * $groups_sum}] [expr {1e3 * $timer_sum}]]
    }
    puts [format "POWER %s  standard cells %.3f mW (clock tree %.3f, clock gates %.3f, registers %.3f, logic %.3f), SRAM macros %.3f mW (estimate), %.1f%% of pins annotated" \
              $window [expr {1e3 * $standard}] {*}[lmap group $groups {expr {1e3 * [dict get $power $window $group]}}] \
              [expr {1e3 * [dict get $found Macro]}] [expr {100 * $share}]]
}

# VERDICT
if {[dict exists $standard_power idle]} {
    puts [format "POWER idle power of the standard cells %.3f mW, limit %.2f mW" \
              [expr {1e3 * [dict get $standard_power idle]}] [expr {1e3 * $max_idle_standard}]]
    if {[dict get $standard_power idle] > $max_idle_standard} {
        lappend failures [format "the standard cells draw %.3f mW in the idle state" [expr {1e3 * [dict get $standard_power idle]}]]
    }
}

set ratio ""
if {[dict size $standard_power] == 2 && [dict get $standard_power busy] > 0} {
    set ratio [expr {[dict get $standard_power idle] / [dict get $standard_power busy]}]
    puts [format "POWER idle over full load %.1f%%, limit %.0f%%" [expr {100 * $ratio}] [expr {100 * $max_ratio}]]
    if {$ratio > $max_ratio} {
        lappend failures [format "idle power is %.1f%% of full load" [expr {100 * $ratio}]]
    }
} else {
    lappend failures "no power for both windows"
}

set block {}
foreach window {busy idle} {
    if {[dict exists $standard_power $window] && [dict exists $power $window macros]} {
        dict set block $window [expr {[dict get $standard_power $window] + [dict get $power $window macros]}]
    } else {
        lappend failures "$window: no power of the block"
    }
}
if {[dict exists $block idle]} {
    puts [format "POWER idle power of the block %.3f mW with the SRAM estimates, limit %.1f mW" \
              [expr {1e3 * [dict get $block idle]}] [expr {1e3 * $max_block_idle}]]
    if {[dict get $block idle] > $max_block_idle} {
        lappend failures [format "the block draws %.3f mW in the idle state" [expr {1e3 * [dict get $block idle]}]]
    }
}
if {[dict exists $block busy]} {
    puts [format "POWER full load of the block %.3f mW with the SRAM estimates, limit %.3f mW" \
              [expr {1e3 * [dict get $block busy]}] [expr {1e3 * $max_full_load}]]
    if {[dict get $block busy] > $max_full_load} {
        lappend failures [format "the block draws %.3f mW at full load" [expr {1e3 * [dict get $block busy]}]]
    }
}

set free_power {}
foreach window [dict keys $power] {
    set sum 0.0
    foreach name [dict keys $free_root] {
        set key [string map {\\ {}} $name]
        if {![dict exists $tree_power $window $key]} {
            lappend failures "$window: no power row of free root cell $key"
            continue
        }
        set sum [expr {$sum + [dict get $tree_power $window $key]}]
    }
    dict set free_power $window $sum
}
if {[dict exists $free_power busy] && [dict exists $free_power idle]} {
    puts [format "POWER free root, %d cells: full load %.3f mW, idle %.3f mW" [dict size $free_root] \
              [expr {1e3 * [dict get $free_power busy]}] [expr {1e3 * [dict get $free_power idle]}]]
}

set idle_edges 0
set running {}
foreach name $macro_names {
    set count [expr {[dict exists $edges idle $name] ? [dict get $edges idle $name] : "-"}]
    if {[string is integer -strict $count] && $count > 0} {
        incr idle_edges $count
        lappend running "$name $count"
    }
}
puts "POWER SRAM clock pins rise $idle_edges times in the idle window"
if {$idle_edges} {
    lappend failures "SRAM clock pins rise in the idle window: [join $running {, }]"
}

# REPORT
# The verdict lines are added by the caller, which also judges the
# simulation.
proc milliwatts {table args} {
    if {![dict exists $table {*}$args]} {
        return -
    }
    format %.3f [expr {1e3 * [dict get $table {*}$args]}]
}

proc share {part whole} {
    if {![string is double -strict $part] || ![string is double -strict $whole] || $whole <= 0} {
        return -
    }
    format %.1f%% [expr {100.0 * $part / $whole}]
}

proc edge_count {window name} {
    if {![dict exists $::edges $window $name]} {
        return -
    }
    dict get $::edges $window $name
}

set windows $::env(CHECK_WINDOWS)
set lines {}
lappend lines "Idle power of trsm_tile" ""
lappend lines [format "%-12s %s" Commit $::env(CHECK_COMMIT)]
lappend lines [format "%-12s %s" Netlist $::env(CHECK_NETLIST)]
lappend lines [format "%-12s %s" DEF $::env(CHECK_SOURCE_DEF)]
lappend lines [format "%-12s %s" SPEF [expr {$spef eq "" ? "none, placement estimate" : $spef}]]
lappend lines [format "%-12s %s" Libraries "SS, with the SRAM macros' typical views"]
lappend lines [format "%-12s %s" Written [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]]
lappend lines ""
lappend lines "Windows of the workload run on the netlist (ns)" ""
lappend lines [format "%-12s %10s %10s %8s" window start end length]
foreach {window title} {busy "full load" idle idle} {
    lassign [dict get $windows $window] start end
    lappend lines [format "%-12s %10d %10d %8d" $title $start $end [expr {$end - $start}]]
}
lappend lines ""
lappend lines "Standard-cell power at SS (mW)" ""
set row "%-28s %6s %10s %10s"
lappend lines [format $row group cells "full load" idle]
foreach group {clock_tree sram_buffers clock_gates sram_gates registers logic} {
    if {$group in {sram_buffers sram_gates} && ![llength [dict get $members $group]]} {
        continue
    }
    lappend lines [format $row [dict get $group_titles $group] [llength [dict get $members $group]] \
                       [milliwatts $power busy $group] [milliwatts $power idle $group]]
}
lappend lines [format $row "standard cells" "" [milliwatts $standard_power busy] [milliwatts $standard_power idle]]
lappend lines [format $row "[dict get $group_titles filler], left out" [llength [dict get $members filler]] \
                   [milliwatts $power busy filler] [milliwatts $power idle filler]]
lappend lines [format $row "timer total" "" [milliwatts $timer_total busy] [milliwatts $timer_total idle]]
lappend lines ""
lappend lines "The indented lines are counted in the group above them. The groups are found as follows:" ""
lappend lines "- clock tree: cells other than gates with an output on the clock network that the"
lappend lines "  timer propagates from clk, all of them buffers or inverters"
lappend lines "- SRAM clock buffers: the clock tree cells that drive an SRAM clock pin"
lappend lines "- clock gates: cells of master ICG*"
lappend lines "- SRAM clock gates: the clock gates that drive an SRAM clock pin"
lappend lines "- registers: the timer's register cells (all_registers), the SRAM macros excepted"
lappend lines "- logic: every other cell, with fill, decap and tap cells (TAPCELL*, FILLER*, DECAP*) left out"
lappend lines ""
lappend lines "Each SRAM clock pin must be driven by a clock gate or a clock tree buffer, or the"
lappend lines "check fails. Each group is the sum of the timer's rows for its cells (report_power"
lappend lines "-instances). The groups and the fill must add up to the timer's Sequential,"
lappend lines [format "Combinational and Clock lines (report_power) within %.2f%%, or the check fails." \
                   [expr {100 * $sum_tolerance}]]
lappend lines ""
lappend lines "SRAM macros, power estimated from typical views (mW)" ""
set row "%-38s %8s %7s %7s   %8s %7s %7s"
lappend lines [format "%-38s   %-22s   %s" "" "full load" idle]
lappend lines [format $row macro power edges rate power edges rate]
foreach name $macro_names {
    set cells {}
    foreach window {busy idle} {
        set count [edge_count $window $name]
        lappend cells [milliwatts $macro_power $window $name] $count [share $count [edge_count $window clk]]
    }
    lappend lines [format $row $name {*}$cells]
}
lappend lines [format $row "[llength $macro_names] macros" [milliwatts $power busy macros] "" "" \
                   [milliwatts $power idle macros] "" ""]
lappend lines [format $row "clk" "" [edge_count busy clk] 100.0% "" [edge_count idle clk] 100.0%]
lappend lines ""
lappend lines "Edges are the rising edges at each macro's clk pin within the window, counted by a"
lappend lines "monitor in the simulation that writes the window's activity. The rate is over the"
lappend lines "rising edges of clk in the same window."
lappend lines ""
lappend lines "Block power (mW)" ""
set row "%-34s %10s %10s"
lappend lines [format $row "" "full load" idle]
lappend lines [format $row "standard cells" [milliwatts $standard_power busy] [milliwatts $standard_power idle]]
lappend lines [format $row "SRAM macros, estimate" [milliwatts $power busy macros] [milliwatts $power idle macros]]
lappend lines [format $row "block, estimate" [milliwatts $block busy] [milliwatts $block idle]]
lappend lines [format $row "SRAM share of the block, estimate" \
                   {*}[lmap window {busy idle} {
                       share [expr {[dict exists $power $window macros] ? [dict get $power $window macros] : "-"}] \
                           [expr {[dict exists $block $window] ? [dict get $block $window] : "-"}]
                   }]]
lappend lines ""
lappend lines "Figures" ""
set row "%-44s %10s   %s"
lappend lines [format $row "idle power of the standard cells" "[milliwatts $standard_power idle] mW" \
                   [format "limit %.2f mW" [expr {1e3 * $max_idle_standard}]]]
lappend lines [format $row "idle over full load, standard cells" \
                   [expr {$ratio eq "" ? "-" : [format %.1f%% [expr {100 * $ratio}]]}] \
                   [format "limit %.0f%%" [expr {100 * $max_ratio}]]]
lappend lines [format $row "SRAM clock edges in the idle window" $idle_edges \
                   "limit 0, [llength $macro_names] pins, clk rises [edge_count idle clk] times"]
lappend lines [format $row "idle power of the block, estimate" "[milliwatts $block idle] mW" \
                   [format "limit %.1f mW" [expr {1e3 * $max_block_idle}]]]
lappend lines [format $row "full load of the block, estimate" "[milliwatts $block busy] mW" \
                   [format "limit %.3f mW" [expr {1e3 * $max_full_load}]]]
lappend lines [format $row "free root, full load" "[milliwatts $free_power busy] mW" \
                   "shown, [dict size $free_root] clock tree cells"]
lappend lines [format $row "free root, idle" "[milliwatts $free_power idle] mW" shown]
lappend lines [format $row "flops behind clock gates" [format %.1f%% [expr {100 * $gated_share}]] \
                   [format "limit %.0f%%, %d of %d flops" [expr {100 * $min_gated}] $gated_count $flop_count]]
foreach window {busy idle} {
    if {[dict exists $annotation $window]} {
        lappend lines [format $row "pins with activity, [dict get {busy {full load} idle idle} $window]" \
                           [format %.1f%% [expr {100 * [dict get $annotation $window]}]] \
                           [format "limit %.0f%%" [expr {100 * $min_annotated}]]]
    }
}
lappend lines ""
lappend lines "The package budget is set on the idle state's absolute power, so release 1.7's 5% of"
lappend lines [format "20.1 mW is fixed at %.2f mW, and a lower full load no longer fails an unchanged idle state." \
                   [expr {1e3 * $max_idle_standard}]]
lappend lines ""
lappend lines "The free root is the clock tree cells that clk reaches through buffers alone, ahead of"
lappend lines "every clock gate: the part of the tree that toggles in the idle state."
lappend lines ""
lappend lines "The share of gated flops is judged by the gating check and only shown here. The"
lappend lines "SRAM macros' power comes from views that are typical only, so every figure that"
lappend lines "includes it is an estimate."
lappend lines ""

set channel [open $report_file w]
puts $channel [join [lmap line $lines {string trimright $line}] "\n"]
close $channel

foreach text $failures {
    puts "FAIL: $text"
}
if {[llength $failures]} {
    puts "POWER FAIL"
    exit 1
}
puts "POWER PASS"
