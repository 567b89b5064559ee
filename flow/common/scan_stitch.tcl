# STITCH SCAN CHAINS BY LOCATION
# SCAN_CHAINS lists pairs of chain bit and clock. The flops of one clock are
# ordered along horizontal bands, alternating direction, and cut into equal
# runs, one for each chain of that clock.
set block [ord::get_db_block]
set band_height 5.4
set avoid_last [env_var_or_empty SCAN_AVOID_LAST]

set chain_bits [dict create]
foreach {bit clock} $::env(SCAN_CHAINS) {
  dict lappend chain_bits $clock $bit
}

proc band_order { flops band_height } {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr { int($y / ($band_height * 1000.0)) }]
    set along [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered { lindex $item 2 }]
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set stitched 0
dict for {clock bits} $chain_bits {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  set flops [band_order $flops $band_height]
  set total [llength $flops]
  set count [llength $bits]
  if { $total < $count } {
    utl::error FLW 102 "clock $clock has $total scan flops for $count chains"
  }

  for {set i 0} {$i < $count} {incr i} {
    set bit [lindex $bits $i]
    set first [expr { $i * $total / $count }]
    set last [expr { ($i + 1) * $total / $count - 1 }]
    set chain [lrange $flops $first $last]

    # A chain never ends on a synchronizer's first stage: move it up one place.
    foreach pattern $avoid_last {
      if { [string match $pattern [[lindex $chain end] getName]] } {
        set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
      }
    }

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 103 "scan port bit $bit missing in [$block getName]"
    }
    set source [$scan_in getNet]
    if { $source == "NULL" } {
      set source [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $source
    }

    foreach inst $chain {
      [$inst findITerm SI] connect $source
      set source [output_net $block $inst]
    }

    # Scan outputs come tied low from synthesis. A port buffer, the one that
    # placement added or a new one, takes the chain's end, since sign-off wants
    # a buffer at every port, and the tie cell goes.
    set port_net [$scan_out getNet]
    set buffer NULL
    if { $port_net != "NULL" } {
      foreach iterm [$port_net getITerms] {
        if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          set buffer [$iterm getInst]
        }
      }
    }
    if { $buffer == "NULL" } {
      set tied $port_net
      if { $port_net != "NULL" } {
        $scan_out disconnect
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$bit"]
      lassign [[lindex $chain end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set port_net [odb::dbNet_create $block "scan_out_$bit"]
      [$buffer findITerm Y] connect $port_net
      $scan_out connect $port_net
    } else {
      set tied [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
    }
    set input [$buffer findITerm A]
    if { $tied != "NULL" } {
      set loads 0
      foreach iterm [$tied getITerms] {
        if { [$iterm isInputSignal] } { incr loads }
      }
      if { $loads == 0 && [llength [$tied getBTerms]] == 0 } {
        foreach iterm [$tied getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    $input connect $source

    puts $report "chain $bit clock $clock length [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    incr stitched [llength $chain]
  }
}
close $report
puts "Scan stitch: $stitched flops on [expr { [llength $::env(SCAN_CHAINS)] / 2 }] chains"
