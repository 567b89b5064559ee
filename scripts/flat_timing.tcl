set check flat_timing
if { [catch { source [file join [file dirname [info script]] flat_session.tcl] } error] } {
  puts "FAIL $check: cannot build the flat session ($error)"
  exit 1
}

# The functional group reads the functional SDC and leaves out every path from or to a scan port.
# The scan group reads the shift SDC, since that mode alone times the scan ports, and keeps only them.
set group [flat_env FLAT_GROUP functional]
if { $group ni {functional scan} } {
  flat_fail $check "FLAT_GROUP is $group, not functional or scan"
}
set check "flat_timing $corner $group"
if { [llength $unannotated] > 0 } {
  flat_fail $check "[llength $unannotated] connected drivers without parasitics, first [lrange $unannotated 0 4]"
}

proc scan_port { name } {
  return [regexp {^scan_(in|out)(\[[0-9]+\])?$} $name]
}

proc path_row { path_end } {
  list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]
}

proc path_text { row } {
  lassign $row slack start end
  format "%.1f ps (%s -> %s)" $slack $start $end
}

set scan_inputs [get_ports -quiet scan_in*]
set scan_outputs [get_ports -quiet scan_out*]

# SCAN PORT PATHS IN A GROUP OF THEIR OWN
# Each path group gives its own worst path, so the functional worst is never hidden behind a scan port.
if { $scan_inputs != "" } {
  group_path -name scan_ports -from $scan_inputs
}
if { $scan_outputs != "" } {
  group_path -name scan_ports -to $scan_outputs
}

# WORST PATHS
set worst {}
foreach delay {max min} {
  set kind [dict get {max setup min hold} $delay]
  set rows {}
  if { $group == "functional" } {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
      set row [path_row $path_end]
      if { ![scan_port [lindex $row 1]] && ![scan_port [lindex $row 2]] } {
        lappend rows $row
      }
    }
  } else {
    foreach {option ports} [list -from $scan_inputs -to $scan_outputs] {
      if { $ports == "" } {
        continue
      }
      foreach path_end [find_timing_paths -path_delay $delay $option $ports -group_path_count 10 \
                          -endpoint_path_count 1 -sort_by_slack] {
        lappend rows [path_row $path_end]
      }
    }
  }
  set rows [lsort -real -index 0 $rows]
  if { [llength $rows] == 0 } {
    flat_fail $check "no $kind path in the $group group"
  }
  dict set worst $kind [lindex $rows 0]
  puts "Worst $group $kind paths:"
  foreach row [lrange $rows 0 9] {
    lassign $row slack start end
    puts [format "  %10.1f ps  %s (%s) -> %s (%s)" $slack $start [level_of $start] $end [level_of $end]]
  }
}

# SCAN OUTPUTS TIMED
# Shift must time every scan output for setup and hold, or a chain end could go unchecked.
set summary ""
if { $group == "scan" } {
  set timed 0
  foreach port $scan_outputs {
    if { [find_timing_paths -path_delay max -to $port] != "" && [find_timing_paths -path_delay min -to $port] != "" } {
      incr timed
    }
  }
  if { [llength $scan_outputs] == 0 || $timed < [llength $scan_outputs] } {
    flat_fail $check "$timed of [llength $scan_outputs] scan outputs timed for setup and hold"
  }
  set summary [format "%d of %d scan outputs timed" $timed [llength $scan_outputs]]
}

# PATHS ACROSS A PARTITION BOUNDARY
# Every such path passes a partition's port, so the search goes through those pins. Setup is
# listed at the slow corner and hold at the fast one.
if { $group == "functional" } {
  set delay [dict get {slow max fast min} $corner]
  set crossing {}
  foreach instance $partitions {
    foreach path_end [find_timing_paths -path_delay $delay -through [get_pins $instance/*] \
                        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      set row [path_row $path_end]
      if { ![scan_port [lindex $row 1]] && ![scan_port [lindex $row 2]] } {
        lappend crossing $row
      }
    }
  }
  set crossing [lsort -real -index 0 [lsort -unique $crossing]]
  puts "Worst [dict get {max setup min hold} $delay] paths across a partition boundary:"
  foreach row [lrange $crossing 0 9] {
    lassign $row slack start end
    puts [format "  %10.1f ps  %s (%s) -> %s (%s)" $slack $start [level_of $start] $end [level_of $end]]
  }
  if { [llength $partitions] > 0 && [llength $crossing] == 0 } {
    flat_fail $check "no path crosses a partition boundary"
  }
  set summary [format "setup TNS %.1f ps, %d levels" [total_negative_slack -max] [expr { [llength $partitions] + 1 }]]
  if { [llength $crossing] > 0 } {
    set summary [format "worst boundary path %.1f ps, %s" [lindex $crossing 0 0] $summary]
  }
}

set setup [dict get $worst setup]
set hold [dict get $worst hold]
set verdict [expr { [lindex $setup 0] < 0 || [lindex $hold 0] < 0 ? "FAIL" : "PASS" }]
puts "$verdict $check: setup WNS [path_text $setup], hold WNS [path_text $hold], $summary"
exit [expr { $verdict == "PASS" ? 0 : 1 }]
