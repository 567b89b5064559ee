set check flat_timing
if { [catch { source [file join [file dirname [info script]] flat_session.tcl] } error] } {
  puts "FAIL $check: cannot build the flat session ($error)"
  exit 1
}
set check "flat_timing $corner"
if { [llength $unannotated] > 0 } {
  flat_fail $check "[llength $unannotated] connected drivers without parasitics, first [lrange $unannotated 0 4]"
}

# Setup at the slow corner, hold at the fast one
set delay [dict get {slow max fast min} $corner]
set kind [dict get {slow setup fast hold} $corner]

# WORST PATHS
set wns [worst_slack -$delay]
set tns [total_negative_slack -$delay]
if { $wns == "" || $wns > 1e20 } {
  flat_fail $check "no constrained path"
}
report_checks -path_delay $delay -format end -group_path_count 10

# PATHS ACROSS A PARTITION BOUNDARY
# Every such path passes a partition's port, so the search goes through those pins.
set crossing {}
foreach instance $partitions {
  foreach path_end [find_timing_paths -path_delay $delay -through [get_pins $instance/*] \
                      -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lappend crossing [list [get_property $path_end slack] $start $end]
  }
}
set crossing [lsort -real -index 0 [lsort -unique $crossing]]
puts "Worst $kind paths across a partition boundary:"
foreach path [lrange $crossing 0 9] {
  lassign $path slack start end
  puts [format "  %10.1f ps  %s (%s) -> %s (%s)" $slack $start [level_of $start] $end [level_of $end]]
}
if { [llength $partitions] > 0 && [llength $crossing] == 0 } {
  flat_fail $check "no path crosses a partition boundary"
}

set verdict [expr { $wns < 0 ? "FAIL" : "PASS" }]
puts [format "%s %s: %s WNS %.1f ps, TNS %.1f ps, worst boundary path %.1f ps, %d levels" $verdict $check \
  $kind $wns $tns [lindex $crossing 0 0] [expr { [llength $partitions] + 1 }]]
exit [expr { $verdict == "PASS" ? 0 : 1 }]
