# SCAN CONTROLS
# Shift mode holds scan_en and test_mode high, so every register shifts, every clock gate is open
# and the synchronized resets are held inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
# The tester drives the one scan clock on both functional clock pins.
create_clock -name scan_clk -period 10000 [get_ports {core_clk fab_clk}]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {rpt_valid rpt_data*}]

# PORTS
# The resets are timed like every other port here, because the tester drives them on the scan clock.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set scan_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 3000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
