export PLATFORM      = asap7
export DESIGN_NAME   = pme_hub
export FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_DIR           := $(FLOW_DIR)/pme_hub
include $(FLOW_DIR)/common/partition.mk

# FLOORPLAN
# Two slices and H1 (11.88 um) tall; two SRAM columns and a 24 um logic
# column wide. The column carries every wire between the north and the south
# half, since the banks block M1 to M4: at 20.3 um global routing ran short
# of tracks beside the middle, and at 16.7 um (the B0 utilization target)
# two thirds of the die asked for more than the tracks there.
export DIE_AREA      = 0 0 59.616 363.42
export CORE_AREA     = 1.08 1.08 58.536 362.34
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62

# CLOCK TREE
# The banks stand 360 um from the south clock pin; SLVT tree cells keep the
# insertion within the partition's 260 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
  -buf_list "BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL"

# GLOBAL ROUTING
# Set at global routing only, so that placement keeps the stock estimate.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
