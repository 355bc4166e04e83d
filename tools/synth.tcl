# Arguments: output folder, top, SDC, then the RTL files.
lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
source [file join [file dirname [info script]] .. flow settings.tcl]

file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# The slow corner is read first, so its units (ps, fF) hold for the run.
read_liberty [corner_libs SS]
read_lef $tech_lef
read_lef $cell_lefs
set_dont_use $dont_use_cells

# DESIGN RULES
read_rtl -top $top {*}$rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $clock_gate_cell -max_bits 16

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# The leakiest twin of a cell is priced a quarter larger, which holds SLVT
# near a quarter of the cells; the default price gave half.
set_layout_estimate -figures {leak_price 0.25}
synthesize -stages $out_dir/stages
write_hints $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
