# Top flow settings

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# Design
export DESIGN_NAME = beaulor_mxe
export DESIGN_NICKNAME = beaulor_mxe
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/beaulor_mxe.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Libraries
# RVT comes first, so that taps, fill and the clock tree are RVT. The tile
# views are those of the routed tile.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TOP_VIEWS)/mxe_tile.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/mxe_tile_SS.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/mxe_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/mxe_tile_FF.lib
export ADDITIONAL_GDS = $(TILE_GDS)

# Floorplan
include $(FLOW_DIR)/plan.mk
export PLACE_SITE = asap7sc7p5t
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export TOP_PIN_RECORD = $(PROJECT_DIR)/signoff/beaulor_mxe_abstract_1_4.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tiles.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/strip.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
# Signals use M2 to M7, and only M6 and M7 over the tiles, whose abstract
# blocks M1 to M5 over the whole outline. M8 and M9 carry the supply alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# Spare cells: 30 groups over the strip, 12 more among the registers of the
# issue stage, the core register block with its flags and the AHB register
# block, and a group without a flop in the channel north of each tile of the
# lower rows
export SPARE_LATTICE = $(TOP_STRIP) 3 10
export SPARE_CONTROL = u_issue.* 4 u_core_regs.* 4 u_ahb_regs.* 4
export SPARE_CHANNELS = 1
export SPARE_KEEPOUT = $(TOP_KEEPOUT)

export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/strip_join.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/repair_legal.tcl

# Clock tree
# The trees are built in the hook, so the flow's own step keeps them. Setup
# and hold are repaired after the constraints are read again on the built
# tree.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Global route
# Repair after global route runs in the hook, so that the strip group takes
# the new buffers before they are legalized.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/repair_route.tcl

# Detailed route
# Hold is repaired once the design is routed, on extracted wires, after the
# strip's clock balance is trimmed there
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/repair_routed.tcl

# Repair margins
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 11
export TOP_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# The repair on the routed layout may take SLVT cells, on the few paths that
# stay under its setup margin there
export TOP_ROUTED_DONT_USE = $(filter-out *_ASAP7_75t_SL,$(DONT_USE_CELLS))
export TOP_ROUTED_SETUP_MARGIN = 20

# Vt recovery on the routed top, in the final stage
# The setup margin covers the router's estimate of the wires from the strip
# to the tiles, which read up to 26 ps better than sign-off's extraction.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/vt_recovery.tcl
export PRE_VT_RECOVERY_TCL = $(FLOW_DIR)/layer_rc.tcl
# The clock trim swaps flavours of the clock tree stage's own cells on the
# extracted design (clock_trim.tcl), then hold slack is recorded
export VT_RECOVERY_EXTRACTED_TCL = $(FLOW_DIR)/final_extracted.tcl
# The handed-over layout is extracted again as sign-off does, after the
# final report, and its slack recorded in the flow's and sign-off's modes
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_recovered.tcl
export FINAL_RECORD_SDC = $(PROJECT_DIR)/constraints/beaulor_mxe_func.sdc $(PROJECT_DIR)/constraints/beaulor_mxe.sdc
export VT_RECOVERY_SETUP_MARGIN = 30
export VT_RECOVERY_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# The top's port paths are timed against its port budgets on the final
# layout, and its hand-off views are written after recovery, so their cells
# may change Vt too
export VT_RECOVERY_PORT_PATHS = free

# Runs
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
