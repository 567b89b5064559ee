read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# CELL POWER PIN
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    lappend cells [list [$inst getName] $inst]
  }
}
set cell [lindex [lsort -index 0 $cells] 0 1]
[$cell findITerm VDD] disconnect
puts "disconnected [$cell getName]/VDD"

# GROUND GRID
foreach wire [[$block findNet VSS] getSWires] {
  odb::dbSWire_destroy $wire
}

# POWER PIN OF THE BLOCK
odb::dbBTerm_destroy [$block findBTerm VDD]

write_db $::env(DAMAGE_OUT)
