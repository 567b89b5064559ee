set failures 0
set shown [dict create]

# Each fault gets a line of its own, up to 20 for each kind, and then a count of the rest.
proc fail { item text } {
  incr ::failures
  dict incr ::shown $item
  set count [dict get $::shown $item]
  if { $count <= 20 } {
    puts "FAIL $item: $text"
  }
}

proc report_hidden {} {
  dict for {item count} $::shown {
    if { $count > 20 } {
      puts "FAIL $item: [expr { $count - 20 }] more not listed"
    }
  }
}

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if { [info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" } {
  read_db $::env(CHECK_DB)
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set design [$block getName]

# QUERIES OF THE SDC
# Every object query is wrapped while the SDC is read, and each of its patterns that
# matches nothing is recorded with its file and line. Only queries written in the SDC
# text count. Queries made inside procs, such as those of the sign-off helper that the
# SDC sources, are left out, because an empty answer there is a normal outcome. Some
# programs' SDC commands make queries of their own at the top level (a -clock option
# is looked up with get_clocks -quiet), and these are told apart by the text of the
# calling frame, which is then the SDC command and not the query.
set sdc $::env(CHECK_SDC)
set queries 0
set unmatched {}
set query_commands {get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports}
namespace eval ::unwrapped {}
foreach command $query_commands {
  rename ::$command ::unwrapped::$command
  proc ::$command { args } "tailcall query_and_check $command \$args"
}

# The query itself runs quietly, since an empty answer is reported here with its place.
proc query_and_check { command arguments } {
  set result [::unwrapped::$command -quiet {*}$arguments]
  set frame [info frame -1]
  if { [info level] > 1 || ![regexp {^\s*(\S+)} [dict get $frame cmd] -> written] || $written ne $command } {
    return $result
  }
  incr ::queries
  set options {}
  set patterns {}
  for { set i 0 } { $i < [llength $arguments] } { incr i } {
    set word [lindex $arguments $i]
    if { $word in {-filter -hsc -of_objects} } {
      lappend options $word [lindex $arguments [incr i]]
    } elseif { [string match -* $word] } {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set empty {}
  if { $patterns eq {} } {
    if { $result eq {} } {
      lappend empty [join $arguments]
    }
  } else {
    foreach pattern $patterns {
      if { [::unwrapped::$command {*}$options -quiet [list $pattern]] eq {} } {
        lappend empty $pattern
      }
    }
  }
  if { $empty ne {} } {
    lappend ::unmatched [list [sdc_place $frame] $command $empty]
  }
  return $result
}

# File and line of an SDC command; a command that read_sdc evaluates on its own is
# found by its text in the file.
proc sdc_place { frame } {
  if { [dict exists $frame file] } {
    return "[file tail [dict get $frame file]]:[dict get $frame line]"
  }
  set text [lindex [split [string trim [dict get $frame cmd]] \n] 0]
  set stream [open $::sdc]
  set lines [split [read $stream] \n]
  close $stream
  set number [lsearch -glob $lines "*[string map {* \\* ? \\? [ \\[ ] \\] \\ \\\\} $text]*"]
  if { $number < 0 } {
    return [file tail $::sdc]
  }
  return "[file tail $::sdc]:[expr { $number + 1 }]"
}

# A name given without a query that matches nothing is only warned about, so every
# warning printed while the SDC is read counts as a fault. Some programs return an
# error of the read as its result instead of raising it.
set read_text ""
set stopped [catch { with_output_to_variable read_text [list read_sdc $sdc] } result]
puts -nonewline $read_text
if { $stopped || $result ne "" } {
  fail sdc "reading [file tail $sdc] stopped: $result"
}
foreach line [split $read_text \n] {
  if { [regexp {^\[(WARNING|ERROR)|^(Warning|Error):} $line] } {
    fail sdc "[file tail $sdc] read with: $line"
  }
}
foreach command $query_commands {
  rename ::$command {}
  rename ::unwrapped::$command ::$command
}
foreach entry $unmatched {
  lassign $entry place command patterns
  fail sdc "$place $command matches nothing for [join $patterns {, }]"
}

# TIMING ENDPOINTS
# check_setup prints a count for each kind of fault and then the pins, indented. It
# returns a number, or where the capture catches an error, the error's message.
proc setup_faults { option } {
  set text ""
  if { [catch { with_output_to_variable text [list check_setup -verbose $option] } result]
       || ($result ne "" && ![string is integer -strict $result]) } {
    fail timing "check_setup $option stopped: $result"
  }
  set count 0
  set names {}
  foreach line [split $text \n] {
    if { [regexp {^\s+(\S.*)$} $line -> name] } {
      lappend names $name
    } elseif { [regexp {(\d+)} $line -> number] } {
      incr count $number
    } elseif { [string trim $line] ne "" } {
      fail timing "check_setup $option printed an unexpected line: $line"
    }
  }
  if { $count != [llength $names] } {
    fail timing "check_setup $option counted $count but listed [llength $names]"
  }
  return $names
}

set endpoints [expr { [llength [all_registers -data_pins]] + [llength [all_outputs]] }]
set clock_pins [llength [all_registers -clock_pins]]
# Spare flip-flops are tied off and belong to no clock, so they are counted apart.
set spare_pins 0
set unconstrained [setup_faults -unconstrained_endpoints]
foreach pin $unconstrained {
  if { [string match spare_* $pin] } {
    incr spare_pins
    continue
  }
  fail timing "unconstrained endpoint $pin"
}
set unclocked [setup_faults -no_clock]
foreach pin $unclocked {
  if { [string match spare_* $pin] } {
    incr spare_pins
    continue
  }
  fail timing "unclocked register pin $pin"
}

# MACROS
# A macro must be fixed, inside the core, clear of the other macros and on the
# manufacturing grid. Its signal pins must lie on the routing tracks of their layer,
# across the layer's direction, so that the router reaches them on track.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set macro_pins 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

proc on_tracks { layer center } {
  set tracks [[ord::get_db_block] findTrackGrid $layer]
  if { $tracks eq "NULL" } {
    return 0
  }
  if { [$layer getDirection] eq "HORIZONTAL" } {
    set count [$tracks getNumGridPatternsY]
    set pattern getGridPatternY
  } else {
    set count [$tracks getNumGridPatternsX]
    set pattern getGridPatternX
  }
  for { set i 0 } { $i < $count } { incr i } {
    lassign [$tracks $pattern $i] origin lines step
    set offset [expr { $center - $origin }]
    if { $offset >= 0 && fmod($offset, $step) == 0 && $offset / $step < $lines } {
      return 1
    }
  }
  return 0
}

# Where a point of the master lies in the block, by the orientation of the instance
proc placed_point { inst x y } {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { set placed [list $x $y] }
    MX { set placed [list $x [expr { $height - $y }]] }
    MY { set placed [list [expr { $width - $x }] $y] }
    R180 { set placed [list [expr { $width - $x }] [expr { $height - $y }]] }
    R90 { set placed [list [expr { $height - $y }] $x] }
    R270 { set placed [list $y [expr { $width - $x }]] }
    MXR90 { set placed [list $y $x] }
    MYR90 { set placed [list [expr { $height - $y }] [expr { $width - $x }]] }
  }
  lassign $placed x y
  return [list [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }]]
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if { $status ni {FIRM LOCKED FIXED} } {
    fail macro "$name is $status, not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macro "$name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) reaches outside the core"
  }
  lassign [$inst getLocation] x y
  if { $grid > 0 && ($x % $grid != 0 || $y % $grid != 0) } {
    fail macro "$name origin ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the manufacturing grid"
  }
  set off_track 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr pins
    incr macro_pins
    set off_pin 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
          continue
        }
        lassign [placed_point $inst [expr { ([$shape xMin] + [$shape xMax]) / 2.0 }] \
          [expr { ([$shape yMin] + [$shape yMax]) / 2.0 }]] x y
        set center [expr { [$layer getDirection] eq "HORIZONTAL" ? $y : $x }]
        if { ![on_tracks $layer $center] } {
          set off_pin 1
        }
      }
    }
    incr off_track $off_pin
  }
  if { $off_track > 0 } {
    fail macro "$name has $off_track of $pins signal pins off the tracks of their layer"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set first [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
         && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      fail macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# CELL PLACEMENT
# The detailed placer's check covers rows, sites, overlaps and padding. Its report
# names each faulty instance by category.
set placement_report $::env(CHECK_PLACEMENT_REPORT)
file delete $placement_report
set instances [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    fail placement "[$inst getName] is not placed"
  }
}
if { [catch { check_placement -verbose -report_file_name $placement_report } message] } {
  set found 0
  if { [file exists $placement_report] } {
    set stream [open $placement_report]
    set text [read $stream]
    close $stream
    set category ""
    foreach {match key sources} [regexp -all -inline {"([^"]+)": \{"description"|"sources": \[(.*?)\]\}} $text] {
      if { $key ne "" } {
        set category $key
        continue
      }
      set names [lmap {match name} [regexp -all -inline {"name": "([^"]*)"} $sources] { string map {\\\\ \\} $name }]
      fail placement "$category [join $names {, }]"
      incr found
    }
  }
  if { $found == 0 } {
    fail placement "check_placement failed: $message"
  }
}

# SUPPLY
# Every supply pin of every instance is on a supply net of its own kind. Every supply
# net has special wiring and a pin of the block with a shape.
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets $net
  }
}
foreach kind {POWER GROUND} {
  if { [lsearch -exact [lmap net $supply_nets { $net getSigType }] $kind] < 0 } {
    fail supply "no $kind net in $design"
  }
}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set kind [$mterm getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [[$inst findITerm [$mterm getName]] getNet]
    if { $net eq "NULL" } {
      fail supply "[$inst getName]/[$mterm getName] is unconnected"
    } elseif { [$net getSigType] ne $kind } {
      fail supply "[$inst getName]/[$mterm getName] is on [$net getName], not a $kind net"
    }
  }
}
foreach net $supply_nets {
  set shapes 0
  foreach wire [$net getSWires] {
    incr shapes [llength [$wire getWires]]
  }
  if { $shapes == 0 } {
    fail supply "[$net getName] has no grid wiring"
  }
  set pin_shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr pin_shapes [llength [$bpin getBoxes]]
    }
  }
  if { $pin_shapes == 0 } {
    fail supply "[$net getName] has no pin of $design"
  }
}

# VERDICT
report_hidden
set checked [list \
  "timing $endpoints endpoints and $clock_pins register clock pins, $spare_pins pins of spare flops" \
  "sdc $queries queries" \
  "macro [llength $macros] macros with $macro_pins signal pins" \
  "placement $instances instances" \
  "supply $supply_pins pins on [llength $supply_nets] nets"]
if { $failures > 0 } {
  set counts [lmap item {timing sdc macro placement supply} {
    set count 0
    if { [dict exists $shown $item] } {
      set count [dict get $shown $item]
    }
    list $item $count
  }]
  puts "FAIL $design: $failures faults ([join $counts {, }]) in [join $checked {, }]"
  exit 1
}
puts "PASS $design: [join $checked {, }]"
