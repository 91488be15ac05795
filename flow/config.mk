# Jilin-IRX layout settings for OpenROAD-flow-scripts on asap7
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = jilin_irx
export DESIGN_NICKNAME = jilin_irx
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/jilin_irx.v
export SDC_FILE = $(PROJECT_DIR)/constraints/jilin_irx.sdc
export PROJECT_SDC = $(SDC_FILE)

# The flow takes the period out of the constraints by pattern and finds a Tcl variable
# there, so it is given here.
export ABC_CLOCK_PERIOD_IN_PS = 941

# Libraries
# Synthesis maps at SS (WC). Repair sees the slow and the fast corner, each with the
# SRAM views, which are typical only.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Outline
# An a by b rectangle without its southwest notch of 0.35a by 0.4b, where the AFE
# controller sits. The notch is snapped to the site (0.054 um) and row (0.27 um) grid.
export OUTLINE_WIDTH ?= 250.668
export OUTLINE_HEIGHT ?= 250.02
export CORE_MARGIN = 1.08
export NOTCH_WIDTH := $(shell awk 'BEGIN { printf "%.3f", int(0.35 * $(OUTLINE_WIDTH) / 0.054 + 0.5) * 0.054 }')
export NOTCH_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", int(0.4 * $(OUTLINE_HEIGHT) / 0.27 + 0.5) * 0.27 }')
CORE_RIGHT := $(shell awk 'BEGIN { printf "%.3f", $(OUTLINE_WIDTH) - $(CORE_MARGIN) }')
CORE_TOP := $(shell awk 'BEGIN { printf "%.3f", $(OUTLINE_HEIGHT) - $(CORE_MARGIN) }')
CORE_NOTCH_X := $(shell awk 'BEGIN { printf "%.3f", $(NOTCH_WIDTH) + $(CORE_MARGIN) }')
CORE_NOTCH_Y := $(shell awk 'BEGIN { printf "%.3f", $(NOTCH_HEIGHT) + $(CORE_MARGIN) }')
export DIE_AREA = $(NOTCH_WIDTH) 0 $(OUTLINE_WIDTH) 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT) \
                  0 $(OUTLINE_HEIGHT) 0 $(NOTCH_HEIGHT) $(NOTCH_WIDTH) $(NOTCH_HEIGHT)
export CORE_AREA = $(CORE_NOTCH_X) $(CORE_MARGIN) $(CORE_RIGHT) $(CORE_MARGIN) $(CORE_RIGHT) $(CORE_TOP) \
                   $(CORE_MARGIN) $(CORE_TOP) $(CORE_MARGIN) $(CORE_NOTCH_Y) $(CORE_NOTCH_X) $(CORE_NOTCH_Y)

# Floorplan hooks
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/repair.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply.tcl
export MACRO_PLACE_HALO = 4 4
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# Scan chains, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export SCAN_CHAIN_FILE = $(PROJECT_DIR)/build/flow/jilin_irx_scan_chains.txt

# Repair
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree
# Our own script builds the trees before the flow's step, which then only keeps them.
# Trunks get no wider rule, because the estimates price such nets higher than the
# SRAM branches are timed against when they are built.
# The port budgets follow the built tree, so the constraints are read again after it.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export CTS_ARGS = -keep_tree -apply_ndr none
export CLOCK_MAX_SKEW = 20
export CLOCK_MAX_SINK_SLEW = 70
export SRAM_CLOCK_LEAD = 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl

# Routing
# Signals and clocks stay on M2 to M7, under the M8 supply pins.
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final
# The kit ships no layout for the SRAM macros, so the GDS holds them as empty cells.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
export GDS_ALLOW_EMPTY = fakeram.*
