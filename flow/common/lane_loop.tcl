# LANE LOOP OF A SAVED STAGE
# Each lane's worst path from its table SRAMs back to their own address pins, at the slow
# corner. The loop closes in one cycle, so this path is the slice's known risk.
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

# Lane names carry brackets, so the tables are grouped here rather than found by pattern.
set tables_of [dict create]
foreach cell [get_cells -hierarchical *u_table_*] {
  if { [string match fakeram* [get_property $cell ref_name]] && [regexp {^(.*u_lane)\.u_table_} [get_name $cell] -> lane] } {
    dict lappend tables_of $lane $cell
  }
}
set lanes [dict keys $tables_of]
if { [llength $lanes] == 0 } {
  error "no lane table SRAMs found"
}

set report [open $::env(REPORTS_DIR)/${stage}_lane_loop.txt w]
foreach lane [lsort $lanes] {
  set tables [dict get $tables_of $lane]
  if { [llength $tables] != 2 } {
    error "$lane has [llength $tables] table SRAMs"
  }
  set address [get_pins -of_objects $tables -filter "name =~ addr_in*"]
  set paths [find_timing_paths -from $tables -to $address -corner slow -path_delay max]
  if { [llength $paths] == 0 } {
    error "no loop path in $lane"
  }
  set path [lindex $paths 0]
  puts $report [format "%s loop_slack_ps %.1f arrival_ps %.1f endpoint %s" $lane \
    [get_property $path slack] [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -from [concat {*}[dict values $tables_of]] -corner slow -path_delay max \
  -fields {fanout cap slew} -digits 1
