# SCAN CONTROLS
# Functional mode holds scan_en and test_mode low, so shift paths and the clock gates' test enables are not timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pme_slice.core.sdc]

# SCAN OUTPUTS
# Every path to scan_out is cut here, setup and hold, although it stays inside core_clk. Each scan_out bit
# is driven only by the last flop of its chain and reaches a top scan_out port through no register, the
# ADAK-PME interface specification (Top-level ports, Partition ports) times the scan ports on the scan
# clock alone, and in this mode scan_en is held at 0, so nothing samples scan_out. The shift SDC times the
# same paths, setup and hold, against the 3 ns budget on scan_clk, and the flow SDC still holds them to
# the boundary budget.
# Synthesis ties scan_out low until the layout stitches the chains, and a cut with no path fails an
# early run, so only the bits that a register drives are cut.
set chain_ends {}
foreach port [get_ports scan_out*] {
    set starts [get_fanin -to $port -startpoints_only -flat]
    if { [lsearch -exact -not [lmap start $starts { get_full_name $start }] [get_full_name $port]] >= 0 } {
        lappend chain_ends $port
    }
}
if { $chain_ends != "" } {
    set_false_path -to $chain_ends
}
