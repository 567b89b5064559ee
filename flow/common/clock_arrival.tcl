# CLOCK ARRIVAL AT A PIN
# The rising edge's arrival at the slow corner, midway between early and
# late, in ps; the pin is a name or an STA pin.
proc clock_arrival { pin { clock core_clk } } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $pin] }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    utl::error FLW 132 "no $clock arrival at [get_full_name [get_pins $pin]]"
  }
  return [expr { ($early + $late) / 2 }]
}

# PARTITION INSERTION
# The partitions' own trees from their slow timing views, taken at an input
# slew of 40 ps, which the trunk's last stage about gives.
proc view_insertion { cell } {
  foreach file $::env(SLOW_LIB_FILES) {
    if { [file tail $file] != "${cell}_slow.lib" } { continue }
    set text [read [set handle [open $file]]]
    close $handle
    set at [string first "max_clock_tree_path;" $text]
    if { $at >= 0 && [regexp -start $at {cell_rise\((\w+)\)\s*\x7b\s*values\("([^"]+)"\)} $text -> template values] } {
      set pattern [format {lu_table_template\(%s\)\s*\x7b[^\x7d]*index_1\("([^"]+)"\)} $template]
      regexp $pattern $text -> slews
      set index [lsearch -real [split $slews ,] 40]
      return [lindex [split $values ,] [expr { $index < 0 ? 0 : $index }]]
    }
  }
  utl::error FLW 140 "no clock insertion for $cell in its slow view"
}
