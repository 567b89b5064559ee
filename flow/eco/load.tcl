# ECO DATABASE
# The spliced DEF becomes the database of the routed stage, as the fill stage would write it.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
write_db $::env(ECO_DB_OUT)

# New wiring of the changed nets by layer, beside what the edits removed
set block [ord::get_db_block]
set added [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set listing [open $::env(ECO_NETS)]
while { [gets $listing name] >= 0 } {
  set wire [[$block findNet $name] getWire]
  if { $wire == "NULL" } {
    continue
  }
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      set layer [expr { $via == "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName] }]
      dict incr added "via above $layer"
    } else {
      dict incr added [[$shape getTechLayer] getName]
    }
  }
}
close $listing
set summary [open $::env(ECO_LAYERS_OUT) a]
dict for {layer count} $added {
  puts $summary "added $layer $count"
}
close $summary
