# Latest and earliest arrival at every output port of one design, and the worst setup and hold
# slack of the paths from every data input, by clock, one corner a session.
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

# ARRIVALS AND SLACKS, ONE CLOCK AT A TIME
# At an output, the latest and earliest arrival of the paths launched by each clock; ports without an
# output budget are reached only as unconstrained paths. At a data input (clock inputs are left out),
# the worst setup and hold slack of the paths captured by each clock. A clock with no such path, or an
# input held by case analysis, gives none.
set out [open $::env(ARRIVAL_OUT) w]
set outputs [get_ports -filter "direction == output"]
set inputs [all_inputs -no_clocks]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port $outputs {
    foreach delay {max min} {
      set paths [find_timing_paths -unconstrained -from $clock -to $port -path_delay $delay -group_path_count 1]
      if { [llength $paths] == 0 } {
        puts $out "[get_full_name $port]\t$name\tarrival_$delay\tnone"
        continue
      }
      set last [lindex [get_property [lindex $paths 0] points] end]
      puts $out [format "%s\t%s\tarrival_%s\t%.1f" [get_full_name $port] $name $delay [get_property $last arrival]]
    }
  }
  foreach port $inputs {
    foreach delay {max min} {
      set paths [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1]
      if { [llength $paths] == 0 } {
        puts $out "[get_full_name $port]\t$name\tslack_$delay\tnone"
        continue
      }
      puts $out [format "%s\t%s\tslack_%s\t%.1f" [get_full_name $port] $name $delay [get_property [lindex $paths 0] slack]]
    }
  }
}
close $out
puts "port_arrivals: [llength $outputs] output and [llength $inputs] data input ports, [llength [all_clocks]] clocks, written to $::env(ARRIVAL_OUT)"
