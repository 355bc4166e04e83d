source [file join [file dirname [info script]] .. flow common.tcl]

set def $::env(CHECK_DEF)
set max_share 0.28
# The release's own bars: SLVT at most 10% of the cells, and the leakage that
# LVT and SLVT cells add at SS over their RVT twins at most 0.14 mW. All of
# it shows in the idle state, whose bar of 1.00 mW leaves 0.14 mW over
# release 1.7's 0.857 mW.
set release_share 0.10
set release_added_mw 0.14

read_layers
read_libraries
read_def $def

# COUNT
# Taps, fill and decap are left out with the macros, since none of them
# switches and the limit is on logic.
set counts {R 0 L 0 SL 0}
set left_out 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILL|TAP)} $name]} {
        incr left_out
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown $name
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "VT $def"
puts [format "VT standard cells %d: RVT %d, LVT %d, SLVT %d (%d macros, taps, fill and decap left out)" \
          $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $left_out]

# VERDICT
if {[llength $unknown]} {
    puts "FAIL: [llength $unknown] cells of no known threshold flavour, such as [lindex $unknown 0]"
    puts "VT SHARE FAIL"
    exit 1
}
if {!$cells} {
    puts "FAIL: no standard cells in $def"
    puts "VT SHARE FAIL"
    exit 1
}
set share [expr {double([dict get $counts SL]) / $cells}]
puts [format "VT SLVT share %.2f%%, limit %.0f%%, release bar %.0f%%" [expr {100 * $share}] [expr {100 * $max_share}] \
          [expr {100 * $release_share}]]

# LEAKAGE AT SS
# The standard cells' leakage from the SS libraries (sequential,
# combinational and clock groups of the timer's power report), then again
# with every LVT and SLVT cell swapped for its RVT twin in this session,
# which is never written back.
proc cell_leakage {} {
    set power [sta::design_power [sta::cmd_corner]]
    # Groups of four (internal, switching, leakage, total): total, sequential,
    # combinational, clock, macro, pad.
    expr {1000.0 * ([lindex $power 6] + [lindex $power 10] + [lindex $power 14])}
}
set leakage [cell_leakage]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DECAP|FILL|TAP)} $name] && [regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
        set twin [[ord::get_db] findMaster ${stem}R]
        if {$twin eq "NULL"} {
            puts "FAIL: no RVT twin of [[$inst getMaster] getName]"
            puts "VT SHARE FAIL"
            exit 1
        }
        $inst swapMaster $twin
        incr swapped
    }
}
set rvt_leakage [cell_leakage]
set added [expr {$leakage - $rvt_leakage}]
puts [format "VT leakage at SS %.4f mW, %.4f mW with all %d LVT and SLVT cells at RVT: %.4f mW added, release bar %.2f mW" \
          $leakage $rvt_leakage $swapped $added $release_added_mw]
if {$leakage <= 0 || $rvt_leakage <= 0} {
    puts "FAIL: no leakage read from the SS libraries"
    puts "VT SHARE FAIL"
    exit 1
}
set failed 0
if {$share > $max_share} {
    puts "FAIL: SLVT share over the specification's limit"
    set failed 1
}
if {$share > $release_share} {
    puts "FAIL: SLVT share over the release's bar"
    set failed 1
}
if {$added > $release_added_mw} {
    puts "FAIL: added leakage over the release's bar"
    set failed 1
}
if {$failed} {
    puts "VT SHARE FAIL"
    exit 1
}
puts "VT SHARE PASS"
