# VIEWS OF A ROUTED LEVEL
# One session for each corner: with both loaded, the fast view gets the slow
# clock-to-output. The flow's SDC (for the top, VIEW_SDC: its functional clocks
# without the scan clock that the flow adds on both clock ports) is read afresh
# with ::writing_views set, so the input driving cell is not counted into every
# arc, and with the tree built, so the clock arrivals inside the level are in
# every arc. Every level's views read sign-off's parasitics: from the flow's own
# extraction they were up to 17 ps off the routed top at its outputs, and up to
# 10 ps optimistic for hold at the partitions' pins.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set ::writing_views 1
set ::clock_tree_built 1
if { [info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) != "" } {
  read_sdc $::env(VIEW_SDC)
} else {
  read_sdc $::env(FLOW_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) != "" } {
  read_spef $::env(VIEW_SPEF)
} elseif { [string match 6_* $::env(VIEW_SOURCE)] } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
