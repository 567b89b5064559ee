export PLATFORM      = asap7
export DESIGN_NAME   = pme_slice
export FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_DIR           := $(FLOW_DIR)/pme_slice
include $(FLOW_DIR)/common/partition.mk

# FLOORPLAN
# Two rows of 84 um tables and the middle channel tall. Three columns of
# slots (two 16.72 um tables and a 5.4 um loop gap each) and a 10.9 um
# control strip wide, rounded to 0.432 um. The SRAMs set the outline: the
# measured cells need far less than the free area.
export DIE_AREA      = 0 0 129.6 175.77
export CORE_AREA     = 1.08 1.08 128.52 174.69
export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
