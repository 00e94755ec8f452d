# Tile flow settings

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# Design
export DESIGN_NAME = mxe_tile
export DESIGN_NICKNAME = mxe_tile
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/mxe_tile.sdc
export TILE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Libraries: RVT first, so that taps, fill and the clock tree come in RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
include $(FLOW_DIR)/plan.mk
export PLACE_SITE = asap7sc7p5t
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export TILE_SCAN_DIR = $(TILE_BUILD)/scan

# Spare cells: 20 groups of 14 over the core, which the logic fills
export SPARE_LATTICE = $(CORE_AREA) 5 4

# Repair margins
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Runs
export NUM_CORES = 8
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
include $(FLOW_DIR)/clock.mk

# Vt recovery on the routed tile, in the final stage
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/vt_recovery.tcl
export VT_RECOVERY_SETUP_MARGIN = 10
# The handed-over layout is extracted again as sign-off does, after the
# final report, and its slack recorded in sign-off's functional mode
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/mxe_tile/final_report.tcl
export FINAL_RECORD_SDC = $(PROJECT_DIR)/constraints/mxe_tile_func.sdc $(PROJECT_DIR)/constraints/mxe_tile.sdc
export VT_RECOVERY_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
