source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] spares.tcl]

set def $::env(CHECK_DEF)
set min_share 0.99

read_layers
read_libraries
read_def $def

# FLOPS
# The SRAM macros have clock pins too, so the registers are taken from
# Liberty and the macros dropped. Spare flops sit behind their own gates,
# which never open, so they are left out of the share.
set flops {}
set spare_flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_spare $inst]} {
        lappend spare_flops [$inst getName]
    } else {
        lappend flops $inst
    }
}

# CLOCK SOURCES
# A clock pin is followed back through buffers and inverters, those of a
# clock tree included, to the gate or port that drives it.
proc clock_source {net} {
    global source_of
    if {[info exists source_of($net)]} {
        return $source_of($net)
    }
    set found ""
    if {[llength [$net getBTerms]]} {
        set found port
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set found gate
            break
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [llength $inputs] == 1} {
            set found [clock_source [lindex $inputs 0]]
        } else {
            set found "cell $master ([$inst getName])"
        }
    }
    if {$found eq ""} {
        set found "nothing"
    }
    set source_of($net) $found
    return $found
}

set gated 0
set ungated {}
set untraced {}
foreach inst $flops {
    set clock ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            set clock $iterm
        }
    }
    if {$clock eq "" || [$clock getNet] eq "NULL"} {
        lappend untraced "[$inst getName] has no connected clock pin"
        continue
    }
    set source [clock_source [$clock getNet]]
    switch -- $source {
        gate { incr gated }
        port { lappend ungated [$inst getName] }
        default { lappend untraced "[$inst getName] is clocked from $source" }
    }
}

# REPORT
set total [llength $flops]
set gates 0
set spare_gates 0
set named_spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[llength [spare_group_kind [$inst getName]]] && ![is_spare $inst]} {
        lappend named_spares "[$inst getName] ([spare_fault $inst])"
    }
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[is_spare $inst]} {
        incr spare_gates
    } else {
        incr gates
    }
}
puts "GATING $def"
puts "GATING $total functional flops, $gates clock gates: [llength $ungated] flops clocked straight from the port"
puts "GATING [llength $spare_flops] spare flops and $spare_gates spare gates left out"
foreach text [lrange [lsort $named_spares] 0 9] {
    puts "GATING named as a spare but built as a functional cell: $text"
}
foreach name [lrange [lsort $ungated] 0 19] {
    puts "GATING ungated $name"
}
if {[llength $ungated] > 20} {
    puts "GATING ungated ... and [expr {[llength $ungated] - 20}] more"
}

# VERDICT
foreach text [lrange $untraced 0 9] {
    puts "FAIL: $text"
}
if {[llength $untraced] || !$total} {
    puts "FAIL: [llength $untraced] of $total flops could not be traced to a gate or the clock port"
    puts "GATED SHARE FAIL"
    exit 1
}
set share [expr {double($gated) / $total}]
puts [format "GATING %d of %d functional flops behind a clock gate, %.2f%%, limit %.0f%%" \
          $gated $total [expr {100 * $share}] [expr {100 * $min_share}]]
if {$share < $min_share} {
    puts "GATED SHARE FAIL"
    exit 1
}
puts "GATED SHARE PASS"
