# Functional mode constraints

# Clock clk
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the clock mux on clk and the clock gates' test enables low, since
# scan_clk and scan shift are timed in the shift mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories twice as much, because their Liberty is typical only
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Raise their setup and hold checks by the same 10%, so that the 50 ps input
# hold counts as 55 ps at every corner
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request channel
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 380 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 380 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# Response channel
set response_outputs [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max 425 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# Reset, test and scan ports
set other_inputs [get_ports {rst_n scan_clk scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 380 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 425 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
