# REPEATERS IN S FOR WIRES BETWEEN H1 AND H2
# Wires between the west units (ingress stage, configuration unit) and the
# east units (merger, report FIFO) run through S, since nothing crosses the
# hub. The placer weighs them as if they crossed it, so a register that takes
# data on one side and feeds the other landed on either: a merger register
# beside the configuration unit put a 450 um detour into a path with logic
# (-224 ps). A fixed repeater in S below the hub on each such wire shows the
# placer and the router the way, so each end stays with its own unit.
set block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "pme_hub" } { set hub_box [$inst getBBox] }
}

proc unit_side { inst } {
  set name [$inst getName]
  foreach unit {u_ingress u_config} { if { [string match "$unit.*" $name] } { return west } }
  foreach unit {u_merger u_report_fifo} { if { [string match "$unit.*" $name] } { return east } }
  return ""
}

# Synthesis names registers after their unit but not the inverters and
# buffers next to them, so the side is looked for through those.
proc is_repeater { inst } { return [regexp {^(BUF|INV)} [[$inst getMaster] getName]] }

proc driver_side { inst } {
  for {set depth 0} {$depth < 4} {incr depth} {
    set side [unit_side $inst]
    if { $side != "" || ![is_repeater $inst] } { return $side }
    set next ""
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } { continue }
      foreach source [[$iterm getNet] getITerms] {
        if { [$source isOutputSignal] } { set next [$source getInst] }
      }
    }
    if { $next == "" } { return "" }
    set inst $next
  }
  return ""
}

proc load_side { inst { depth 0 } } {
  set side [unit_side $inst]
  if { $side != "" || ![is_repeater $inst] || $depth >= 4 } { return $side }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } { continue }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] } {
        set side [load_side [$load getInst] [expr { $depth + 1 }]]
        if { $side != "" } { return $side }
      }
    }
  }
  return ""
}

# WIRES THAT CROSS
set crossing {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } { continue }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] } else { lappend loads $iterm }
  }
  if { $driver == "" || [set from [driver_side $driver]] == "" } { continue }
  set far {}
  foreach iterm $loads {
    set to [load_side [$iterm getInst]]
    if { $to != "" && $to != $from } { lappend far $iterm }
  }
  if { [llength $far] > 0 } { lappend crossing [list $net $far] }
}

# FREE PLACES BELOW THE HUB
# Rows of S under the hub, each filled from the west, clear of the taps.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [$hub_box yMin] && [$box xMin] <= [$hub_box xMin] && [$box xMax] >= [$hub_box xMax] } {
    lappend rows $row
  }
}
set width [$repeater_master getWidth]
set places {}
foreach row $rows {
  set y [[$row getBBox] yMin]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box yMin] == $y } { lappend taken [list [$box xMin] [$box xMax]] }
  }
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr { $origin + (([$hub_box xMin] - $origin) / $site + 2) * $site }]
  while { $x + $width < [$hub_box xMax] } {
    set clear 1
    foreach span $taken {
      if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } { set clear 0 }
    }
    if { $clear } { lappend places [list $x $y [$row getOrient]] }
    set x [expr { $x + ($clear ? 4 : 1) * $site }]
  }
}
if { [llength $places] < [llength $crossing] } {
  utl::error FLW 150 "[llength $crossing] repeaters for [llength $places] places below the hub"
}

# REPEATERS
# Spread evenly over the free places, so that each wire keeps its own track.
set step [expr { [llength $places] / max([llength $crossing], 1) }]
set index 0
foreach item $crossing {
  lassign $item net far
  lassign [lindex $places [expr { $index * $step }]] x y orient
  set repeater [odb::dbInst_create $block $repeater_master "s_repeater_$index"]
  $repeater setOrient $orient
  $repeater setLocation $x $y
  $repeater setPlacementStatus FIRM
  set output [odb::dbNet_create $block "s_repeater_${index}_net"]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  $repeater setDoNotTouch 1
  incr index
}
puts "Repeaters: [llength $crossing] wires between H1 and H2 held to S"
