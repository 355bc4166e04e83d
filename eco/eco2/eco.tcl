source [file join [file dirname [info script]] .. .. flow common.tcl]

read_layers
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(ECO_STEP)
set eco_errors {}

proc eco_error {text} {
    lappend ::eco_errors $text
    puts "ECO ERROR: $text"
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_array {args} {
    return "\[[join $args {, }]\]"
}

proc json_object {args} {
    set items {}
    foreach {key value} $args {
        lappend items "[json_string $key]: $value"
    }
    return "{[join $items {, }]}"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net with the buffers below it: every net that a buffer chain from it drives.
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $nets
}

# The first net above a buffer chain.
proc unbuffered {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Registers and gates that a pin's cell reaches through logic, for a few levels.
proc endpoints {iterm {depth 4}} {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
        return [list $inst]
    }
    set found {}
    set nets [list [list [output_net $inst] 1]]
    set seen {}
    while {[llength $nets]} {
        lassign [lindex $nets 0] net level
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[is_register $next]} {
                dict set found $next 1
            } elseif {$level < $depth} {
                lappend nets [list [output_net $next] [expr {$level + 1}]]
            } else {
                dict set found "deep" 1
            }
        }
    }
    return [dict keys $found]
}

# COUNT REGISTERS AND GATES
set counts {}
foreach inst [$block getInsts] {
    if {[regexp {^u_ctrl_status\.(corrected|error)_count\\?\[\d+\\?\]} [$inst getName] -> kind]} {
        dict lappend counts $kind $inst
    }
}
foreach kind {corrected error} {
    if {![dict exists $counts $kind] || [llength [dict get $counts $kind]] != 16} {
        eco_error "$kind count: expected 16 registers"
    }
}
set count_registers [concat {*}[dict values $counts]]

set gates {}
foreach kind {corrected error} {
    set kind_gates {}
    foreach register [dict get $counts $kind] {
        set above [clock_gates_above [[$register findITerm CLK] getNet]]
        lappend kind_gates [lindex $above 0]
    }
    set kind_gates [lsort -unique $kind_gates]
    if {[llength $kind_gates] != 1} {
        eco_error "$kind count: [llength $kind_gates] gates clock its registers"
    }
    dict set gates $kind [lindex $kind_gates 0]
}

# Each gate's enable cell, above any buffers.
set enables {}
dict for {kind gate} $gates {
    set enable_net [unbuffered [[$gate findITerm ENA] getNet]]
    set cell [net_driver $enable_net]
    set loads [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
    if {[llength $loads] != 1} {
        eco_error "$kind gate enable [$enable_net getName] drives [llength $loads] pins"
    }
    dict set enables $kind $cell
    puts "ECO $kind count: 16 registers behind [$gate getName], enable from [$cell getName] ([[$cell getMaster] getName])"
}

# RESET OR VALID CONFIG
# The net that both enable cells take, above its buffers.
set roots {}
dict for {kind cell} $enables {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend roots [unbuffered [$iterm getNet]] $kind
        }
    }
}
set clear_root ""
dict for {net kinds} $roots {
    if {[llength [lsort -unique $kinds]] == 2} {
        if {$clear_root ne ""} {
            eco_error "both enable cells share more than one net"
        }
        set clear_root $net
    }
}
if {$clear_root eq ""} {
    eco_error "the enable cells share no net"
    exit 1
}
set root_nets [buffered_nets $clear_root]
set root_driver [net_driver $clear_root]
if {![string match OR2* [[$root_driver getMaster] getName]]} {
    eco_error "the reset-or-valid-CONFIG net is driven by [[$root_driver getMaster] getName], not an OR2"
    exit 1
}
set clear_terms [lmap pin {A B} {[$root_driver findITerm $pin] getNet}]
puts "ECO reset-or-valid-CONFIG net [$clear_root getName] ([[[net_driver $clear_root] getMaster] getName]), [llength $root_nets] nets with its buffers"

# THE COUNTS' CLEAR
# An inverter on the reset-or-valid-CONFIG net whose loads, with the buffers
# below it, lie in front of count registers.
set clear_driver ""
foreach net $root_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            foreach load_net [buffered_nets [output_net $inst]] {
                foreach load [$load_net getITerms] {
                    if {[$load isInputSignal] && [lsearch -exact [endpoints $load] [lindex $count_registers 0]] >= 0} {
                        set clear_driver $inst
                    }
                }
            }
        }
    }
}
if {$clear_driver eq ""} {
    eco_error "no inverter of the reset-or-valid-CONFIG net drives the counts' clear"
    exit 1
}
set clear_input [[$clear_driver findITerm A] getNet]
set clear_nets [buffered_nets [output_net $clear_driver]]
puts "ECO counts' clear driven by [$clear_driver getName] ([[$clear_driver getMaster] getName]) from [$clear_input getName]"

