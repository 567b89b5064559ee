# Latest and earliest arrival at every output port of one design, one corner a session.
# ARRIVAL_LIBS, ARRIVAL_NETLIST, ARRIVAL_TOP, ARRIVAL_SDC and ARRIVAL_OUT are given; ARRIVAL_SPEF
# only for the routed layout. The SDC is in ns and fF, as sign-off writes it.
catch { suppress_message STA 1212 }
catch { suppress_msg 1212 }

foreach name {ARRIVAL_LIBS ARRIVAL_NETLIST ARRIVAL_TOP ARRIVAL_SDC ARRIVAL_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL port_arrivals: $name is not set"
    exit 1
  }
}

# DESIGN
foreach library $::env(ARRIVAL_LIBS) {
  read_liberty $library
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_TOP)
if { [info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) != "" } {
  read_spef $::env(ARRIVAL_SPEF)
}
set_cmd_units -time ns -capacitance fF
read_sdc $::env(ARRIVAL_SDC)
set_cmd_units -time ps -capacitance fF

# ARRIVALS
# Ports without an output budget are reached only as unconstrained paths.
set out [open $::env(ARRIVAL_OUT) w]
foreach port [get_ports -filter "direction == output"] {
  foreach delay {max min} {
    set ends [find_timing_paths -unconstrained -to $port -path_delay $delay -group_path_count 1]
    if { [llength $ends] == 0 } {
      puts $out "[get_full_name $port]\t$delay\tnone"
      continue
    }
    set last [lindex [get_property [lindex $ends 0] points] end]
    puts $out [format "%s\t%s\t%.1f" [get_full_name $port] $delay [get_property $last arrival]]
  }
}
close $out
puts "port_arrivals: [llength [get_ports -filter {direction == output}]] output ports written to $::env(ARRIVAL_OUT)"
