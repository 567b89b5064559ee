# TIMING REPORT OF A SAVED STAGE
# REPORT_STAGE names the database: placed designs are timed with ideal
# clocks and estimated wires, later ones with the tree and, once routed,
# with extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if { ![string match 3_* $stage] } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}
if { [string match 6_* $stage] || [string match 5_2* $stage] } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
foreach corner $::env(CORNERS) {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set tns [total_negative_slack -corner $corner -max]
  puts $report [format "%s setup_wns_ps %.1f setup_tns_ps %.1f setup_worst_slack_ps %.1f hold_worst_slack_ps %.1f" \
    $corner [expr { min($setup, 0) }] $tns $setup $hold]
}

# LANE LOOP
# Table SRAM back to a table's address pins, the one-cycle loop of the slice
set tables [get_cells -quiet *u_table_*]
if { [llength $tables] > 0 } {
  foreach corner $::env(CORNERS) {
    set worst {}
    foreach path [find_timing_paths -from $tables -to $tables -path_delay max -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } { set worst $slack }
    }
    if { $worst != "" } {
      puts $report [format "%s lane_loop_worst_slack_ps %.1f" $corner $worst]
    }
  }
}

# CLOCK ARRIVALS AT THE REGISTERS
# Rising edge at the slow corner, registers and SRAMs; clock gates left out.
if { ![string match 3_* $stage] } {
  source $::env(FLOW_DIR)/common/clock_arrival.tcl
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      if { [string match ICG* [get_property $cell ref_name]] } { continue }
      if { [get_property $cell is_macro] && ![string match fakeram* [get_property $cell ref_name]] } { continue }
      lappend arrivals [clock_arrival $pin $name]
    }
    if { [llength $arrivals] == 0 } { continue }
    set arrivals [lsort -real $arrivals]
    puts $report [format "%s sinks %d insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" $name \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]]
  }

  # Hardened partitions: their clock pin plus the tree inside, from the view
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [$inst findITerm core_clk] == "NULL" } { continue }
    set pin [$inst getName]/core_clk
    set arrival [clock_arrival $pin]
    set inside [view_insertion [$master getName]]
    puts $report [format "core_clk partition %s pin_ps %.1f inside_ps %.1f registers_ps %.1f" \
      [$inst getName] $arrival $inside [expr { $arrival + $inside }]]
  }
}
close $report

# WORST PATHS
report_checks -corner slow -path_delay max -group_path_count 8 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_checks -corner fast -path_delay min -digits 1
