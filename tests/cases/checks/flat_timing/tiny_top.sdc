create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock core_clk -max 400 [get_ports din]
set_input_delay -clock core_clk -min 80 [get_ports din]
set_output_delay -clock core_clk -max 500 [get_ports dout]
set_output_delay -clock core_clk -min 0 [get_ports dout]
