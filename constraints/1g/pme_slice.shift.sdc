# SCAN CONTROLS
# Shift mode holds scan_en and test_mode high, so every register shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
# The tester drives the scan clock on the functional clock pin.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros come with a typical view only, so their delays and checks take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# DRIVERS AND LOADS
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set scan_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 3000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
