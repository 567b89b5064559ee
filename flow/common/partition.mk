# CELLS AND CORNER
export ASAP7_USE_VT  = LVT SLVT
export CORNER        = WC

# LIBRARIES AND MACROS
SRAM_NAMES           = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the views: the top's power and activity are read there.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO  = 0 0
export TAPCELL_TCL       = $(FLOW_DIR)/common/taps.tcl
export PDN_TCL           = $(FLOW_DIR)/common/pdn_partition.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export SCAN_CHAINS           = 0 core_clk 1 core_clk 2 core_clk 3 core_clk
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/post_global_place.tcl
# Spare groups 48 um apart, and one within 34 um of every placed cell
export SPARE_PITCH           = 48
export SPARE_REACH           = 34
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The tree's skew is bounded to the partition's share with a reserve for
# routing; the SDC is read again with the tree in place before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(FLOW_DIR)/common/pre_cts.tcl
export POST_CTS_TCL          = $(FLOW_DIR)/common/post_cts.tcl
export CTS_ARGS              = -sink_clustering_enable -repair_clock_nets -max_skew 30
export HOLD_SLACK_MARGIN     = 10

# FINISH
# The kit's SRAMs have no layout, and the platform has no metal fill rules,
# so filler cells alone fill the rows.
export GDS_ALLOW_EMPTY       = fakeram.*
export USE_FILL              = 0
