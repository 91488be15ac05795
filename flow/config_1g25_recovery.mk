# Jilin-IRX release 2.1: layout settings that differ from the speed grade's
include $(dir $(lastword $(MAKEFILE_LIST)))config_1g25.mk

# Spare cells
# The clusters are placed after global placement, ahead of the scan chains and the tree.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_recovery.tcl
