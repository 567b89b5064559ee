# CONGESTION ESTIMATE OF THE PLACED LEVEL
# A global route of the placed database, kept out of the flow's results.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
report_wire_length -net * -global_route -summary
