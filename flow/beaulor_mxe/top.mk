# Beaulor-MXE top-level build

TOP_BUILD := $(BUILD)/beaulor_mxe
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_FLOW := flow/beaulor_mxe
TOP_THREADS ?= 4

# Top synthesis
# The tiles stay black boxes, so the netlist holds only the top's own logic.
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_SDC := constraints/beaulor_mxe.sdc
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/beaulor_mxe.v

$(TOP_STAMPS)/synth: FORCE
	$(call update_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LEAK_PRICE) mxe_tile)

$(TOP_NETLIST): export SYNTH_BLACKBOXES = mxe_tile
$(TOP_NETLIST): THREADS = $(TOP_THREADS)
$(TOP_NETLIST): $(TOP_STAMPS)/synth
	$(call run_synthesis,beaulor_mxe,$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC))

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# Tile views from the placed tile
# They are estimates until the routed tile replaces them. Each corner is
# written in a session of its own, so that no view takes another corner's
# clock-to-output times.
TOP_VIEWS := $(TOP_BUILD)/views
TILE_PLACED_DB := $(TILE_RESULTS)/3_place.odb
TOP_VIEW_CORNERS := SS TT FF

$(TOP_STAMPS)/views: FORCE
	$(call update_stamp,$(TILE_PLACED_DB) $(TILE_SDC) $(TOP_FLOW)/tile_views.tcl,$(TOP_VIEW_CORNERS))

$(TOP_VIEWS)/mxe_tile.lef: THREADS = $(TOP_THREADS)
$(TOP_VIEWS)/mxe_tile.lef: $(TOP_STAMPS)/views
	@mkdir -p $(TOP_VIEWS)
	$(foreach corner,$(TOP_VIEW_CORNERS),VIEW_CORNER=$(corner) TILE_DB=$(abspath $(TILE_PLACED_DB)) \
	    TILE_SDC=$(abspath $(TILE_SDC)) VIEW_DIR=$(abspath $(TOP_VIEWS)) \
	    $(call run_layout_script,$(TOP_FLOW)/tile_views.tcl,$(TOP_VIEWS)/views_$(corner).log) &&) true

.PHONY: top-views
top-views: $(TOP_VIEWS)/mxe_tile.lef

# Top outline from the tile's size
.PHONY: top-plan
top-plan: $(TOP_VIEWS)/mxe_tile.lef
	python3 $(TOP_FLOW)/plan.py --lef $(TOP_VIEWS)/mxe_tile.lef --plan $(TOP_FLOW)/plan.mk --bumps $(TOP_FLOW)/bumps.toml

# Top layout
TOP_LAYOUT := $(TOP_BUILD)/layout
TOP_RESULTS := $(TOP_LAYOUT)/results/asap7/beaulor_mxe/base
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_REPORT_SCRIPTS := $(TOP_FLOW)/tile_views.tcl $(TOP_FLOW)/report_place.tcl $(TOP_FLOW)/track_use.tcl
TOP_FLOW_SCRIPTS := $(filter-out $(TOP_REPORT_SCRIPTS),$(wildcard $(TOP_FLOW)/*.tcl)) $(TOP_FLOW)/plan.mk $(TOP_CONFIG)
TOP_DONT_USE := $(TILE_DONT_USE)
TOP_FLOW_VARS := TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_VIEWS=$(abspath $(TOP_VIEWS)) \
    DONT_USE_CELLS='$(TOP_DONT_USE)'

$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) $(TOP_VIEWS)/mxe_tile.lef FORCE
	$(call update_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_SCRIPTS) $(wildcard $(TOP_VIEWS)/mxe_tile*),$(TOP_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	rm -f $(TOP_RESULTS)/[23456]_*
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-yosys do-1_synth do-floorplan,$(TOP_FLOW_VARS))

.PHONY: top-floorplan
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_SCRIPTS),$(TOP_DONT_USE))

$(TOP_RESULTS)/3_place.odb: THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	rm -f $(TOP_RESULTS)/[3456]_*
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-place,$(TOP_FLOW_VARS))

$(TOP_BUILD)/placed.def: THREADS = $(TOP_THREADS)
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_place.odb
	DB=$(abspath $<) DEF=$(abspath $@) SDC=$(abspath $(TOP_RESULTS)/3_place.sdc) \
	    TOP_VIEWS=$(abspath $(TOP_VIEWS)) REPORT=$(abspath $(TOP_BUILD)/place_timing.rpt) \
	    $(call run_layout_script,$(TOP_FLOW)/report_place.tcl,$(TOP_BUILD)/report_place.log)
	@grep -E "^(wns|tns)" $(TOP_BUILD)/place_timing.rpt

.PHONY: top-place
top-place: $(TOP_BUILD)/placed.def

# Top checks
.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_BUILD)/placed.def
	python3 scripts/check_floorplan_top.py --def $(TOP_BUILD)/placed.def --config $(TOP_CONFIG) \
	    --lef $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(TILE_LEFS) $(TOP_VIEWS)/mxe_tile.lef

.PHONY: top-early
top-early: $(TOP_BUILD)/placed.def
	signoff run signoff/beaulor_mxe.toml --early $(TOP_BUILD)/placed.def --out $(BUILD)/signoff-early/beaulor_mxe

.PHONY: top-track-use
top-track-use: THREADS = $(TOP_THREADS)
top-track-use: $(TOP_RESULTS)/3_place.odb
	DB=$(abspath $<) REPORT_DIR=$(abspath $(TOP_BUILD)) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	    $(call run_layout_script,$(TOP_FLOW)/track_use.tcl,$(TOP_BUILD)/track_use.log)
	@cat $(TOP_BUILD)/track_use.rpt
