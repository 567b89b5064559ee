set check lane_loop_derated

proc lane_fail { reason } {
  puts "FAIL $::check: $reason"
  exit 1
}

proc lane_env { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    lane_fail "$name is not set"
  }
  return $default
}

# ENVIRONMENT
set corner [lane_env LANE_CORNER]
if { $corner ni {slow fast} } {
  lane_fail "LANE_CORNER is $corner, not slow or fast"
}
set check "lane_loop_derated $corner"
set corner_code [dict get {slow SS fast FF} $corner]
set label [string tolower $corner_code]
set ratio [lane_env LANE_RATIO]
if { ![string is double -strict $ratio] || $ratio <= 0 } {
  lane_fail "LANE_RATIO is $ratio, not a positive number"
}
set netlist [lane_env LANE_NETLIST]
set spef [lane_env LANE_SPEF]
set sdc [lane_env LANE_SDC]
foreach path [list $netlist $spef $sdc] {
  if { ![file readable $path] } {
    lane_fail "missing $path"
  }
}

# LIBRARIES
# One corner a session. The kit holds two issues of the RVT SIMPLE library at FF, and the flow and
# sign-off read the older one, so one file is kept per family.
catch { suppress_message STA 1212 }
catch { suppress_msg 1212 }
set platform [lane_env PLATFORM_DIR "[lane_env FLOW_HOME /opt/orfs/flow]/platforms/asap7"]
if { [info exists ::env(LANE_LIBS)] && $::env(LANE_LIBS) != "" } {
  set libraries $::env(LANE_LIBS)
} else {
  set libraries {}
  set families {}
  foreach library [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner_code}_nldm_2*.lib*]] {
    set family [regsub {_nldm_.*$} [file tail $library] ""]
    if { $family ni $families } {
      lappend families $family
      lappend libraries $library
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
}
if { [llength $libraries] < 18 } {
  lane_fail "[llength $libraries] libraries for $corner_code, expected the kit's 15 and three SRAMs"
}
foreach library $libraries {
  if { ![file readable $library] } {
    lane_fail "missing library $library"
  }
  read_liberty $library
}

# DESIGN
set top [lane_env LANE_TOP pme_slice]
if { [catch {
  read_verilog $netlist
  link_design $top
  read_spef $spef
  set_cmd_units -time ns -capacitance fF
  read_sdc $sdc
  set_cmd_units -time ps -capacitance fF
} error] } {
  lane_fail "cannot read $top from $netlist, $spef and $sdc ($error)"
}

# The timer's own settings that make it read delays as sign-off does, from a file of the tools.
if { [info exists ::env(TIMER_SETUP)] && $::env(TIMER_SETUP) != "" } {
  if { ![file readable $::env(TIMER_SETUP)] } {
    lane_fail "missing timer settings $::env(TIMER_SETUP)"
  }
  source $::env(TIMER_SETUP)
}

# Every driver with a load must be annotated; a parasitics file of another layout leaves nets bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string trim $line]]]
  if { $pin == "" } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" || $net == "NULL" } {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if { [llength $loads] + [llength [get_ports -quiet -of_objects $net]] > 0 } {
    lappend unannotated [get_full_name $pin]
  }
}
if { [llength $unannotated] > 0 } {
  lane_fail "[llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
}

set clock [get_clocks -quiet core_clk]
if { $clock == "" } {
  lane_fail "no clock core_clk in $sdc"
}
set period [get_property $clock period]

# LANES
# Each lane's two table SRAMs read the same state and take the next one at their address pins.
set lanes {}
set tables 0
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *] {
  set name [get_full_name $cell]
  if { [get_property $cell ref_name] == "fakeram_256x128" } {
    incr tables
  }
  if { ![regexp {^(.*g_lane\[[0-9]+\])[./]u_lane[./]u_table_(low|high)[./]u_macro$} $name -> lane half] } {
    continue
  }
  if { [dict exists $lanes $lane $half] } {
    lane_fail "two $half tables in $lane"
  }
  dict set lanes $lane $half $cell
}
if { [dict size $lanes] == 0 } {
  lane_fail "no lane table SRAMs (g_lane\[N\].u_lane.u_table_low and u_table_high) in $netlist"
}
set expected [lane_env LANE_COUNT [dict size $lanes]]
if { [dict size $lanes] != $expected } {
  lane_fail "[dict size $lanes] lanes, expected $expected"
}
if { $tables != 2 * [dict size $lanes] } {
  lane_fail "$tables table SRAMs of fakeram_256x128 against [dict size $lanes] lanes of two"
}

