# NETLIST EDITS ON SPARES
# The change file's lines are applied in order onto the routed database. Every
# net whose pins change loses its wires, and is listed for the router.
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set changed [dict create]
set used {}

proc find_iterm { block inst_name pin } {
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 120 "change file: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 121 "change file: $inst_name has no pin $pin"
  }
  return $iterm
}

set changes [open $::env(ECO_CHANGES)]
set line_number 0
while { [gets $changes line] >= 0 } {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if { $line eq "" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    use {
      # use SPARE as ROLE
      lassign $words - spare - role
      set inst [$block findInst $spare]
      if { $inst == "NULL" || ![string match spare_* $spare] } {
        utl::error FLW 122 "change file line $line_number: $spare is no spare cell"
      }
      lappend used $spare
      $inst setDoNotTouch 0
    }
    net {
      # net NAME
      set name [lindex $words 1]
      if { [$block findNet $name] != "NULL" } {
        utl::error FLW 123 "change file line $line_number: net $name exists"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set changed $name 1
    }
    disconnect {
      # disconnect INST PIN
      set iterm [find_iterm $block [lindex $words 1] [lindex $words 2]]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        utl::error FLW 124 "change file line $line_number: [lindex $words 1]/[lindex $words 2] is not connected"
      }
      $net setDoNotTouch 0
      dict set changed [$net getName] 1
      $iterm disconnect
    }
    connect {
      # connect INST PIN NET
      set iterm [find_iterm $block [lindex $words 1] [lindex $words 2]]
      if { [$iterm getNet] != "NULL" } {
        utl::error FLW 125 "change file line $line_number: [lindex $words 1]/[lindex $words 2] is still connected"
      }
      set net [$block findNet [lindex $words 3]]
      if { $net == "NULL" } {
        utl::error FLW 126 "change file line $line_number: no net [lindex $words 3]"
      }
      $iterm connect $net
      dict set changed [$net getName] 1
    }
    default {
      utl::error FLW 127 "change file line $line_number: unknown edit '[lindex $words 0]'"
    }
  }
}
close $changes

# Wires of the changed nets, counted by layer as they go
set removed [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set listing [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        set layer [expr { $via == "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName] }]
        dict incr removed "via above $layer"
      } else {
        dict incr removed [[$shape getTechLayer] getName]
      }
    }
    odb::dbWire_destroy $wire
  }
  puts $listing $name
}
close $listing
set summary [open $::env(ECO_LAYERS_OUT) w]
dict for {layer count} $removed {
  puts $summary "removed $layer $count"
}
close $summary

write_def $::env(ECO_DEF_OUT)
utl::info FLW 128 "ECO: [llength $used] spares taken, [dict size $changed] nets to route"
