# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The flow sources this file again once the tree is built, with ::clock_tree_built set to 1.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros come with a typical view only, so their delays and checks take 10% each way.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# DRIVERS AND LOADS
# Block views are written with ::writing_views set, because the driving cell would be counted into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# BOUNDARY PORTS
# Every port is registered on both sides of the boundary, so each partition gets 40% of the
# period and the top's wires between them get the remaining 20%.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
# scan_en and test_mode are held in each sign-off mode and timed against scan_clk in the flow.
set boundary_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
        lappend boundary_inputs $port
    }
}
set_input_delay {*}$core -max 600 $boundary_inputs
set_input_delay {*}$core -min 0 $boundary_inputs
set_output_delay {*}$core -max 600 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# OUTPUT SLEW
# Each output drives a channel wire and a partition pin at the top, which sees this block's pin
# only through its timing view. Holding the slew at the port to 150 ps makes repair place a
# driver near the port, so the top's first cell on that wire stays under its 320 ps limit.
set_max_transition 150 [all_outputs]