proc lane_pins { cells pattern } {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if { [string match $pattern [get_property $pin lib_pin_name]] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Worst slack, start and end of the paths into the address pins, and how many address pins they reach.
proc worst_into { from to delay } {
  if { $from == "" } {
    set paths [find_timing_paths -to $to -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
                 -sort_by_slack]
  }
  if { [llength $paths] == 0 } {
    return {}
  }
  set worst [lindex $paths 0]
  set ends {}
  foreach path $paths {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]] [llength [lsort -unique $ends]]
}

set delay [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $delay]
set lane_ends {}
dict for {lane halves} $lanes {
  if { ![dict exists $halves low] || ![dict exists $halves high] } {
    lane_fail "$lane has only its [dict keys $halves] table"
  }
  set cells [list [dict get $halves low] [dict get $halves high]]
  set clock_pins [lane_pins $cells clk]
  set address_pins [lane_pins $cells addr_in*]
  if { [llength $clock_pins] != 2 || [llength $address_pins] == 0 } {
    lane_fail "$lane: [llength $clock_pins] clock and [llength $address_pins] address pins on its tables"
  }
  dict set lane_ends $lane [list $clock_pins $address_pins]
}

# SIGN-OFF'S DERATES FOR COMPARISON
set signoff {}
dict for {lane pins} $lane_ends {
  lassign $pins clock_pins address_pins
  set loop [worst_into $clock_pins $address_pins $delay]
  set address [worst_into "" $address_pins $delay]
  if { $loop == "" || $address == "" } {
    lane_fail "$lane: no $kind path into its tables' address pins under sign-off's derates"
  }
  dict set signoff $lane [list [lindex $loop 0] [lindex $address 0]]
}

# SRAM ARCS AT THE KIT'S RATIO
# Slow corner: the late clock to output and the setup check take the ratio. Fast corner: the early
# clock to output takes it, and the hold check keeps the constraints' derate.
set sram_cells [get_lib_cells -quiet */fakeram*]
if { [llength $sram_cells] < 3 } {
  lane_fail "[llength $sram_cells] SRAM library cells loaded, expected three"
}
if { $corner == "slow" } {
  set_timing_derate -late $ratio -cell_delay $sram_cells
  set_timing_derate -late $ratio -cell_check $sram_cells
} else {
  set_timing_derate -early $ratio -cell_delay $sram_cells
}

# LOOP AND ADDRESS PATHS, LANE BY LANE
set rows {}
dict for {lane pins} $lane_ends {
  lassign $pins clock_pins address_pins
  set loop [worst_into $clock_pins $address_pins $delay]
  set address [worst_into "" $address_pins $delay]
  if { $loop == "" || $address == "" } {
    lane_fail "$lane: no $kind path into its tables' address pins"
  }
  lassign $loop loop_slack loop_start loop_end loop_reached
  lassign $address address_slack address_start address_end
  if { $loop_reached < [llength $address_pins] } {
    lane_fail "$lane: the loop reaches $loop_reached of [llength $address_pins] address pins"
  }
  lassign [dict get $signoff $lane] signoff_loop signoff_address
  set figure ${kind}_$label
  puts [join [list lane $lane ${figure}_loop_ps [format %.1f $loop_slack] ${figure}_address_ps [format %.1f $address_slack] \
                signoff_${figure}_loop_ps [format %.1f $signoff_loop] signoff_${figure}_address_ps [format %.1f $signoff_address] \
                loop_pins $loop_reached loop_start $loop_start loop_end $loop_end \
                address_start $address_start address_end $address_end]]
  lappend rows [list $loop_slack $lane loop $clock_pins $address_pins]
  lappend rows [list $address_slack $lane address {} $address_pins]
}

# WORST PATH
set rows [lsort -real -index 0 $rows]
lassign [lindex $rows 0] worst_slack worst_lane worst_kind worst_from worst_to
if { $worst_kind == "loop" } {
  report_checks -from $worst_from -to $worst_to -path_delay $delay -format full_clock_expanded -digits 1 \
    -fields {slew cap input_pins}
} else {
  report_checks -to $worst_to -path_delay $delay -format full_clock_expanded -digits 1 -fields {slew cap input_pins}
}

set worst_loop [lindex [lsearch -all -inline -index 2 $rows loop] 0]
set worst_address [lindex [lsearch -all -inline -index 2 $rows address] 0]
set verdict [expr { $worst_slack < 0 ? "FAIL" : "PASS" }]
set edge [dict get {slow late fast early} $corner]
puts [format "%s %s: %d lanes at %.0f ps, SRAM arcs %s x%s, worst loop %s %.1f ps (%s), worst address %s %.1f ps (%s)" \
        $verdict $check [dict size $lanes] $period $edge $ratio $kind [lindex $worst_loop 0] [lindex $worst_loop 1] \
        $kind [lindex $worst_address 0] [lindex $worst_address 1]]
exit [expr { $verdict == "PASS" ? 0 : 1 }]
