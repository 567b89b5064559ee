# Slice pins along the hub-facing edge, from the clock end (next to the H
# channel) to the far end. The hub's port group for each slice takes the
# same positions, mirrored for the slices placed MX and R180, so the wires
# cross V1 and V2 straight. Both levels find the names by query and order
# them by the groups below, so the two lists agree as long as the hub serves
# every data port of the slice. The slice pins are on M4 alone: M4 and M6
# tracks are offset differently, so a slice placed MX or R180 cannot have
# both on grid.
set ::slice_height 175.77
set ::slice_clock_y [expr { $::slice_height - 1.5 }]

# Reset and test pins sit next to the clock pin, so that every copy has them
# beside an H channel and no top wire has to reach the die's north edge.
# They have no counterpart in the hub's groups, so they get a zone of their
# own and the data pins start below it.
set ::slice_local_ports {core_rst_n test_mode scan_en scan_in* scan_out*}
set ::slice_local_pitch 0.24
set ::slice_data_start [expr { $::slice_height - 6.0 }]
set ::slice_data_end 4.0

# Data port groups in edge order; the segment writes come last, at the far
# end beside the segment buffers. A port matching no group follows them.
set ::slice_port_groups {
  rpt_valid rpt_data* rpt_credit rpt_written*
  save_valid save_half save_count* save_context*
  job_valid job_half job_session* job_bytes* job_fence* job_data*
  cfg_* wr_*
}

# Names in group order, then bit order
proc slice_port_order { names } {
  set ordered {}
  foreach pattern $::slice_port_groups {
    set group {}
    foreach name $names {
      if { [string match $pattern $name] && [lsearch -exact $ordered $name] < 0 } {
        lappend group $name
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  set rest {}
  foreach name $names {
    if { [lsearch -exact $ordered $name] < 0 } { lappend rest $name }
  }
  return [concat $ordered [lsort -dictionary $rest]]
}

# Position of each data pin: a dict of name to y, evenly over the data zone
proc slice_pin_positions { names } {
  set names [slice_port_order $names]
  set count [llength $names]
  set step [expr { ($::slice_data_start - $::slice_data_end) / double(max($count - 1, 1)) }]
  set positions [dict create]
  set index 0
  foreach name $names {
    dict set positions $name [expr { $::slice_data_start - $index * $step }]
    incr index
  }
  return $positions
}
