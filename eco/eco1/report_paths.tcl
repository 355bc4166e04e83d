source [file join [file dirname [info script]] .. .. flow common.tcl]

# The worst setup and hold paths into the new registers, their gates and the
# STATUS beat's word 1, on the routed ECO layout and its extraction.
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_FINAL)/$top.odb
read_constraints $sdc
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $::env(ECO_FINAL)/$top.spef
}

set counts [get_pins -regexp {u_ctrl_status\.(corrected|error)_count.*/D}]
set gates [get_pins -regexp {eco1_clockgate_.*/ENA}]
set word {}
foreach pin [get_pins u_stream_out.status_words*/D] {
    if {[regexp {status_words\\?\[(\d+)\\?\]} [get_full_name $pin] -> bit] && $bit >= 32 && $bit <= 63} {
        lappend word $pin
    }
}
puts "PATHS [llength $counts] count inputs, [llength $gates] gate enables, [llength $word] word 1 inputs"
foreach {label pins} [list counts $counts gates $gates "word 1" $word] {
    report_checks -path_delay max -to $pins -format end -group_path_count 3
    report_checks -path_delay min -to $pins -format end -group_path_count 3
}
report_checks -path_delay max -to $counts -fields {slew cap}
report_checks -path_delay min -to $word
