# SRAM CLOCK PINS
# The SRAM clock pins stay on the net as sinks of the register tree: the tree
# builder clusters them with the registers around them and balances them
# with the rest. Taking them off and hanging them on the nearest register's
# leaf afterwards left slice tables on leaves driven from 100 um away (330 ps
# of wire), and the hub's gated banks have no register leaf at all.
# post_cts.tcl checks that every SRAM lands within the registers' spread.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst findITerm clk] != "NULL" } {
    lappend ::sram_clock_pins [string map {\\ ""} "[$inst getName]/clk"]
  }
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins built into the register tree"

# CLOCK WIRE ESTIMATE
# The platform prices clock wires at 51 ohm/um; the tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5
