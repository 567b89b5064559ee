export PLATFORM      = asap7
export DESIGN_NAME   = pme_slice
export FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_DIR           := $(FLOW_DIR)/pme_slice
include $(FLOW_DIR)/common/partition.mk

# FLOORPLAN
# Two rows of 84 um tables and the middle channel tall. Three columns of
# slots (two 16.72 um tables and a loop gap each) wide, with the port
# registers and control in the last slot beside the class map. The width is
# the one at which B0's cells place at 55% of the free core, rounded to
# 0.432 um, and it leaves a 5.584 um lane gap.
export DIE_AREA      = 0 0 119.232 175.77
export CORE_AREA     = 1.08 1.08 118.152 174.69
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62

# CLOCK TREE
# Wide leaves get a stronger driver ahead of the common repair after the tree.
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
