# CORE_CLK TRUNK
# The trunk runs from the core_clk pin at the southwest corner east along S
# to a split below the hub's middle, where the hub branch leaves. Two legs of
# equal length run west and east along S to V1 and V2 and up them to taps
# level with H1 and H2. Each tap drives the clock pins of the two slices
# beside it and a delay chain to the leaf net of the top registers on its
# side, which the tree builder then fans out. post_cts_top.tcl sets the
# lengths of the hub branch and the register chains from the timing.
set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_cell_name BUFx12f_ASAP7_75t_L
set trunk_cell [$db findMaster $::trunk_cell_name]
set ::chain_cell BUFx2_ASAP7_75t_L
set stage_length 62.0

proc microns { value } { return [ord::dbu_to_microns $value] }

proc instances_of { master } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master } { dict set found [$inst getName] $inst }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

# A buffer at (x, y) driven from 'input', with a new clock net at its output
proc add_clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffers every stage_length along a straight run, the last one at the end
proc add_run { prefix master x0 y0 x1 y1 input stage_length } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set stages [expr { max(1, int(ceil($length / $stage_length))) }]
  set net $input
  for {set i 1} {$i <= $stages} {incr i} {
    set x [expr { $x0 + ($x1 - $x0) * $i / double($stages) }]
    set y [expr { $y0 + ($y1 - $y0) * $i / double($stages) }]
    set net [add_clock_buffer "${prefix}_$i" $master $x $y $net]
  }
  return $net
}

# GEOMETRY FROM THE PLACED PARTITIONS
set slices [instances_of pme_slice]
set hub [lindex [instances_of pme_hub] 0]
set hub_box [$hub getBBox]
set slice_box [[lindex $slices 0] getBBox]
set upper_box [[lindex $slices 1] getBBox]
set east_box [[lindex $slices 2] getBBox]
set split_x [expr { ([microns [$hub_box xMin]] + [microns [$hub_box xMax]]) / 2 }]
set s_y [expr { [microns [$slice_box yMin]] / 2 }]
set v1_x [expr { ([microns [$slice_box xMax]] + [microns [$hub_box xMin]]) / 2 }]
set v2_x [expr { ([microns [$hub_box xMax]] + [microns [$east_box xMin]]) / 2 }]
set tap_y [expr { ([microns [$slice_box yMax]] + [microns [$upper_box yMin]]) / 2 }]

# SINKS OF CORE_CLK
# Partition clock pins, register clock pins and clock gates, sorted by side.
set clock_net [[$block findBTerm core_clk] getNet]
set west_sinks {}
set east_sinks {}
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lappend partition_pins $iterm
    continue
  }
  lassign [$inst getLocation] x y
  if { [microns $x] < $split_x } { lappend west_sinks $iterm } else { lappend east_sinks $iterm }
}
foreach iterm [concat $partition_pins $west_sinks $east_sinks] {
  $iterm disconnect
}

# TRUNK ALONG S
set core_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [$core_pin xMin]]
set root [add_clock_buffer clock_root $trunk_cell [expr { $pin_x + 1.0 }] $s_y $clock_net]
set split [add_run clock_south $trunk_cell [expr { $pin_x + 1.0 }] $s_y $split_x $s_y $root $stage_length]

# LEGS TO THE TAPS
# Both legs run the same length, so the taps are matched by construction.
set west_tap [add_run clock_west $trunk_cell $split_x $s_y $v1_x $s_y $split $stage_length]
set west_tap [add_run clock_v1 $trunk_cell $v1_x $s_y $v1_x $tap_y $west_tap $stage_length]
set east_tap [add_run clock_east $trunk_cell $split_x $s_y $v2_x $s_y $split $stage_length]
set east_tap [add_run clock_v2 $trunk_cell $v2_x $s_y $v2_x $tap_y $east_tap $stage_length]
set ::west_tap_net [$west_tap getName]
set ::east_tap_net [$east_tap getName]

# PARTITION PINS
# Slices on the taps, the hub on its own branch from the split, whose chain
# post_cts_top.tcl lengthens to match the slices.
set chain_master [$db findMaster $::chain_cell]
set hub_branch [add_clock_buffer clock_hub_1 $chain_master $split_x [expr { $s_y + 1.0 }] $split]
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  if { $inst == $hub } {
    $iterm connect $hub_branch
  } elseif { [microns [[$inst getBBox] xMin]] < $split_x } {
    $iterm connect $west_tap
  } else {
    $iterm connect $east_tap
  }
}

# REGISTER BRANCHES
# A chain from each tap to the leaf net of the registers on that side. The
# tree is built below the leaf nets and the nets behind clock gates only.
set ::register_leaves {}
foreach side {west east} tap [list $west_tap $east_tap] x [list $v1_x $v2_x] sinks [list $west_sinks $east_sinks] {
  set leaf [add_clock_buffer clock_${side}_leaf_1 $chain_master $x [expr { $tap_y + 1.0 }] $tap]
  foreach iterm $sinks {
    $iterm connect $leaf
  }
  lappend ::register_leaves [$leaf getName]
}
set tree_nets $::register_leaves
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } { lappend tree_nets [$gated getName] }
  }
}
lappend tree_nets [[[$block findBTerm fab_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets -max_skew 30]
puts "Clock: trunk to taps at x $v1_x and $v2_x, y $tap_y; trees on [llength $tree_nets] nets"

# CLOCK WIRE ESTIMATE
set_wire_rc -clock -layer M5
