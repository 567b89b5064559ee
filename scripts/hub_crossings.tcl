proc fail { message } {
  puts "FAIL hub crossings: $message"
  exit 1
}

if { ![file exists $::env(HUB_DB)] } { fail "no database $::env(HUB_DB)" }
read_db $::env(HUB_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_low [ord::dbu_to_microns [$die yMin]]
set die_high [ord::dbu_to_microns [$die yMax]]
set die_middle [expr { ($die_low + $die_high) / 2 }]

# CAUSES
# Matched in order against the start points' keys: a register's name without its indices
# (u_flight.entry_context), port:NAME, or macro:MASTER:PIN.
set rules {
  {clock                   {^port:core_clk$}}
  {scan/test               {^port:(scan_en|scan_in|test_mode)}}
  {"entry contexts"        {(^|\.)(entry_context|issue_context|job_data)$}}
  {"link selects"          {(^|\.)(entry_state|entry_predecessor|entry_successor|entry_youngest|dispatch_select|dispatch_match|dispatch_valid|link_[a-z_]*|issue_source)$}}
  {saves                   {(^|\.)save_taken[a-z_]*$|^port:s[0-9]+_save_}}
  {"bank write data"       {(^|\.)write_data$}}
  {"read word"             {^macro:fakeram[^:]*:rd_out|(^|\.)read_(data|word)$}}
  {"configuration forward" {(^|\.)(forward_data|slice_cfg_[a-z]+)$|config\.capture_[a-z]+$|^port:cfg_}}
  {"segment writes"        {(^|\.)wr_(data|addr|half|valid)$|intake\.(head|capture_beat|storage)$|^port:seg_data$}}
  {"job fence"             {(^|\.)(job_fence|last_save_count)$}}
  {"report counts"         {(^|\.)slice_rpt_(written|credit)$|^port:rpt_written$}}
  {"report data"           {(^|\.)ft_rpt_[a-z]+$|^port:s[0-9]+_rpt_}}
}
set causes {}
foreach rule $rules { lappend causes [lindex $rule 0] }
lappend causes other

proc rule_cause { key } {
  foreach rule $::rules {
    if { [regexp [lindex $rule 1] $key] } { return [lindex $rule 0] }
  }
  return other
}

# BANKS AND CUTS
# The banks are the block macros. Without banks on both sides of the middle there is no cut
# to measure.
set north {}
set south {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if { ($low + $high) / 2 > $die_middle } { lappend north $low } else { lappend south $high }
}
if { [llength $north] == 0 || [llength $south] == 0 } {
  fail "banks north [llength $north], south [llength $south]: the database has no bank on one side of the middle"
}
set cuts {}
if { [info exists ::env(HUB_CUTS)] && [string trim $::env(HUB_CUTS)] != "" } {
  foreach y $::env(HUB_CUTS) { lappend cuts [list given $y] }
} else {
  lappend cuts [list "lower edge of the north banks" [tcl::mathfunc::min {*}$north]]
  lappend cuts [list "upper edge of the south banks" [tcl::mathfunc::max {*}$south]]
}
foreach cut $cuts {
  set y [lindex $cut 1]
  if { ![string is double -strict $y] || $y <= $die_low || $y >= $die_high } {
    fail "cut at $y um is outside the die ($die_low to $die_high um)"
  }
}

# PIN HEIGHTS OF EACH NET
proc net_span { net } {
  set low {}
  set high {}
  foreach iterm [$net getITerms] {
    set xy [$iterm getAvgXY]
    if { [lindex $xy 0] } {
      set y [lindex $xy 2]
    } else {
      set box [[$iterm getInst] getBBox]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { $low == "" || $y < $low } { set low $y }
    if { $high == "" || $y > $high } { set high $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $low == "" || $y < $low } { set low $y }
    if { $high == "" || $y > $high } { set high $y }
  }
  return [list $low $high]
}

# START POINTS
# Back from the net's driver through combinational cells, level by level, to the first level
# that reaches a register, macro or port. The nearest level is taken because a choice's data
# register sits one gate before its output, while its select logic lies further back.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } { return [list bterm $bterm] }
  }
  return {}
}

