# Times in ps and loads in fF, the units of the kit's libraries.

# CLOCK
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# MODE
# Functional use holds scan_en low, which selects D on every scan flop and
# leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The outputs hold 20 ps longer than the specification's budget of 0. The
# chip's register at the pin has a hold time of its own (8.7 ps for a
# DFFHQNx1 at FF), and shares no clock path with the block's registers, so
# it gets none of the reconvergence credit (up to 6.4 ps) that the budget's
# reference register gives here. The rest is margin for the model's clock
# pin, which sees an ideal edge (doc/spec.rst, section "Clocks and power").

# Streams
set stream_inputs [get_ports {in_valid in_data[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$outside -max 300 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 300 $stream_outputs
set_output_delay {*}$outside -min -20 $stream_outputs

# Tile controller
set_output_delay {*}$outside -max 290 [get_ports {tc_done tc_error}]
set_output_delay {*}$outside -min -20 [get_ports {tc_done tc_error}]

# Scan, at 30% of the period
set_input_delay {*}$outside -max 240 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 240 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
set_input_delay {*}$outside -max 240 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# rst_n is asynchronous and only enters the two-stage synchroniser. Its
# wire to the first stage is bounded to one period, and the hold check is
# dropped because the synchroniser resolves a late or early edge.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
