source [file join [file dirname [info script]] ../../../constraints/pme_slice.flow.sdc]

# NAMES THE NETLIST LACKS
# A port that does not exist, a list with one missing name, a missing register and
# a bare name of no object.
set_input_delay 100 -clock core_clk [get_ports cfg_spare]
set_load 4 [get_ports {scan_en scan_enable}]
set_max_delay 500 -to [get_pins u_missing/D]
set_load 4 spare_out
