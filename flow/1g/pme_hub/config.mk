GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../../pme_hub/config.mk

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(GRADE_DIR)/post_global_place.tcl
