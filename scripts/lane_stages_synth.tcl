# Worst path into each lane stage on the synthesised netlist, at SS, with
# ideal clocks and no wires: the delay from the launching clock pin to the
# D pin, for each lane and the four lanes together. Run by OpenSTA (sta):
#   NETLIST=... REPORT=... sta -exit scripts/lane_stages_synth.tcl
# This is a reference figure of the logic alone; the lane stage rule is
# judged on the routed layout by scripts/lane_balance.tcl.
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow settings.tcl]
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design trsm_tile
read_sdc [file join $root constraints trsm_tile_func.sdc]

set clock_pins [all_registers -edge_triggered -clock_pins]
set out [open $::env(REPORT) w]
set worst {}
for {set lane 0} {$lane < 4} {incr lane} {
    set line [format "lane %d" $lane]
    for {set stage 1} {$stage <= 8} {incr stage} {
        set pins {}
        foreach cell [get_cells -quiet -regexp "u_lane\\W*${lane}\\W*\\.lane\\.stage${stage}_.*"] {
            lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
        }
        if {![llength $pins]} {
            puts "ERROR: lane $lane stage $stage has no register"
            exit 1
        }
        set path [lindex [find_timing_paths -from $clock_pins -to $pins -path_delay max -group_path_count 1] 0]
        if {$path eq ""} {
            puts "ERROR: no path into lane $lane stage $stage"
            exit 1
        }
        set delay [get_property [lindex [get_property $path points] end] arrival]
        append line [format "  %6.1f" $delay]
        if {![dict exists $worst $stage] || $delay > [dict get $worst $stage]} {
            dict set worst $stage $delay
        }
    }
    puts $out $line
}
set line "four   "
foreach stage [lsort -integer [dict keys $worst]] {
    append line [format "  %6.1f" [dict get $worst $stage]]
}
set values [dict values $worst]
puts $out $line
puts $out [format "spread %.1f ps" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
close $out
puts "LANE STAGES SYNTHESISED written to $::env(REPORT)"
