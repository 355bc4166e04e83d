source [file join [file dirname [info script]] common.tcl]

load_stage 3_power_grid
set_dont_use [concat $dont_use_cells $layout_dont_use]

# PLACEMENT
# The pins stay where the floorplan put them. FLOW_PLACE_SEED gives another
# seed for the runs that measure how the layout varies with it.
set seed $place_seed
if {[info exists ::env(FLOW_PLACE_SEED)]} {
    set seed $::env(FLOW_PLACE_SEED)
}
puts "PLACE seed $seed"

# scan_en is constant in both modes, so timing-driven placement would buffer
# its 9,700 loads as a chain with no regard for delay. Its tree is built
# when the chains are stitched.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density -random_seed $seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

finish_stage 4_global_place
