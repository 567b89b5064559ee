source [file join [file dirname [info script]] pme_slice.core.sdc]

# SRAM ARCS AT THE KIT'S CORNER RATIOS
# The SRAMs' typical-only arcs are timed in the layout as the kit's standard cells scale between TT and
# the slow and fast corners, so that placement and repair keep the lane loop's margin for an SRAM that
# slows as they do. Sign-off's constraints keep the 10% of the limits.
set_timing_derate -late 1.40 -cell_delay $sram_cells
set_timing_derate -early 0.75 -cell_delay $sram_cells
set_timing_derate -late 1.40 -cell_check $sram_cells

# BOUNDARY INPUT HOLD
# Repair keeps 15 ps in hand on the boundary inputs: sign-off's extraction read job_session[6]'s
# hold 2.6 ps worse than the flow's, and flat timing reads hold inside a partition a few
# picoseconds worse than the partition alone.
set_input_delay {*}$core -min -15 $boundary_inputs

# SCAN CLOCK
# Shift runs on the functional clock pin at 100 MHz. The flow times it beside the functional
# clocks, never together with them, so that repair also sees the shift paths and their hold.
create_clock -name scan_clk -period 10000 -add [get_ports {core_clk}]
set_clock_groups -physically_exclusive -group [get_clocks {core_clk}] -group [get_clocks scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# SCAN PORTS
# The tester's budget of 3 ns each way, as in shift mode.
set scan [at_mean_arrival scan_clk]
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$scan -max 3000 $scan_controls
set_input_delay {*}$scan -min 0 $scan_controls
set_input_delay {*}$scan -max 3000 -add_delay [get_ports scan_in*]
# The flow's hold repair keeps 25 ps in hand on the scan inputs, whose first flops sit next to the
# port: with the spare cells in place, chain 3's lost 11.7 ps of the flow's margin by sign-off.
set_input_delay {*}$scan -min -25 -add_delay [get_ports scan_in*]
set_output_delay {*}$scan -max 3000 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan -min 0 -add_delay [get_ports scan_out*]
