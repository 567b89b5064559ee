# SCAN CHAINS AND SPARE CELLS, THEN FIXED SPARES
# The grade's repair packs the logic column, and legalization then spread spare groups over up to
# 61 um, so the spares stay where they are put.
source $::env(FLOW_DIR)/common/post_global_place.tcl

set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "Spares: $fixed cells fixed in place"
