# Jilin-IRX speed grade 1G25: layout settings that differ from release 1.0's
# The floorplan, macro, pin, grid, scan and clock tree hooks are release 1.0's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Netlist and constraints
# The compute period comes from the level's limits through CLK_PERIOD_PS, which the
# make include of the speed grade sets.
export SDC_FILE = $(PROJECT_DIR)/constraints/jilin_irx_1g25.sdc
export PROJECT_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)

# Libraries
# SLVT joins RVT and LVT. RVT stays first, so that the flow's own tie cells and its
# default buffers are RVT. Fill and decap cells come in every flavour, and the SLVT
# share leaves them out.
export ASAP7_USE_VT = RVT LVT SLVT

# Placement
# Setup is repaired on placed wires too, after the flow's electrical repair (G1 in
# runs/speed_grade.rst).
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair_1g25.tcl

# Scan chains
export SCAN_CHAIN_FILE = $(WORK_HOME)/jilin_irx_scan_chains.txt
