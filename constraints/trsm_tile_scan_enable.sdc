# Times in ps and loads in fF, the units of the kit's libraries.

# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# MODE
# No case analysis: scan_en is a data input here, timed at the shift period
# to the scan flops' SE pins, the register clock gates' test enables and the
# SRAM gate enables, for the edges where a test program raises or lowers it.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port but the clock has 30% of the period outside, as in shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n in_valid in_data[*] out_ready scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 1500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# rst_n is asynchronous and only enters the two-stage synchroniser. Its
# wire to the first stage is bounded to one period, and the hold check is
# dropped because the synchroniser resolves a late or early edge.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