proc key_of_inst { inst pin } {
  set master [$inst getMaster]
  if { [$master isBlock] } { return "macro:[$master getName]:[regsub {\[\d+\]$} $pin {}]" }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_.*$} $name {} name
  regsub -all {\[\d+\]} $name {} name
  return $name
}

proc start_points { net } {
  set frontier [list $net]
  set seen [dict create [$net getId] 1]
  for { set level 0 } { $level < 24 && [llength $frontier] > 0 } { incr level } {
    set found {}
    set next {}
    foreach current $frontier {
      set driver [driver_of $current]
      if { $driver == "" } { continue }
      lassign $driver kind term
      if { $kind == "bterm" } {
        lappend found "port:[regsub {\[\d+\]$} [$term getName] {}]"
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isSequential] } {
        lappend found [key_of_inst $inst [[$term getMTerm] getName]]
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input getIoType] != "INPUT" || [$input getSigType] != "SIGNAL" } { continue }
        set source [$input getNet]
        if { $source == "NULL" || [dict exists $seen [$source getId]] } { continue }
        dict set seen [$source getId] 1
        lappend next $source
      }
    }
    if { [llength $found] > 0 } { return $found }
    set frontier $next
  }
  return {}
}

proc net_cause { net } {
  if { [$net getSigType] == "CLOCK" } { return [list clock core_clk] }
  set points [start_points $net]
  if { [llength $points] == 0 } { return [list other "no driver"] }
  set tally [dict create]
  foreach point $points { dict incr tally [rule_cause $point] }
  set best other
  set most 0
  foreach cause $::causes {
    if { [dict exists $tally $cause] && [dict get $tally $cause] > $most } {
      set best $cause
      set most [dict get $tally $cause]
    }
  }
  # Name the start point met most often among those of the chosen cause
  set named [dict create]
  foreach point $points {
    if { [rule_cause $point] == $best } { dict incr named $point }
  }
  set name ""
  set most 0
  foreach point [lsort -dictionary [dict keys $named]] {
    if { [dict get $named $point] > $most } {
      set name $point
      set most [dict get $named $point]
    }
  }
  return [list $best $name]
}

# COUNT
set spans {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  set span [net_span $net]
  if { [lindex $span 0] == "" } { continue }
  lappend spans [list $net {*}$span]
}

set report [open $::env(HUB_CROSSINGS) w]
set details [open $::env(HUB_CROSSINGS).nets w]
puts $report "database $::env(HUB_DB)"
# Core less the banks, as the utilization goal counts it
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set bank_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set bank_area [expr { $bank_area + $area }]
  } elseif { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    set cell_area [expr { $cell_area + $area }]
  }
}
puts $report [format "die %.3f x %.3f um, banks %d north and %d south" \
  [ord::dbu_to_microns [$die xMax]] $die_high [llength $north] [llength $south]]
puts $report [format "core %.2f um2, banks %.2f um2, placed cells %.2f um2, utilization %.1f%%" \
  $core_area $bank_area $cell_area [expr { 100 * $cell_area / ($core_area - $bank_area) }]]
foreach cut $cuts {
  lassign $cut label y
  set dbu [ord::microns_to_dbu $y]
  set counts [dict create]
  foreach cause $causes { dict set counts $cause 0 }
  set others [dict create]
  set total 0
  foreach entry $spans {
    lassign $entry net low high
    if { !($low < $dbu && $high >= $dbu) } { continue }
    lassign [net_cause $net] cause point
    dict incr counts $cause
    incr total
    if { $cause == "other" } { dict incr others $point }
    puts $details [format "%.3f\t%s\t%s\t%s" $y $cause $point [$net getName]]
  }

  puts $report ""
  puts $report [format "cut %s, y %.3f um: %d nets" $label $y $total]
  foreach cause $causes {
    puts $report [format "  %-24s %5d" $cause [dict get $counts $cause]]
  }
  puts $report [format "  %-24s %5d" total $total]
  if { [dict size $others] > 0 } {
    puts $report "  other, by start point:"
    foreach point [lsort -dictionary [dict keys $others]] {
      puts $report [format "    %-40s %5d" $point [dict get $others $point]]
    }
  }
}
close $details
close $report
puts "PASS hub crossings: [llength $cuts] cuts written to $::env(HUB_CROSSINGS)"
