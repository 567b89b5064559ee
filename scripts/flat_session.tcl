# ENVIRONMENT
proc flat_env { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    error "$name is not set"
  }
  return $default
}

proc flat_fail { check reason } {
  puts "FAIL $check: $reason"
  exit 1
}

# LIBRARIES
# One corner a session: with both loaded, clock latencies mix the corners. The kit's timing groups
# on output pins are warned about once for every cell, so that message is silenced.
catch { suppress_message STA 1212 }
catch { suppress_msg 1212 }

set corner [flat_env FLAT_CORNER]
set corner_code [dict get {slow SS fast FF} $corner]
set platform [flat_env PLATFORM_DIR "[flat_env FLOW_HOME]/platforms/asap7"]
set libraries [flat_env FLAT_LIBS [concat \
  [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner_code}_nldm_2*.lib*] \
  [glob -nocomplain $platform/lib/NLDM/fakeram*.lib]]]
if { [llength $libraries] < 16 } {
  error "cell libraries for $corner missing in $platform"
}
foreach library $libraries {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# NETLISTS AND PARASITICS
foreach netlist [flat_env FLAT_NETLISTS] {
  if { ![file readable $netlist] } {
    error "missing netlist $netlist"
  }
  read_verilog $netlist
}
link_design [flat_env FLAT_TOP]

# FLAT_SPEF holds INSTANCE=FILE words, with an empty instance for the top's own file.
set partitions {}
foreach entry [flat_env FLAT_SPEF] {
  lassign [split $entry =] instance spef
  if { ![file readable $spef] } {
    error "missing parasitics $spef"
  }
  if { $instance == "" } {
    read_spef $spef
  } else {
    if { [get_cells -quiet $instance] == "" } {
      error "no instance $instance in [flat_env FLAT_TOP]"
    }
    read_spef -path $instance $spef
    lappend partitions $instance
  }
}

set ::clock_tree_built 1
read_sdc [flat_env FLAT_SDC]

# CLOCK PERIODS
# FLAT_PERIODS holds CLOCK=PS words from the level's design description. A clock of the SDC that it
# names must have that period, so that one grade's layout is never timed with another grade's SDC.
set period_errors {}
foreach entry [flat_env FLAT_PERIODS "-"] {
  if { $entry == "-" } { continue }
  lassign [split $entry =] clock expected
  set found [get_clocks -quiet $clock]
  if { $found != "" && abs([get_property $found period] - $expected) > 0.5 } {
    lappend period_errors "$clock has a period of [get_property $found period] ps, not $expected"
  }
}
if { [llength $period_errors] > 0 } {
  error "[flat_env FLAT_SDC]: [join $period_errors {; }]"
}

# The SRAMs have a typical view only, so they take the partitions' own 10% derate here too.
set sram_cells [get_lib_cells -quiet */fakeram*]
if { $sram_cells != "" } {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}

# Every driver with a load must be annotated; a mismatched file leaves whole levels bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name == "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin == "" } {
    continue
  }
  # A driver whose net reaches no input pin or port (an unused adder output) has no wire to annotate.
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" || $net == "NULL" } {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net]
  if { [llength $loads] + [llength $ports] > 0 } {
    lappend unannotated $name
  }
}

proc level_of { pin_name } {
  set first [lindex [split $pin_name /] 0]
  if { [lsearch -exact $::partitions $first] >= 0 } {
    return $first
  }
  return top
}
