# PARTITION PLACEMENT
# The hub stands in the middle with two slices on each side, each slice's
# pin edge facing the hub across V1 or V2. Slices 0 to 3 are placed R0, MX,
# MY and R180, so every slice's clock pin sits next to H1 or H2.
set block [ord::get_db_block]
set west $::env(TOP_WEST)
set south $::env(TOP_SOUTH)
set channel $::env(TOP_CHANNEL)

proc partitions_of { master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

set slices [partitions_of pme_slice]
set hub [partitions_of pme_hub]
if { [llength $slices] != 4 || [llength $hub] != 1 } {
  utl::error FLW 113 "expected four slices and one hub, found $slices $hub"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set hub_width [ord::dbu_to_microns [[[$block findInst $hub] getMaster] getWidth]]

set hub_x [expr { $west + $slice_width + $channel }]
set east_x [expr { $hub_x + $hub_width + $channel }]
# The hub is as tall as two slices and H1, so H1 follows from the outlines.
set hub_height [ord::dbu_to_microns [[[$block findInst $hub] getMaster] getHeight]]
set north_y [expr { $south + $hub_height - $slice_height }]
set places [list \
  [list $west $south R0] [list $west $north_y MX] \
  [list $east_x $south MY] [list $east_x $north_y R180]]

foreach name $slices place $places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}
place_macro -macro_name $hub -location [list $hub_x $south] -orientation R0
[$block findInst $hub] setPlacementStatus FIRM

# NO WAY ROUND THE HUB'S NORTH END
# The hub is as tall as the die, but placing it on track leaves a sliver of
# under 0.2 um above it. Routing and the wire estimates took that sliver as
# a way from V1 to V2 round the hub, so it is closed on the signal layers
# up to M7; east-west wires between H1 and H2 run through S.
set die_top [[$block getDieArea] yMax]
set hub_box [[$block findInst $hub] getBBox]
if { [$hub_box yMax] < $die_top } {
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] != "ROUTING" || [$layer getRoutingLevel] > 7 } { continue }
    odb::dbObstruction_create $block $layer [$hub_box xMin] [$hub_box yMax] [$hub_box xMax] $die_top
  }
}
