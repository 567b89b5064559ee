# SLICE PINS
# Every pin is on the east (hub-facing) edge of slice 0. The clock pin sits
# at the north end, next to the H channel.
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/slice_ports.tcl

set die [[ord::get_db_block] getDieArea]
if { abs([ord::dbu_to_microns [$die yMax]] - $::slice_height) > 1e-3 } {
  utl::error FLW 121 "slice height differs from the pin plan's $::slice_height um"
}

# CLOCK, RESET AND TEST
place_edge_pin core_clk east $::slice_clock_y M4
set local [ordered_ports $::slice_local_ports]
set local_start [expr { $::slice_clock_y - 1.0 }]
set local_end [expr { $local_start - $::slice_local_pitch * ([llength $local] - 1) }]
place_edge_run $local east $local_start $local_end {M4}

# DATA PORTS
set data {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || $name == "core_clk" || $name in $local } {
    continue
  }
  lappend data $name
}
dict for {name y} [slice_pin_positions $data] {
  place_edge_pin $name east $y M4
}

set left [unplaced_ports]
if { [llength $left] > 0 } {
  utl::error FLW 120 "slice ports without a position: $left"
}
