read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { odb::dbInst_destroy $inst }
}
write_db $::env(DAMAGE_OUT)
