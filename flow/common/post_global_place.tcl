# SCAN CHAINS, THEN SPARE CELLS
# The spares come after stitching, so that no chain takes a spare flop.
set hook_dir [file dirname [info script]]
source $hook_dir/scan_stitch.tcl
source $hook_dir/spares.tcl
