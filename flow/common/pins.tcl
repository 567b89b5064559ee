# PIN HELPERS
# Positions are microns from the die's lower left corner and come from fixed
# numbers only, so A0 and B0 get the same pins.

# Track grid of the pin layers (offset and pitch across the wire) and the
# layer's wire width, which the width table holds a pin shape to
set ::pin_tracks [dict create M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}]
set ::pin_widths [dict create M4 0.024 M5 0.024 M6 0.032 M7 0.032]

proc snap_to_track { layer value } {
  lassign [dict get $::pin_tracks $layer] offset pitch
  return [expr { $offset + round(($value - $offset) / $pitch) * $pitch }]
}

# One pin on one edge; 'along' is y on the west and east edges, x on the
# south and north edges.
proc place_edge_pin { name edge along layer } {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set along [snap_to_track $layer $along]
  set wire [dict get $::pin_widths $layer]
  switch $edge {
    west  { set location [list 0 $along];       set size [list 0.192 $wire] }
    east  { set location [list $width $along];  set size [list 0.192 $wire] }
    south { set location [list $along 0];       set size [list $wire 0.192] }
    north { set location [list $along $height]; set size [list $wire 0.192] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

# Ports matching the patterns, in pattern order and bit order
proc ordered_ports { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $names $name] < 0 } {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Names evenly from 'start' to 'end' along one edge, alternating the layers
proc place_edge_run { names edge start end layers } {
  set count [llength $names]
  set step [expr { $count > 1 ? ($end - $start) / double($count - 1) : 0.0 }]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    place_edge_pin $name $edge [expr { $start + $index * $step }] $layer
    incr index
  }
}

# Signal ports that have no pin yet
proc unplaced_ports { } {
  set left {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } { continue }
    if { [llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] == "NONE" } {
      lappend left [$bterm getName]
    }
  }
  return $left
}
