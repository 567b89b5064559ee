read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# CLOCK PIN
# The first register by name loses its clock net.
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    lappend registers [list [$inst getName] $inst]
  }
}
set register [lindex [lsort -index 0 $registers] 0 1]
[$register findITerm CLK] disconnect
puts "unclocked [$register getName]"

write_db $::env(DAMAGE_OUT)