# Every load below the clear is a count's or keeps the old clear.
set count_loads {}
set other_loads {}
foreach net $clear_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} continue
        set ends [endpoints $iterm]
        set counted [expr {[llength $ends] > 0}]
        foreach end $ends {
            if {[lsearch -exact $count_registers $end] < 0} {
                set counted 0
            }
        }
        if {$counted} {
            lappend count_loads $iterm
        } else {
            lappend other_loads [list $iterm [lmap end $ends {expr {$end eq "deep" ? $end : [$end getName]}}]]
        }
    }
}
puts "ECO clear loads: [llength $count_loads] of counts, [llength $other_loads] of other registers"
foreach item $other_loads {
    lassign $item iterm ends
    puts "ECO   keeps the old clear: [pin_name $iterm] -> [join $ends {, }]"
}

# Loads of the reset-or-valid-CONFIG net itself that lie in front of count
# registers alone, and the enable cells' own pins on it.
set direct_loads {}
set enable_pins {}
foreach net $root_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $clear_driver || [is_buffer $inst]} continue
        if {$inst in [dict values $enables]} {
            lappend enable_pins $iterm
            continue
        }
        set ends [endpoints $iterm]
        set counted [expr {[llength $ends] > 0}]
        foreach end $ends {
            if {[lsearch -exact $count_registers $end] < 0} {
                set counted 0
            }
        }
        if {$counted} {
            lappend direct_loads $iterm
        }
    }
}
puts "ECO count loads on the reset-or-valid-CONFIG net itself: [join [lmap iterm $direct_loads {pin_name $iterm}] {, }]"
puts "ECO enable pins on it: [join [lmap iterm $enable_pins {pin_name $iterm}] {, }]"

# STATUS REQUEST
# The enable of the gates that clock the STATUS words.
set request_nets {}
foreach inst [$block getInsts] {
    if {[string match {u_stream_out.status_words*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set gate [lindex [clock_gates_above [[$inst findITerm CLK] getNet]] 0]
        if {$gate eq ""} continue
        dict set request_nets [unbuffered [[$gate findITerm ENA] getNet]] 1
    }
}
if {[dict size $request_nets] != 1} {
    eco_error "the STATUS word gates take [dict size $request_nets] enables"
    exit 1
}
set request [lindex [dict keys $request_nets] 0]
set request_driver [net_driver $request]
set valid [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {u_stream_out.status_valid*}] 0]
set valid_loads 0
foreach iterm [$request getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact [lmap end [endpoints $iterm 2] {expr {$end eq "deep" ? $end : [$end getName]}}] $valid] >= 0} {
        incr valid_loads
    }
}
if {$request_driver eq "" || $valid_loads == 0} {
    eco_error "status_request [$request getName] does not load status_valid"
}
puts "ECO status_request [$request getName] from [$request_driver getName] ([[$request_driver getMaster] getName]), [llength [$request getITerms]] pins"

# QUERY
proc pin_list {iterms} {
    return [json_array {*}[lmap iterm $iterms {json_array [json_string [[$iterm getInst] getName]] [json_string [[$iterm getMTerm] getName]] [json_string [[$iterm getNet] getName]]}]]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [json_array [json_string [[$iterm getInst] getName]] [json_string [[$iterm getMTerm] getName]]]
        }
    }
}

if {$step eq "query"} {
    set groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+_\d+)_(nor|inv|nand)\d+$} [$inst getName] -> group kind]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] || ![string match spare_*_tie* [$net getName]]} {
                set free 0
            }
        }
        if {!$free} continue
        lassign [centre $inst] x y
        dict lappend groups $group [json_object name [json_string [$inst getName]] kind [json_string $kind] \
            x [expr {$x}] y [expr {$y}]]
    }
    set cells_at {}
    foreach iterm [concat $count_loads $direct_loads $enable_pins [lmap item $other_loads {lindex $item 0}] [list [$clear_driver findITerm A]]] {
        lassign [centre [$iterm getInst]] x y
        dict set cells_at [[$iterm getInst] getName] [json_array $x $y]
    }
    set text [json_object \
        request [json_string [$request getName]] \
        request_driver [driver_pin $request] \
        clear_terms [json_array {*}[lmap net $clear_terms {json_array [json_string [$net getName]] [driver_pin $net]}]] \
        clear_input [json_string [$clear_input getName]] \
        clear_input_driver [driver_pin $clear_input] \
        clear_net [json_string [[output_net $clear_driver] getName]] \
        clear_driver [json_string [$clear_driver getName]] \
        clear_root [json_string [$clear_root getName]] \
        clear_root_driver [driver_pin $clear_root] \
        clear_loads [pin_list [concat [list [$clear_driver findITerm A]] $direct_loads]] \
        enable_loads [pin_list $enable_pins] \
        old_clear_loads [pin_list [lmap item $other_loads {lindex $item 0}]] \
        count_loads [llength $count_loads] \
        places [json_object {*}$cells_at] \
        spares [json_object {*}[concat {*}[lmap {group cells} $groups {list $group [json_array {*}$cells]}]]]]
    set channel [open $::env(ECO_QUERY) w]
    puts $channel $text
    close $channel
    if {[llength $eco_errors]} {
        exit 1
    }
    puts "STAGE eco2_query DONE"
    exit 0
}
