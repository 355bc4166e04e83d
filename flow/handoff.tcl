source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set final_dir $::env(FLOW_FINAL)
set handoff_dir $::env(FLOW_HANDOFF)
file mkdir $handoff_dir

# One corner a session, so that the model gets this corner's clock-to-output
# and no other.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $final_dir/$top.odb
read_spef $final_dir/$top.spef
set ::clock_tree_built 1
read_constraints $sdc

# ABSTRACT
# The obstructions follow the metal only in a band along the edges and are
# closed inside it, so the chip routes nothing over the block. Followed all
# over, they hemmed in some north pins, which the router then reached only
# with spacing faults.
set abstract_edge 1.0                ;# um
if {$corner eq "SS"} {
    write_abstract_lef -edge_detail $abstract_edge $::env(FLOW_ABSTRACT)
}

# TIMING MODEL
# The model's area is the sum of its cells. A chip counts the block by its
# outline, so the die area replaces it.
set liberty $handoff_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner $liberty
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set text [read_file $liberty]
set pattern [format {(\n\s*cell \("%s"\) \{\n\s*area : )([0-9.]+);} $top]
if {![regexp $pattern $text -> head cell_area]} {
    stage_error "no area of cell $top in $liberty"
} else {
    regsub $pattern $text "\\1$die_area;" text
    regsub {\*/\n} $text "*/\n/* area set to the die by flow/handoff.tcl */\n" text
    set channel [open $liberty w]
    puts -nonewline $channel $text
    close $channel
    puts "HANDOFF $corner model area $die_area um2 for the die, $cell_area um2 of cells"
}

if {[llength $stage_errors]} {
    puts "STAGE handoff $corner FAILED with [llength $stage_errors] errors"
    exit 1
}
puts "STAGE handoff $corner DONE"
