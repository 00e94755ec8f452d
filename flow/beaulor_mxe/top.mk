# Beaulor-MXE top-level build

include tools/top.mk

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

# Tile views
# The top takes the routed tile's LEF and its Liberty at SS, TT and FF, with
# the insertion delay record, from the tile's own build. A stamp follows
# their content, so the tile's targets are never run from here.
TOP_VIEWS := $(TILE_VIEWS)
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,mxe_tile.lef mxe_tile_SS.lib mxe_tile_TT.lib mxe_tile_FF.lib mxe_tile_latency.txt)

$(TOP_STAMPS)/views: FORCE
	@for file in $(TOP_VIEW_FILES); do \
	    test -s $$file || { echo "views: $$file is missing, the tile's views are not written yet"; exit 1; }; \
	    if grep -q "Placement-stage estimate" $$file; then echo "views: $$file is a placement-stage estimate"; exit 1; fi; \
	done
	$(call update_stamp,$(TOP_VIEW_FILES),routed)

.PHONY: top-views
top-views: $(TOP_STAMPS)/views

# Views of the placed tile, to start the top before the tile is routed
TOP_ESTIMATE_VIEWS := $(TOP_BUILD)/views
TILE_PLACED_DB := $(TILE_RESULTS)/3_place.odb

.PHONY: top-views-estimate
top-views-estimate: THREADS = $(TOP_THREADS)
top-views-estimate:
	@mkdir -p $(TOP_ESTIMATE_VIEWS)
	$(foreach corner,SS TT FF,VIEW_CORNER=$(corner) TILE_DB=$(abspath $(TILE_PLACED_DB)) \
	    TILE_SDC=$(abspath $(TILE_SDC)) VIEW_DIR=$(abspath $(TOP_ESTIMATE_VIEWS)) \
	    $(call run_layout_script,$(TOP_FLOW)/tile_views.tcl,$(TOP_ESTIMATE_VIEWS)/views_$(corner).log) &&) true

# Top outline from the tile's size
.PHONY: top-plan
top-plan: $(TOP_STAMPS)/views
	python3 $(TOP_FLOW)/plan.py --lef $(TOP_VIEWS)/mxe_tile.lef --plan $(TOP_FLOW)/plan.mk --bumps $(TOP_FLOW)/bumps.toml

# Top layout
TOP_LAYOUT := $(TOP_BUILD)/layout
TOP_RESULTS := $(TOP_LAYOUT)/results/asap7/beaulor_mxe/base
TOP_CONFIG := $(TOP_FLOW)/config.mk
# The layout that is signed off and handed over
TOP_FINAL := $(TOP_RESULTS)
TOP_FLOORPLAN_INPUTS := $(TOP_CONFIG) $(addprefix $(TOP_FLOW)/,plan.mk pins.tcl post_floorplan.tcl keepout.tcl \
    scan_swap.tcl tiles.tcl strip.tcl pdn.tcl) $(TOP_LAYOUT_TOOL_SCRIPT) signoff/beaulor_mxe_abstract_1_4.txt
TOP_PLACE_INPUTS := flow/spare_cells.tcl $(addprefix $(TOP_FLOW)/,post_global_place.tcl scan_stitch.tcl repair_place.tcl strip_join.tcl repair_legal.tcl)
TOP_CTS_INPUTS := $(addprefix $(TOP_FLOW)/,pre_cts.tcl clock_plan.tcl clock_trunk.tcl clock_balance.tcl strip_join.tcl post_cts.tcl tile_clock.tcl \
    hold_record.tcl)
TOP_GRT_INPUTS := $(addprefix $(TOP_FLOW)/,repair_route.tcl strip_join.tcl) \
    $(TOP_ROUTE_TOOL_SCRIPT)
TOP_ROUTE_INPUTS := $(addprefix $(TOP_FLOW)/,repair_routed.tcl layer_rc.tcl clock_trim.tcl clock_plan.tcl hold_record.tcl) \
    flow/extraction.tcl flow/rc_extract.tcl \
    $(TOP_ROUTE_TOOL_SCRIPT) $(TOP_ROUTED_REPAIR_SCRIPT)
# The top's repairs take no SLVT cell. After recovery its few SLVT cells
# leaked a fifth of the top's own power, and its paths keep setup slack
# without them.
TOP_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL
TOP_FLOW_VARS := TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_VIEWS=$(abspath $(TOP_VIEWS)) \
    TILE_GDS=$(abspath $(TILE_RESULTS)/6_final.gds) TOP_SCAN_DIR=$(abspath $(TOP_BUILD)/scan) \
    DONT_USE_CELLS='$(TOP_DONT_USE)' $(TOP_LAYOUT_TOOL_VARS)
TOP_STAGE_SETTINGS := $(TOP_DONT_USE) $(TOP_LAYOUT_TOOL_VARS)

$(TOP_STAMPS)/floorplan: $(TOP_NETLIST) $(TOP_STAMPS)/views FORCE
	$(call update_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOORPLAN_INPUTS) $(TOP_STAMPS)/views,$(TOP_STAGE_SETTINGS))

$(TOP_RESULTS)/2_floorplan.odb: THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	rm -f $(TOP_RESULTS)/2_*
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-yosys do-1_synth do-floorplan,$(TOP_FLOW_VARS))

