# HUB PINS
# Each slice's port group faces that slice at the slice's own pin heights:
# slices 0 and 1 on the west face, 2 and 3 on the east, 1 and 3 mirrored.
# Over the SRAM columns only M6 reaches the logic column, so these pins are
# on M6. Ingress and configuration come in on the west face and the report
# feedthroughs leave on the east face, level with H1 and H2, where the SRAM
# columns are split. Clock, reset and test pins are on the south edge.
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/slice_ports.tcl

set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set width [ord::dbu_to_microns [$die xMax]]

# SLICE PORT GROUPS
# The slice's data ports are the union of the four groups' names without
# their prefix; slices 2 and 3 have no rpt_written from the hub.
set faces {s0 {west 0} s1 {west 1} s2 {east 0} s3 {east 1}}
set slice_names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [regexp {^s[0-3]_(.*)$} [$bterm getName] -> name] && $name ni $slice_names } {
    lappend slice_names $name
  }
}
dict for {name y} [slice_pin_positions $slice_names] {
  dict for {slice face} $faces {
    lassign $face edge mirrored
    set port "${slice}_$name"
    if { [[ord::get_db_block] findBTerm $port] == "NULL" } { continue }
    place_edge_pin $port $edge [expr { $mirrored ? $height - $y : $y }] M6
  }
}

# INGRESS, CONFIGURATION AND REPORTS AT H1 AND H2
# They take the span between the data pins of the lower and the upper slice,
# where the slices have only their clock, reset and test pins.
set middle_low [expr { $::slice_data_start + 1.0 }]
set middle_high [expr { $height - $::slice_data_start - 1.0 }]
set west [ordered_ports {seg_credit seg_valid seg_start seg_end seg_clear seg_bytes* \
  seg_session* seg_data* cfg_valid cfg_op* cfg_slice* cfg_lane* cfg_half cfg_word* \
  cfg_addr* cfg_data* hub_idle walk_done}]
place_edge_run $west west $middle_low $middle_high {M4 M6}
set east [ordered_ports {ft0_rpt_valid ft0_rpt_data* ft0_rpt_credit ft1_rpt_valid \
  ft1_rpt_data* ft1_rpt_credit rpt_written*}]
place_edge_run $east east $middle_low $middle_high {M4 M6}

# CLOCK, RESET AND TEST
place_edge_pin core_clk south [expr { $width / 2 }] M5
set test [ordered_ports {core_rst_n test_mode scan_en scan_in* scan_out*}]
place_edge_run $test south 4.0 [expr { $width / 2 - 4.0 }] {M5}

set left [unplaced_ports]
if { [llength $left] > 0 } {
  utl::error FLW 122 "hub ports without a position: $left"
}
