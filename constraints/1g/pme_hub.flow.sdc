source [file join [file dirname [info script]] pme_hub.core.sdc]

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
set_input_delay {*}$scan -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$scan -max 3000 -add_delay [get_ports scan_out*]
set_output_delay {*}$scan -min 0 -add_delay [get_ports scan_out*]
