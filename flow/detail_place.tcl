source [file join [file dirname [info script]] common.tcl]

load_stage 5_1_spares
set_dont_use [concat $dont_use_cells $layout_dont_use]

# PORT BUFFERS
# Every port that switches gets a buffer of its own. scan_en already drives
# its buffer tree and is left out under case analysis.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/6_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $reports/6_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
report_design_area

# THRESHOLD MIX
set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "VT cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells \
          [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
          [expr {100.0 * [dict get $flavours SL] / $cells}]]

finish_stage 6_detail_place
write_def $build_dir/6_detail_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/6_detail_place.v
