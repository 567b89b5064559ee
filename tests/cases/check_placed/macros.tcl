read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
  }
}
set macros [lsort -integer -index 0 [lsort -index 1 $macros]]
lassign [lmap entry $macros { lindex $entry 2 }] west loose raised moved

# The macros are FIRM, which the database refuses to move.
foreach inst [list $west $raised $moved] {
  $inst setPlacementStatus PLACED
}

# OUTSIDE THE CORE
lassign [$west getLocation] x y
$west setLocation [expr { $x - 2000 }] $y
puts "west [$west getName]"

# NOT FIXED
$loose setPlacementStatus PLACED
puts "loose [$loose getName]"

# OFF THE TRACKS
# One database unit up puts every pin between two tracks.
lassign [$raised getLocation] x y
$raised setLocation $x [expr { $y + 1 }]
puts "raised [$raised getName]"

# OVERLAP
# The moved macro keeps the track grid, 5 um east of the raised one.
$moved setLocation [expr { $x + 5000 }] $y
puts "moved [$moved getName]"

foreach inst [list $west $raised $moved] {
  $inst setPlacementStatus FIRM
}

write_db $::env(DAMAGE_OUT)
