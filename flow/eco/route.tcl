# ROUTE THE CHANGED NETS ALONE
# In a session of its own, read from the patched DEF, every other net becomes a
# special net with its wires as special wires. The router then treats them as
# fixed shapes, and cannot move them while it routes the changed nets.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

set changed [dict create]
set listing [open $::env(ECO_NETS)]
while { [gets $listing name] >= 0 } {
  dict set changed $name 1
}
close $listing

# HELD NETS
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] \
        [expr { [$shape yMin] - [$box yMin] }] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 130 "ECO: $held nets held as special wiring, [dict size $changed] to route"

# ROUTING
set_thread_count $::env(ECO_THREADS)
lassign $::env(ECO_LAYERS) bottom top
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(ECO_DRC_REPORT) -verbose 1

write_def $::env(ECO_DEF_OUT)
