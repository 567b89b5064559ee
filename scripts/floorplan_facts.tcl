# JSON
proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_array { args } { return "\[[join $args ,]\]" }
proc json_object { args } {
  set fields {}
  foreach {key value} $args { lappend fields "[json_string $key]:$value" }
  return "{[join $fields ,]}"
}

if { [info exists ::env(FACTS_DB)] && $::env(FACTS_DB) != "" } {
  read_db $::env(FACTS_DB)
} else {
  foreach lef $::env(FACTS_LEFS) { read_lef $lef }
  read_def $::env(FACTS_DEF)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um { value } { return [format %.4f [expr { double($value) / $::dbu }]] }
proc box { rect } {
  return [json_array [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# INSTANCES
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if { [$master isBlock] } {
    lappend macros [json_object name [json_string [$inst getName]] \
      master [json_string [$master getName]] orient [json_string [$inst getOrient]] \
      status [json_string [$inst getPlacementStatus]] box [box [$inst getBBox]]]
    continue
  }
  lassign [$inst getLocation] x y
  set entry [json_array [json_string [$master getName]] \
    [json_string $kind] [um $x] [um $y] [um [$master getWidth]] [um [$master getHeight]] \
    [json_string [$inst getPlacementStatus]] [json_string [$inst getName]]]
  lappend cells $entry
}

# ROWS
set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}

# PINS
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pins [json_object name [json_string [$bterm getName]] \
        layer [json_string [[$shape getTechLayer] getName]] box [box $shape]]
    }
  }
}

# SCAN CHAINS
# Each chain is walked from its scan input through SI and QN to the scan
# output, across any buffers and inverters that repair put on it.
proc next_on_chain { net { depth 0 } } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } { return [list flop [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } { return [list port [$bterm getName]] }
  }
  if { $depth > 8 } { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          set found [next_on_chain [$out getNet] [expr { $depth + 1 }]]
          if { $found != {} } { return $found }
        }
      }
    }
  }
  return {}
}
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] } { continue }
  set net [$bterm getNet]
  set length 0
  set names {}
  set end ""
  set steps 0
  while { $net != "NULL" && [incr steps] < 200000 } {
    lassign [next_on_chain $net] kind item
    if { $kind == "flop" } {
      lappend names [json_string [$item getName]]
      incr length
      set net [[$item findITerm QN] getNet]
    } else {
      if { $kind == "port" } { set end $item }
      break
    }
  }
  lappend chains [json_object bit $bit length $length end [json_string $end] \
    flops [json_array {*}$names]]
}

# SUPPLY AND ROUTING LAYERS
set supply_layers {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if { $layer != "NULL" } { lappend supply_layers [$layer getName] }
    }
  }
}
set out [open $::env(FACTS_JSON) w]
puts $out [json_object \
  design [json_string [$block getName]] \
  die [box [$block getDieArea]] \
  core [box [$block getCoreArea]] \
  macros [json_array {*}$macros] \
  cells [json_array {*}$cells] \
  rows [json_array {*}$rows] \
  pins [json_array {*}$pins] \
  chains [json_array {*}$chains] \
  supply_layers [json_array {*}[lmap l [lsort -unique $supply_layers] { json_string $l }]]]
close $out