.PHONY: top-floorplan
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) $(TOP_PLACE_INPUTS),$(TOP_STAGE_SETTINGS))

$(TOP_RESULTS)/3_place.odb: THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	rm -f $(TOP_RESULTS)/3_*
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
	    --lef $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(TILE_LEFS) $(TOP_VIEWS)/mxe_tile.lef --chains $(TOP_BUILD)/scan

.PHONY: top-early
top-early: $(TOP_BUILD)/placed.def
	signoff run signoff/beaulor_mxe.toml --early $(TOP_BUILD)/placed.def --out $(BUILD)/signoff-early/beaulor_mxe

.PHONY: top-track-use
top-track-use: THREADS = $(TOP_THREADS)
top-track-use: $(TOP_RESULTS)/3_place.odb
	DB=$(abspath $<) REPORT_DIR=$(abspath $(TOP_BUILD)) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	    REPORT=$(abspath $(TOP_BUILD)/track_use.rpt) \
	    $(call run_layout_script,$(TOP_FLOW)/track_use.tcl,$(TOP_BUILD)/track_use.log)
	@cat $(TOP_BUILD)/track_use.rpt

# Top clock trees
$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_CONFIG) $(TOP_CTS_INPUTS),$(TOP_STAGE_SETTINGS) $(LAYOUT_CTS_OPTIONS))

$(TOP_RESULTS)/4_cts.odb: THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	rm -f $(TOP_RESULTS)/4_*
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-cts,$(TOP_FLOW_VARS))

.PHONY: top-cts
top-cts: $(TOP_RESULTS)/4_cts.odb

# Top routing
$(TOP_STAMPS)/grt: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(TOP_GRT_INPUTS),$(TOP_STAGE_SETTINGS))

$(TOP_RESULTS)/5_1_grt.odb: THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	rm -f $(TOP_RESULTS)/5_1_*
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-grt,$(TOP_FLOW_VARS))

.PHONY: top-grt
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_BUILD)/route_track_use.rpt: THREADS = $(TOP_THREADS)
$(TOP_BUILD)/route_track_use.rpt: $(TOP_RESULTS)/5_1_grt.odb
	DB=$(abspath $<) REPORT=$(abspath $@) REPORT_DIR=$(abspath $(TOP_BUILD)) \
	    $(call run_layout_script,$(TOP_FLOW)/track_use.tcl,$(TOP_BUILD)/route_track_use.log)
	@cat $@

.PHONY: top-grt-track-use
top-grt-track-use: $(TOP_BUILD)/route_track_use.rpt

$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG) $(TOP_ROUTE_INPUTS),$(TOP_STAGE_SETTINGS))

$(TOP_RESULTS)/5_route.odb: THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route
	rm -f $(TOP_RESULTS)/5_[23]_* $(TOP_RESULTS)/5_route.*
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_FLOW_VARS))

.PHONY: top-route
top-route: $(TOP_RESULTS)/5_route.odb

# Top database, DEF and GDS, with the tile's GDS merged in
$(TOP_RESULTS)/6_final.gds: THREADS = $(TOP_THREADS)
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/layer_rc.tcl
	rm -f $(TOP_RESULTS)/6_*
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-finish do-gds,$(TOP_FLOW_VARS))

.PHONY: top-final
top-final: $(TOP_RESULTS)/6_final.gds

# Top picture
doc/images/beaulor_mxe.png: $(TOP_FINAL)/6_final.gds $(TOP_FLOW)/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(TOP_FINAL)/6_final.def) TILE_LEF=$(abspath $(TOP_VIEWS)/mxe_tile.lef) \
	    IMAGE=$(abspath $@) timeout 600 openroad -no_init -no_splash -exit $(TOP_FLOW)/image.tcl \
	    > $(TOP_BUILD)/image.log 2>&1 || { tail -20 $(TOP_BUILD)/image.log; exit 1; }

# Top clock tree picture: the clock nets of clk over the floorplan
doc/images/beaulor_mxe_clock.png: $(TOP_FINAL)/6_final.gds $(TOP_FLOW)/clock_image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(TOP_FINAL)/6_final.def) TILE_LEF=$(abspath $(TOP_VIEWS)/mxe_tile.lef) \
	    IMAGE=$(abspath $@) timeout 600 openroad -no_init -no_splash -exit $(TOP_FLOW)/clock_image.tcl \
	    > $(TOP_BUILD)/clock_image.log 2>&1 || { tail -20 $(TOP_BUILD)/clock_image.log; exit 1; }

.PHONY: top-image
top-image: doc/images/beaulor_mxe.png doc/images/beaulor_mxe_clock.png

# Top sign-off
.PHONY: top-signoff-timing
top-signoff-timing: $(TOP_FINAL)/6_final.gds
	signoff run signoff/beaulor_mxe.toml --only slack,electrical,clocks --out $(BUILD)/signoff-dev/top-timing

.PHONY: top-signoff
top-signoff: $(TOP_FINAL)/6_final.gds
	signoff run signoff/beaulor_mxe.toml --out $(BUILD)/signoff/beaulor_mxe
