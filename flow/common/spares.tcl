# SPARE CELL GROUPS
# Groups go on a grid over the rows, and wherever a globally placed cell is
# still out of reach of every group. Each spare has its own tie cell, so that
# an ECO that takes it leaves every other spare's inputs as they were. A tie
# net is not named as its tie cell: the parasitics' name map is shared by
# nets and instances, and the timer then takes the net's inner nodes for pins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr { $::env(SPARE_PITCH) * $dbu }]
set reach [expr { $::env(SPARE_REACH) * $dbu }]
set snap_limit [expr { $pitch / 2.0 }]

set group_content {
  INVx1_ASAP7_75t_L inv 4
  BUFx2_ASAP7_75t_L buf 2
  NAND2x1_ASAP7_75t_L nand2 2
  NOR2x1_ASAP7_75t_L nor2 2
  AOI21x1_ASAP7_75t_L aoi21 2
  OAI21x1_ASAP7_75t_L oai21 2
  XOR2x1_ASAP7_75t_L xor2 1
  SDFHx1_ASAP7_75t_L sdfh 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set group_width 0
foreach {master_name kind count} $group_content {
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 110 "spare cell $master_name not in the libraries"
  }
  incr group_width [expr { $count * ([$master getWidth] + [$tie_master getWidth]) }]
}

# ROWS
# A group spreads over the rows around its point, up to half its width in each,
# so that it also fits the narrow columns between macros.
set ::spare_half_width [expr { $group_width / 2 + 4 * [$tie_master getWidth] }]
set ::spare_min_width [expr { [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth] + [$tie_master getWidth] }]
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMax] - [$box xMin] >= $::spare_min_width } {
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
  }
}
if { [llength $::spare_rows] == 0 } {
  utl::error FLW 111 "no row takes a spare cell"
}
set ::spare_rows [lsort -integer -index 1 $::spare_rows]
set site_width [[[lindex $::spare_rows 0 4] getSite] getWidth]

proc nearest_row_point { x y } {
  set best {}
  set best_distance 1e18
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1
    set px [expr { min(max($x, $x0 + $::spare_min_width / 2), $x1 - $::spare_min_width / 2) }]
    set py [expr { ($y0 + $y1) / 2 }]
    set distance [expr { hypot($px - $x, $py - $y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best [list $px $py $row]
    }
  }
  return [list $best_distance {*}$best]
}

proc within_reach { x y groups limit } {
  foreach group $groups {
    lassign $group gx gy
    if { hypot($gx - $x, $gy - $y) <= $limit } {
      return 1
    }
  }
  return 0
}

# GRID
set core [$block getCoreArea]
set groups {}
for {set gy [expr { [$core yMin] + $pitch / 2 }]} {$gy < [$core yMax]} {set gy [expr { $gy + $pitch }]} {
  for {set gx [expr { [$core xMin] + $pitch / 2 }]} {$gx < [$core xMax]} {set gx [expr { $gx + $pitch }]} {
    lassign [nearest_row_point $gx $gy] distance px py row
    if { $distance <= $snap_limit && ![within_reach $px $py $groups $snap_limit] } {
      lappend groups [list $px $py $row]
    }
  }
}
set grid_groups [llength $groups]

# CELLS OUT OF REACH
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { ![within_reach $x $y $groups $reach] } {
    lassign [nearest_row_point $x $y] distance px py row
    lappend groups [list $px $py $row]
  }
}

# ROWS OUT OF REACH
# Repair and the tree place cells after this step, anywhere on the rows, so
# every row is sampled too: a point further than the reach from every group
# gets a group of its own.
set step [expr { 4 * $dbu }]
foreach row $::spare_rows {
  lassign $row x0 y0 x1 y1
  set y [expr { ($y0 + $y1) / 2 }]
  for {set x [expr { $x0 + $::spare_min_width / 2 }]} {$x <= $x1 - $::spare_min_width / 2} {incr x $step} {
    if { ![within_reach $x $y $groups $reach] } {
      lappend groups [list $x $y]
    }
  }
}

# ROWS OF A GROUP
# The rows that hold the point's x within a few microns, nearest first,
# alternating above and below. A row across a macro is not taken.
proc group_rows { x y } {
  set above {}
  set below {}
  set span [expr { 4 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1
    if { $x0 <= $x && $x <= $x1 && abs(($y0 + $y1) / 2 - $y) <= $span } {
      if { $y0 >= $y } {
        lappend above $row
      } elseif { $y1 <= $y } {
        set below [linsert $below 0 $row]
      } else {
        set above [linsert $above 0 $row]
      }
    }
  }
  set order {}
  for {set i 0} {$i < max([llength $above], [llength $below])} {incr i} {
    if { $i < [llength $above] } { lappend order [lindex $above $i] }
    if { $i < [llength $below] } { lappend order [lindex $below $i] }
  }
  return $order
}

# INSERTION
# Spares and tie cells are dont_touch, the spare flops excepted: the tree
# builder stops on a dont_touch flop, and with CLK tied low they are no sink.
set report [open $::env(REPORTS_DIR)/spares.txt w]
set number 0
foreach group $groups {
  lassign $group gx gy
  set rows_used [group_rows $gx $gy]
  set row_index 0
  set cursor {}
  puts $report "group $number at [expr { $gx / double($dbu) }] [expr { $gy / double($dbu) }]"
  foreach {master_name kind count} $group_content {
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set name "spare_g${number}_${kind}_$k"
      set spare [odb::dbInst_create $block $master $name]
      set tie [odb::dbInst_create $block $tie_master "spare_g${number}_tie_${kind}_$k"]
      set net [odb::dbNet_create $block "spare_g${number}_${kind}_${k}_low"]
      $net setSigType SIGNAL
      [$tie findITerm L] connect $net
      foreach iterm [$spare getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $net
        }
      }

      # Next row once this one is full
      set pair_width [expr { [$master getWidth] + [$tie_master getWidth] }]
      while 1 {
        set placed_row [lindex $rows_used [expr { min($row_index, [llength $rows_used] - 1) }]]
        lassign $placed_row x0 y0 x1 y1
        set left [expr { max($x0, $gx - $::spare_half_width / 2) }]
        set right [expr { min($x1, $gx + $::spare_half_width / 2) }]
        set left [expr { $x0 + (($left - $x0 + $site_width - 1) / $site_width) * $site_width }]
        if { $cursor == {} } {
          set cursor $left
        }
        if { $cursor + $pair_width <= $right || $row_index >= [llength $rows_used] - 1 } {
          break
        }
        incr row_index
        set cursor {}
      }
      set orient [[lindex $placed_row 4] getOrient]
      foreach inst [list $spare $tie] {
        $inst setOrient $orient
        $inst setLocation $cursor $y0
        $inst setPlacementStatus PLACED
        set cursor [expr { $cursor + [[$inst getMaster] getWidth] }]
      }

      $tie setDoNotTouch 1
      if { $kind != "sdfh" } {
        $spare setDoNotTouch 1
        $net setDoNotTouch 1
      }
      puts $report "  $name $master_name"
    }
  }
  incr number
}
close $report
global_connect

utl::info FLW 112 "spare cells: $number groups ($grid_groups on the grid), [expr { $number * $group_width / double($dbu) }] um of row"
