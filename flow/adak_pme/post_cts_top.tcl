# TIMING WITH THE BUILT TREE
# Port budgets follow the tree's mean arrival, so the SDC is read again now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/clock_arrival.tcl
set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster $::chain_cell]

proc arrival { pin } {
  return [clock_arrival $pin]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Clock pins of the top's registers on a leaf net's tree, by side
proc register_arrivals { side } {
  set values {}
  foreach pin [get_pins -of_objects [all_registers -cells -clock core_clk] -filter "direction==input"] {
    set name [get_full_name $pin]
    if { ![regexp {/CLK$} $name] } { continue }
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if { $inst == "NULL" || [[$inst getMaster] isBlock] } { continue }
    lassign [$inst getLocation] x y
    if { ($side == "west") == ([ord::dbu_to_microns $x] < $::split_x) } {
      lappend values [clock_arrival $pin]
    }
  }
  return $values
}

# Puts buffers ahead of 'head' until the pin's arrival reaches the target,
# each next to the last; returns the number added.
proc lengthen_branch { head pin target { clock core_clk } } {
  set block [ord::get_db_block]
  set added 0
  while { [clock_arrival $pin $clock] < $target - 8.0 && $added < 40 } {
    set inst [$block findInst $head]
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    set name "${head}_delay_[incr added]"
    set buffer [odb::dbInst_create $block $::chain_master_object $name]
    $buffer setLocation $x [expr { $y + 270 }]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    set head $name
    estimate_parasitics -placement
  }
  return $added
}
set ::chain_master_object $chain_master

set hub [lindex [get_cells -filter "ref_name==pme_hub"] 0]
set slices [get_cells -filter "ref_name==pme_slice"]
set hub_box [[$block findInst [get_full_name $hub]] getBBox]
set ::split_x [ord::dbu_to_microns [expr { ([$hub_box xMin] + [$hub_box xMax]) / 2 }]]
set slice_insertion [view_insertion pme_slice]
set hub_insertion [view_insertion pme_hub]

# SLICE REGISTERS
set slice_sinks {}
foreach slice $slices {
  lappend slice_sinks [expr { [arrival [get_full_name $slice]/core_clk] + $slice_insertion }]
}
set target [mean $slice_sinks]
puts [format "Clock: slice registers at %.1f ps (pins plus %.1f ps inside)" $target $slice_insertion]

# HUB BRANCH
set hub_pin [get_full_name $hub]/core_clk
set added [lengthen_branch clock_hub_1 $hub_pin [expr { $target - $hub_insertion }]]
puts [format "Clock: hub branch %d buffers longer, hub registers at %.1f ps" $added \
  [expr { [arrival $hub_pin] + $hub_insertion }]]

# Clock pins of the registers below a net, through the tree's buffers
proc registers_below { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
      lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif { [[$inst getMaster] isSequential] } {
      lappend pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Starts a branch from 'tap' at a strong buffer beside the tap's driver,
# which drives the wire to 'inst' and takes over its clock pin 'pin', and
# lengthens it ahead of that buffer until the pin reaches 'target'.
proc branch_from_tap { name tap inst pin target } {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  foreach source [$tap getITerms] {
    if { [$source isOutputSignal] } { lassign [[$source getInst] getLocation] x y }
  }
  set head [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell_name] $name]
  $head setLocation $x [expr { $y + 270 }]
  $head setPlacementStatus PLACED
  [$head findITerm A] connect $tap
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$head findITerm Y] connect $net
  $iterm connect $net
  estimate_parasitics -placement
  return [lengthen_branch $name [string map {\\ ""} [$inst getName]]/$pin $target]
}

# GATED BRANCHES
# A clock gate's registers sit below its own small tree, which the tree
# builder does not balance against the leaf it hangs on; they came 80 ps
# after the other registers. Each gate gets its own branch from the tap on
# its side, short enough that its registers land with the rest.
set taps [dict create west [$block findNet $::west_tap_net] east [$block findNet $::east_tap_net]]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } { lappend gates $inst }
}
set index 0
foreach gate $gates {
  set gate_pin [string map {\\ ""} [$gate getName]]/CLK
  set below [registers_below [[$gate findITerm GCLK] getNet]]
  if { [llength $below] == 0 } { continue }
  set offset [expr { [mean [lmap pin $below { arrival $pin }]] - [arrival $gate_pin] }]
  lassign [$gate getLocation] x y
  set side [expr { [ord::dbu_to_microns $x] < $::split_x ? "west" : "east" }]
  set added [branch_from_tap clock_gate_[incr index] [dict get $taps $side] $gate CLK \
    [expr { $target - $offset }]]
  puts [format "Clock: gate %s on its own branch of %d buffers, registers at %.1f ps" \
    [$gate getName] $added [mean [lmap pin $below { arrival $pin }]]]
}

