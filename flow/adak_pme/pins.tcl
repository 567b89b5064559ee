# TOP PINS
# Ingress on the west edge and reports with fab_clk on the east edge, both
# level with the H channels. core_clk enters at the southwest corner; resets
# and test ports are on the south edge, the scan ports below the partitions
# whose chains they serve.
source $::env(FLOW_DIR)/common/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set south $::env(TOP_SOUTH)
set h_low [expr { $south + $::env(SLICE_HEIGHT) + 0.6 }]
set h_high [expr { $south + $::env(HUB_HEIGHT) - $::env(SLICE_HEIGHT) - 0.6 }]

# INGRESS AND REPORTS
set ingress [ordered_ports {in_ready in_valid in_start in_end in_bytes* in_type* in_session* in_data*}]
place_edge_run $ingress west $h_low $h_high {M4 M6}
set reports [ordered_ports {rpt_ready rpt_valid rpt_data*}]
place_edge_run $reports east $h_low $h_high {M4 M6}
# fab_clk on M4 just north of the report pins: an M5 pin on the east edge
# had no access point for the router.
place_edge_pin fab_clk east [expr { $h_high + 0.3 }] M4

# CLOCK, RESETS AND TEST
place_edge_pin core_clk south 1.0 M5

# Each scan port sits below the channel through which it reaches its
# partition: slices 0 and 1 below V1, slices 2 and 3 below V2, the hub below
# itself beside its reset and test pins. A port and a slice pin take 60% of
# the period each way, so the top's wire between them must stay short. The
# top's own chains, still unconnected here, take the south edge below slice 0.
set hub_x [expr { $::env(TOP_WEST) + $::env(SLICE_WIDTH) + $::env(TOP_CHANNEL) }]
set v1 [list [expr { $hub_x - $::env(TOP_CHANNEL) + 1.0 }] [expr { $hub_x - 1.0 }]]
set v2 [list [expr { $width - $hub_x + 1.0 }] [expr { $width - $hub_x + $::env(TOP_CHANNEL) - 1.0 }]]
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "pme_slice" } { lappend slices [$inst getName] }
}
set slices [lsort -dictionary $slices]
set groups [dict create v1 {} v2 {} hub {core_rst_n fab_rst_n test_mode scan_en} top {}]
foreach name [ordered_ports {scan_in* scan_out*}] {
  set group top
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isBlock] } { continue }
      if { [[$inst getMaster] getName] == "pme_hub" } {
        set group hub
      } else {
        set group [expr { [lsearch -exact $slices [$inst getName]] < 2 ? "v1" : "v2" }]
      }
    }
  }
  dict lappend groups $group $name
}
# South pins keep clear of the channel grid's M5 straps (pdn.tcl: a pair
# 0.3 um into every 5.4 um), which run down to the die's edge; a pin beside
# a strap broke the M5 spacing rule.
proc place_south_run { names start end } {
  set tracks {}
  for {set x [snap_to_track M5 $start]} {$x <= $end} {set x [expr { $x + 0.048 }]} {
    set phase [expr { fmod($x, 5.4) }]
    if { $phase < 0.2 || $phase > 0.712 } { lappend tracks $x }
  }
  set count [llength $names]
  if { $count > [llength $tracks] } {
    utl::error FLW 124 "$count south pins for [llength $tracks] free tracks from $start to $end um"
  }
  set index 0
  foreach name $names {
    set track [expr { $count > 1 ? $index * ([llength $tracks] - 1) / ($count - 1) : 0 }]
    place_edge_pin $name south [lindex $tracks $track] M5
    incr index
  }
}
place_south_run [dict get $groups v1] {*}$v1
place_south_run [dict get $groups v2] {*}$v2
place_south_run [dict get $groups hub] [expr { $hub_x + 2.0 }] [expr { $width - $hub_x - 2.0 }]
place_south_run [dict get $groups top] 20.0 [expr { $hub_x - $::env(TOP_CHANNEL) - 4.0 }]

set left [unplaced_ports]
if { [llength $left] > 0 } {
  utl::error FLW 123 "top ports without a position: $left"
}
