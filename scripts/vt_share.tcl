source [file join [file dirname [info script]] .. flow common.tcl]

set def $::env(CHECK_DEF)
set max_share 0.28

read_layers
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
puts [format "VT SLVT share %.2f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $max_share}]]
if {$share > $max_share} {
    puts "VT SHARE FAIL"
    exit 1
}
puts "VT SHARE PASS"
