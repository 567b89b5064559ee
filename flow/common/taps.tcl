# TAPS AND END CAPS
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# TAPS IN SHORT ROWS
# The tap step skips rows shorter than 14 um beside macros and in channels.
# Every row gets a tap within tap_reach of each of its sites.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set tap_reach [ord::microns_to_dbu 20.0]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(TAP_CELL_NAME) } { continue }
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y [expr { $x + $tap_width / 2 }]
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  set row_taps {}
  if { [dict exists $taps_by_row $y] } { set row_taps [dict get $taps_by_row $y] }
  set centers {}
  foreach center $row_taps {
    if { $center > $x0 && $center < $x1 } { lappend centers $center }
  }
  set centers [lsort -integer $centers]

  set x $x0
  while { $x < $x1 } {
    set reach -1
    foreach center $centers {
      if { abs($center - $x) <= $tap_reach } { set reach [expr { max($reach, $center + $tap_reach) }] }
    }
    if { $reach >= 0 } {
      set x [expr { $reach + $site }]
      continue
    }
    set left [expr { min($x + $tap_reach - $tap_width / 2, $x1 - $tap_width) }]
    set left [expr { $x0 + (($left - $x0) / $site) * $site }]
    foreach center $centers {
      set other [expr { $center - $tap_width / 2 }]
      if { $left < $other + $tap_width && $other < $left + $tap_width } {
        set left [expr { $other - $tap_width }]
      }
    }
    set left [expr { max($left, $x0) }]
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $left $y
    $tap setPlacementStatus FIRM
    lappend centers [expr { $left + $tap_width / 2 }]
    set centers [lsort -integer $centers]
  }
}
puts "Taps: $added added in short rows"
