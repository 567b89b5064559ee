set ::env(FLAT_CORNER) slow
set check clock_skew
if { [catch { source [file join [file dirname [info script]] flat_session.tcl] } error] } {
  puts "FAIL $check: cannot build the flat session ($error)"
  exit 1
}
if { [llength $unannotated] > 0 } {
  flat_fail $check "[llength $unannotated] connected drivers without parasitics, first [lrange $unannotated 0 4]"
}
set clock_name [flat_env FLAT_CLOCK core_clk]
set insertion_limit 595.0
set skew_limit 100.0

# SINKS
# Each sink's figure is its latest rising clock arrival with the SDC's derates. Clock gates are part
# of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $master] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" } {
    flat_fail $check "no clock arrival at [get_full_name $pin]"
  }
  lappend sinks [list $arrival [get_full_name $pin] $master]
}
if { [llength $sinks] == 0 } {
  flat_fail $check "no sink of $clock_name"
}
set sinks [lsort -real -index 0 $sinks]

# PER LEVEL
set levels [dict create]
foreach sink $sinks {
  dict lappend levels [level_of [lindex $sink 1]] [lindex $sink 0]
}
puts [format "  %-10s %7s %9s %9s %9s %9s" level sinks "min ps" "mean ps" "max ps" "spread"]
foreach level [lsort [dict keys $levels]] {
  set values [dict get $levels $level]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "  %-10s %7d %9.1f %9.1f %9.1f %9.1f" $level [llength $values] $low $mean $high [expr { $high - $low }]]
}

# WORST PINS
puts "Earliest sinks:"
foreach sink [lrange $sinks 0 4] {
  puts [format "  %8.1f ps  %s (%s)" {*}$sink]
}
puts "Latest sinks:"
foreach sink [lreverse [lrange $sinks end-4 end]] {
  puts [format "  %8.1f ps  %s (%s)" {*}$sink]
}

set earliest [lindex $sinks 0 0]
set latest [lindex $sinks end 0]
set skew [expr { $latest - $earliest }]
set verdict [expr { $latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL" }]
puts [format "%s %s: %s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %d sinks on %d levels at SS" \
  $verdict $check $clock_name $latest $insertion_limit $skew $skew_limit [llength $sinks] [dict size $levels]]
exit [expr { $verdict == "PASS" ? 0 : 1 }]
