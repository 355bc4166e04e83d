# SPARE CELLS
# A cell named spare_<c>_<r>_<kind><n> is a spare only when a tie cell of
# its group alone drives each of its data inputs and its outputs drive
# nothing, but for a gate's group clock net, which only the group's flops
# and latch take, and a tie cell's net into its own group. Any other cell of
# such a name is functional. scripts/spares.py holds the same test.
proc spare_group_kind {name} {
    if {![regexp {^(spare_\d+_\d+)_([a-z]+)\d+$} $name -> group kind]} {
        return {}
    }
    return [list $group $kind]
}

proc spare_tie {inst group} {
    global spare_kit
    lassign [spare_group_kind [$inst getName]] found kind
    if {$found ne $group || $kind ni {tiehi tielo}} {
        return 0
    }
    set index [lsearch -exact $spare_kit $kind]
    return [expr {$index >= 0 && [[$inst getMaster] getName] eq [lindex $spare_kit [expr {$index + 1}]]}]
}

# Returns the reason an instance of a spare's name is no spare, or "".
proc spare_fault {inst} {
    global spare_kit
    lassign [spare_group_kind [$inst getName]] group kind
    if {$group eq ""} {
        return "not named as a spare"
    }
    if {[lsearch -exact [lmap {kit_kind master count} $spare_kit {set kit_kind}] $kind] < 0} {
        return "$kind is no kind of the spare kit"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]

        # DATA INPUTS
        if {[$mterm getIoType] eq "INPUT"} {
            if {[$mterm getSigType] eq "CLOCK"} continue
            if {$net eq "NULL"} {
                return "$pin is not connected"
            }
            if {[llength [$net getBTerms]]} {
                return "$pin is on the port net [$net getName]"
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] || [[$other getMTerm] getIoType] eq "INOUT"} {
                    lappend drivers [$other getInst]
                }
            }
            if {[llength $drivers] != 1 || ![spare_tie [lindex $drivers 0] $group]} {
                set names [lmap driver $drivers {$driver getName}]
                set found [expr {[llength $names] ? [join $names {, }] : "nothing"}]
                return "$pin is driven by $found, not by a tie cell of $group alone"
            }
            continue
        }

        # OUTPUTS
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return "$pin drives the port net [$net getName]"
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            set other_name [$other_inst getName]
            if {$other_name eq [$inst getName]} continue
            lassign [spare_group_kind $other_name] other_group other_kind
            if {$kind eq "gate" && [$net getName] eq "${group}_clock" && $other_group eq $group &&
                $other_kind in {flop latch} && [[$other getMTerm] getSigType] eq "CLOCK"} continue
            if {$kind in {tiehi tielo} && $other_group eq $group && [$other isInputSignal]} continue
            return "$pin drives $other_name/[[$other getMTerm] getName]"
        }
    }
    return ""
}

proc is_spare {inst} {
    expr {[spare_fault $inst] eq ""}
}
