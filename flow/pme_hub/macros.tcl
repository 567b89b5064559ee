# HUB MACRO PLACEMENT
# The eight context banks stand in two columns of four against the west and
# east edges, pins toward the central logic column. Each column is split at
# the middle, level with H1, where the ingress and report pins come in.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if { [llength $banks] != 8 } {
  utl::error FLW 112 "expected eight context banks, found [llength $banks]"
}

# Origins on the 0.048 um M4 track grid, rounded toward the core's inside
proc grid_up { value } { return [expr { ceil($value / 0.048 - 1e-6) * 0.048 }] }
proc grid_down { value } { return [expr { floor($value / 0.048 + 1e-6) * 0.048 }] }

# Banks stacked in a column stand two rows apart: abutted, the router's way
# into the upper bank's lowest pin ran into the lower bank's obstruction.
set master [[$block findInst [lindex $banks 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set gap 0.54
set rows [list \
  [grid_up $y0] \
  [grid_up [expr { $y0 + $height + $gap }]] \
  [grid_down [expr { $y1 - 2 * $height - $gap }]] \
  [grid_down [expr { $y1 - $height }]]]
set east_x [expr { $x1 - $width }]

set index 0
foreach name $banks {
  set y [lindex $rows [expr { $index % 4 }]]
  if { $index < 4 } {
    place_macro -macro_name $name -location [list $x0 $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
