# CLOCK LEAVES
# A leaf whose sinks spread over more than 30 um (half perimeter) gets a
# stronger driver before repair. A BUFx3 on 9 flops across 40 x 47 um gave
# 63 ps of clock slew at TT, against sign-off's 60.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set limit [expr { 30 * [$block getDbUnitsPerMicron] }]
set upsized 0
foreach net [$block getNets] {
  if { ![string match clknet_leaf_* [$net getName]] } {
    continue
  }
  set driver NULL
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if { $driver == "NULL" || [llength $xs] == 0 || ![regexp {^BUFx[234]f?_} [[$driver getMaster] getName]] } {
    continue
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span > $limit } {
    $driver swapMaster $strong
    incr upsized
  }
}
puts "Clock: $upsized leaf drivers over 30 um of sinks upsized to [$strong getName]"

source $::env(FLOW_DIR)/common/post_cts.tcl