# TOP REGISTER BRANCHES
# A side whose tree came out later than the slices takes its chain from an
# earlier stage of the trunk, then lengthens it.
foreach side {west east} {
  set head_pin clock_${side}_leaf_1/A
  set head [$block findInst clock_${side}_leaf_1]
  set below [registers_below [$block findNet clock_${side}_leaf_1_net]]
  for {set step 0} {$step < 3} {incr step} {
    if { [mean [lmap pin $below { arrival $pin }]] <= $target + 8.0 } { break }
    set source ""
    foreach iterm [[[$head findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } { set source [$iterm getInst] }
    }
    set earlier [[$source findITerm A] getNet]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $earlier
    estimate_parasitics -placement
    puts "Clock: $side registers taken from [$earlier getName]"
  }
  set offset [expr { [mean [lmap pin $below { arrival $pin }]] - [arrival $head_pin] }]
  set added [lengthen_branch clock_${side}_leaf_1 $head_pin [expr { $target - $offset }]]
  puts [format "Clock: %s registers %d buffers later, mean %.1f ps" $side $added \
    [mean [lmap pin $below { arrival $pin }]]]
}

# IN_READY BRANCH
# The in_ready flop leaves the register tree for a branch of its own from
# the west tap. It aims at 465 ps, no later than the 473 ps that in_ready's
# output budget allows counted from the clock port, and no earlier than
# 90 ps before the latest sink, which keeps the flat skew.
set net [[$block findBTerm in_ready] getNet]
set flop ""
while { $flop == "" } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  if { $driver == "" } { utl::error FLW 141 "no register drives in_ready" }
  if { [[$driver getMaster] isSequential] } {
    set flop $driver
  } else {
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } { set net [$iterm getNet] }
    }
  }
}
set ready_flop [string map {\\ ""} [$flop getName]]
set latest 0.0
foreach value [concat $slice_sinks [register_arrivals west] [register_arrivals east]] {
  set latest [expr { max($latest, $value) }]
}
set ready_target [expr { min(473.0, max(465.0, $latest - 90.0)) }]
# A grade with a shorter period keeps the flop at its registers' mean instead, inside sign-off's
# window of 5% of the period around it.
if { [info exists ::env(READY_AT_MEAN)] && $::env(READY_AT_MEAN) } {
  set ready_target [mean [concat [register_arrivals west] [register_arrivals east]]]
}
set added [branch_from_tap clock_ready_1 [dict get $taps west] $flop CLK $ready_target]
puts [format "Clock: in_ready flop at %.1f ps (aim %.1f), latest sink %.1f ps" \
  [arrival $ready_flop/CLK] $ready_target $latest]

# FAB_CLK TREE
# In shift mode both clock pins carry scan_clk, whose port budgets count from
# the mean of all its registers, and fab_clk's own tree ended about 380 ps
# before core_clk's: the fab_clk chain's scan output then missed hold. A
# delay chain at the tree's root, next to its pin, lets the fab_clk registers
# land with the core_clk ones; their own port budgets follow their mean.
set fab_net [[$block findBTerm fab_clk] getNet]
set loads [$fab_net getITerms]
set fab_pin [[lindex [[$block findBTerm fab_clk] getBPins] 0] getBBox]
set head [odb::dbInst_create $block $chain_master clock_fab_1]
$head setLocation [expr { [$fab_pin xMin] - 2000 }] [$fab_pin yMin]
$head setPlacementStatus PLACED
set fab_root [odb::dbNet_create $block clock_fab_1_net]
$fab_root setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $fab_root
}
[$head findITerm A] connect $fab_net
[$head findITerm Y] connect $fab_root
estimate_parasitics -placement
set fab_registers [lmap pin [all_registers -clock fab_clk -clock_pins -edge_triggered] { get_full_name $pin }]
set offset [expr { [mean [lmap pin $fab_registers { clock_arrival $pin fab_clk }]] - [clock_arrival clock_fab_1/A fab_clk] }]
set added [lengthen_branch clock_fab_1 clock_fab_1/A [expr { $target - $offset }] fab_clk]
puts [format "Clock: fab_clk root %d buffers longer, registers at %.1f ps" $added \
  [mean [lmap pin $fab_registers { clock_arrival $pin fab_clk }]]]

# REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
