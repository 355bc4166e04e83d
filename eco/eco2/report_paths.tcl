source [file join [file dirname [info script]] .. .. flow common.tcl]

# WORST PATHS THROUGH THE ECO
# Setup at SS and hold at FF through each spare put to use, on the ECO
# layout's extracted wires.
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_FINAL)/$top.odb
read_constraints $sdc
set_wire_values
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $::env(ECO_FINAL)/$top.spef
}
set plan [read_file $::env(ECO_PLAN)]
set spares {}
foreach edit [dict get $plan connect] {
    lassign $edit inst pin net
    if {[string match spare_* $inst] && $pin eq "Y"} {
        lappend spares $inst
    }
}
set channel [open $::env(ECO_PATHS) w]
foreach inst $spares {
    foreach {delay corner} {max slow min fast} {
        set paths [find_timing_paths -through [get_pins $inst/Y] -path_delay $delay -corner $corner]
        foreach path $paths {
            set line [format "%-18s %-4s %-5s %8.1f ps  %s -> %s" $inst $delay $corner [get_property $path slack] \
                          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            puts $line
            puts $channel $line
        }
    }
}
close $channel
report_checks -through [get_pins [lindex $spares 0]/Y] -path_delay max -corner slow -fields {cap slew}
puts "STAGE eco2_paths DONE"
