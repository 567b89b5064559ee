# TIMING WITH THE BUILT TREE
# Port budgets follow the tree's mean arrival, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/clock_arrival.tcl

# SRAM CLOCK ARRIVALS
# Each SRAM clock pin must land within the registers' spread, widened by the
# tree's skew limit, or it was clocked on a branch of its own.
set skew_limit 30.0
set arrivals {}
set sram_arrivals {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction==input"] {
  set name [get_full_name $pin]
  if { [string match spare_* $name] } {
    continue
  }
  if { [lsearch -exact $::sram_clock_pins $name] >= 0 } {
    lappend sram_arrivals $name [clock_arrival $pin]
  } elseif { [regexp {/CLK$} $name] } {
    lappend arrivals [clock_arrival $pin]
  }
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set outside {}
foreach {name arrival} $sram_arrivals {
  if { $arrival < $earliest - $skew_limit || $arrival > $latest + $skew_limit } {
    lappend outside "$name [format %.1f $arrival]"
  }
}
if { [llength $sram_arrivals] != 2 * [llength $::sram_clock_pins] } {
  utl::error FLW 131 "[expr { [llength $sram_arrivals] / 2 }] of [llength $::sram_clock_pins] SRAM clock pins timed"
}
puts [format "Clock: registers from %.1f to %.1f ps, %d SRAM clock pins checked" \
  $earliest $latest [llength $::sram_clock_pins]]
if { [llength $outside] > 0 } {
  utl::error FLW 130 "SRAM clock pins outside the registers' spread: $outside"
}

# REPAIR
# A level may repair here with wider margins (POST_CTS_SETUP_MARGIN, POST_CTS_HOLD_MARGIN, in
# ps) than the global route stage, so that fewer cells change after global routing, whose
# incremental routing of the changed nets is where the overflow comes back.
if { [info exists ::env(POST_CTS_SETUP_MARGIN)] } { set ::env(SETUP_SLACK_MARGIN) $::env(POST_CTS_SETUP_MARGIN) }
if { [info exists ::env(POST_CTS_HOLD_MARGIN)] } { set ::env(HOLD_SLACK_MARGIN) $::env(POST_CTS_HOLD_MARGIN) }
repair_timing_helper
detailed_placement
