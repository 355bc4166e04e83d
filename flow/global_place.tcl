source [file join [file dirname [info script]] common.tcl]

load_stage 3_power_grid
set_dont_use [concat $dont_use_cells $layout_dont_use]

# PLACEMENT
# The pins stay where the floorplan put them.
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

finish_stage 4_global_place
