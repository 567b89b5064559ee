# SLICE MACRO PLACEMENT
# Slots of one lane pair each stand in two rows, column by column from the
# west, and three columns fill the core, so the lane gap is the width that
# the outline leaves over the tables. In a lane slot the low table is
# mirrored so that both tables face the lane's loop logic across the gap.
# The last slot, in the column next to the hub-facing edge and at its far
# end from the clock pin, holds the two segment buffers stacked and the
# class map facing them, with the byte stream between them. East of the
# class map the slot's free area takes the port registers and the job and
# report control, beside the pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set ::core_top $y1

proc macros_of { block master } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc master_size { block name } {
  set master [[$block findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Macro origins sit on the 0.048 um M4 track grid; round toward the inside of
# the core so that a macro flush with a core edge stays inside it.
proc place_at { name x y orient } {
  set inst [[ord::get_db_block] findInst $name]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr { ceil($y / 0.048 - 1e-6) * 0.048 }]
  if { $y + $height > $::core_top } {
    set y [expr { floor(($::core_top - $height) / 0.048 + 1e-6) * 0.048 }]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# LANE TABLES
# Each lane's two tables share the instance path up to the table name.
set lanes [dict create]
foreach name [macros_of $block fakeram_256x128] {
  set lane [join [lrange [split $name {./}] 0 end-2] .]
  dict lappend lanes $lane $name
}
if { [dict size $lanes] < 1 || [lsort -unique [lmap {k v} $lanes { llength $v }]] != 2 } {
  utl::error FLW 110 "expected lanes of two tables, found: $lanes"
}
set buffers [macros_of $block fakeram_256x64]
set class_map [macros_of $block fakeram7_256x32]
if { [llength $buffers] != 2 || [llength $class_map] != 1 } {
  utl::error FLW 111 "expected two segment buffers and one class map"
}

lassign [master_size $block [lindex [dict get $lanes [lindex [dict keys $lanes] 0]] 0]] \
  table_width table_height
set slot_count [expr { [dict size $lanes] + 1 }]
set columns [expr { ($slot_count + 1) / 2 }]
set slot_width [expr { ($x1 - $x0) / $columns }]
set lane_gap [expr { $slot_width - 2 * $table_width }]
if { $lane_gap < 2 * $::env(MACRO_ROWS_HALO_X) + 1.0 || 2 * $table_height > $y1 - $y0 } {
  utl::error FLW 114 "$columns columns of lane pairs leave a lane gap of $lane_gap um"
}
utl::info FLW 115 "lane gap [format %.3f $lane_gap] um in $columns columns"

# Slot k is in column k/2, the north row first, so the last slot lands in
# the south row of the east column when the lane count is odd.
proc slot_origin { slot } {
  upvar x0 x0 y0 y0 y1 y1 slot_width slot_width table_height table_height
  set x [expr { $x0 + ($slot / 2) * $slot_width }]
  set y [expr { $slot % 2 == 0 ? $y1 - $table_height : $y0 }]
  return [list $x $y]
}

set slot 0
foreach lane [lsort -dictionary [dict keys $lanes]] {
  set tables [dict get $lanes $lane]
  set low [lsearch -inline -regexp $tables {lo(w)?[^a-z]}]
  if { $low == "" } { set low [lindex $tables 0] }
  set high [lsearch -inline -not -exact $tables $low]
  lassign [slot_origin $slot] x y
  place_at $low $x $y MY
  place_at $high [expr { $x + $table_width + $lane_gap }] $y R0
  incr slot
}

# SEGMENT BUFFERS AND CLASS MAP
lassign [slot_origin $slot] x y
lassign [master_size $block [lindex $buffers 0]] buffer_width buffer_height
lassign [master_size $block $class_map] class_width class_height
# The stacked buffers stand two rows apart: abutted, the router's way into
# the upper one's lowest pin ran into the lower one's obstruction.
set buffer_gap 0.54
place_at [lindex $buffers 0] $x $y MY
place_at [lindex $buffers 1] $x [expr { $y + $buffer_height + $buffer_gap }] MY
set class_y [expr { $y + (2 * $buffer_height + $buffer_gap - $class_height) / 2 }]
place_at $class_map [expr { $x + $buffer_width + $lane_gap }] $class_y R0
