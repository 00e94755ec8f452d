# Hold buffers and low-Vt cells of the top

# Layout to read, by default the top's results of the current build
HOLD_BREAKDOWN_RESULTS ?= $(TOP_RESULTS)
HOLD_BREAKDOWN_VIEWS ?= $(TOP_VIEWS)
HOLD_BREAKDOWN_OUT ?= $(BUILD)/checks/beaulor_mxe/hold_breakdown
HOLD_BREAKDOWN_IMAGE ?= doc/images/beaulor_mxe_hold.png
HOLD_BREAKDOWN_IMAGE_PIXELS ?= 1200
HOLD_BREAKDOWN_TIMEOUT ?= 1800

# Final layout. Vt recovery ran in the flow's own constraints, so its
# reasons are judged in 6_final.sdc.
HOLD_BREAKDOWN_FINAL_DB ?= $(HOLD_BREAKDOWN_RESULTS)/6_final.odb
HOLD_BREAKDOWN_FINAL_SDC ?= $(HOLD_BREAKDOWN_RESULTS)/6_final.sdc
HOLD_BREAKDOWN_FINAL_SPEF ?= $(HOLD_BREAKDOWN_RESULTS)/6_final.spef
HOLD_BREAKDOWN_FINAL_NETLIST ?= $(HOLD_BREAKDOWN_RESULTS)/6_final.v
HOLD_BREAKDOWN_FINAL_DEF ?= $(HOLD_BREAKDOWN_RESULTS)/6_final.def

# Every stage and the final layout are timed in sign-off's functional mode,
# where scan_en is held at 0. The stages' own SDC files leave it free.
HOLD_BREAKDOWN_SDC ?= constraints/beaulor_mxe_func.sdc constraints/beaulor_mxe.sdc

# Repair stages in the flow's order, each timed on its database and its
# parasitics (placement, global_routing, extract or spef), with the clock
# wire layer of its estimate. A routed stage is extracted in the session
# after the flow's own hook.
HOLD_BREAKDOWN_STAGES ?= tree route routed
HOLD_BREAKDOWN_PRE_EXTRACT_TCL ?= $(TOP_FLOW)/layer_rc.tcl
HOLD_BREAKDOWN_tree_LABEL ?= after the tree
HOLD_BREAKDOWN_tree_DB ?= $(HOLD_BREAKDOWN_RESULTS)/4_cts.odb
HOLD_BREAKDOWN_tree_PARASITICS ?= placement
HOLD_BREAKDOWN_tree_CLOCK_LAYER ?= $(shell sed -n 's/^set_wire_rc -clock -layer \([A-Z0-9]*\)$$/\1/p' \
    $(TOP_FLOW)/pre_cts.tcl)
HOLD_BREAKDOWN_route_LABEL ?= after global route
HOLD_BREAKDOWN_route_DB ?= $(HOLD_BREAKDOWN_RESULTS)/5_1_grt.odb
HOLD_BREAKDOWN_route_PARASITICS ?= global_routing
HOLD_BREAKDOWN_route_CLOCK_LAYER ?=
HOLD_BREAKDOWN_routed_LABEL ?= routed
HOLD_BREAKDOWN_routed_DB ?= $(HOLD_BREAKDOWN_RESULTS)/5_route.odb
HOLD_BREAKDOWN_routed_PARASITICS ?= extract
HOLD_BREAKDOWN_routed_CLOCK_LAYER ?=

# Vt recovery's margins, read from the top's flow settings
HOLD_BREAKDOWN_SETUP_MARGIN ?= $(shell sed -n 's/^export VT_RECOVERY_SETUP_MARGIN = \([0-9.]*\)$$/\1/p' $(TOP_CONFIG))
HOLD_BREAKDOWN_HOLD_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN = \([0-9.]*\)$$/\1/p' $(TOP_CONFIG))

# Leakage of an earlier layout's netlist, to compare with
HOLD_BREAKDOWN_COMPARE_NETLIST ?=
HOLD_BREAKDOWN_COMPARE_LABEL ?= earlier

# Sessions of the timer
# $(1) log, $(2) output, $(3) further variables
define hold_breakdown_layout
	HOLD_VIEWS=$(abspath $(HOLD_BREAKDOWN_VIEWS)) HOLD_OUT=$(abspath $(2)) $(3) \
	    $(call run_layout_script,$(1),$(2:.tsv=.log))
	@tail -n 2 $(2:.tsv=.log)

endef

# $(1) stage
define hold_breakdown_stage
	$(call hold_breakdown_layout,scripts/hold_breakdown_timing.tcl,$(HOLD_BREAKDOWN_OUT)/timing_$(1).tsv,\
	    HOLD_DB=$(abspath $(HOLD_BREAKDOWN_$(1)_DB)) HOLD_SDC="$(abspath $(HOLD_BREAKDOWN_SDC))" \
	    HOLD_PARASITICS=$(HOLD_BREAKDOWN_$(1)_PARASITICS) HOLD_CLOCK_WIRE_LAYER=$(HOLD_BREAKDOWN_$(1)_CLOCK_LAYER) \
	    HOLD_PRE_EXTRACT_TCL=$(abspath $(HOLD_BREAKDOWN_PRE_EXTRACT_TCL)) \
	    HOLD_ENDPOINTS=$(abspath $(HOLD_BREAKDOWN_OUT)/endpoints.txt))
endef

# $(1) netlist, $(2) output
define hold_breakdown_leakage
	LEAKAGE_NETLIST=$(abspath $(1)) LEAKAGE_TOP=beaulor_mxe LEAKAGE_BLOCK=mxe_tile HOLD_OUT=$(abspath $(2)) \
	    timeout $(HOLD_BREAKDOWN_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/hold_breakdown_leakage.tcl \
	    > $(2:.tsv=.log) 2>&1 || { tail -n 20 $(2:.tsv=.log); exit 1; }
	@tail -n 1 $(2:.tsv=.log)

endef

define hold_breakdown_endpoints
	@mkdir -p $(HOLD_BREAKDOWN_OUT)
	python3 scripts/hold_breakdown.py endpoints --netlist $(HOLD_BREAKDOWN_FINAL_NETLIST) \
	    --lef $(HOLD_BREAKDOWN_VIEWS)/mxe_tile.lef --out $(HOLD_BREAKDOWN_OUT)
endef

define hold_breakdown_picture
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(HOLD_BREAKDOWN_FINAL_DEF)) \
	    TILE_LEF=$(abspath $(HOLD_BREAKDOWN_VIEWS)/mxe_tile.lef) HOLD_CLASSES=$(abspath $(HOLD_BREAKDOWN_OUT)/buffers.tsv) \
	    IMAGE=$(abspath $(HOLD_BREAKDOWN_IMAGE)) IMAGE_PIXELS=$(HOLD_BREAKDOWN_IMAGE_PIXELS) \
	    timeout 600 openroad -gui -no_init -no_splash -exit flow/hold_image.tcl > $(HOLD_BREAKDOWN_OUT)/image.log 2>&1 \
	    || { tail -n 20 $(HOLD_BREAKDOWN_OUT)/image.log; exit 1; }
	@grep "^image:" $(HOLD_BREAKDOWN_OUT)/image.log
endef

# Hold buffers by class, their clock arrivals and slack at each repair
# stage and on the extracted layout, the LVT and SLVT cells that recovery
# left and why, leakage by kind, and the picture. The sessions run one at
# a time on two threads.
.PHONY: hold-breakdown hold-breakdown-image
hold-breakdown: THREADS = 2
hold-breakdown:
	@test -n "$(HOLD_BREAKDOWN_SETUP_MARGIN)" -a -n "$(HOLD_BREAKDOWN_HOLD_MARGIN)" \
	    || { echo "FAIL hold_breakdown: no Vt recovery margins found in $(TOP_CONFIG)"; exit 1; }
	$(hold_breakdown_endpoints)
	$(foreach stage,$(HOLD_BREAKDOWN_STAGES),$(call hold_breakdown_stage,$(stage)))
	$(call hold_breakdown_layout,scripts/hold_breakdown_timing.tcl,$(HOLD_BREAKDOWN_OUT)/timing_final.tsv,\
	    HOLD_DB=$(abspath $(HOLD_BREAKDOWN_FINAL_DB)) HOLD_SDC="$(abspath $(HOLD_BREAKDOWN_SDC))" \
	    HOLD_PARASITICS=spef HOLD_SPEF=$(abspath $(HOLD_BREAKDOWN_FINAL_SPEF)) \
	    HOLD_ENDPOINTS=$(abspath $(HOLD_BREAKDOWN_OUT)/endpoints.txt))
	$(call hold_breakdown_layout,scripts/hold_breakdown_vt.tcl,$(HOLD_BREAKDOWN_OUT)/vt.tsv,\
	    HOLD_DB=$(abspath $(HOLD_BREAKDOWN_FINAL_DB)) HOLD_SDC=$(abspath $(HOLD_BREAKDOWN_FINAL_SDC)) \
	    HOLD_SPEF=$(abspath $(HOLD_BREAKDOWN_FINAL_SPEF)) VT_RECOVERY_SETUP_MARGIN=$(HOLD_BREAKDOWN_SETUP_MARGIN) \
	    VT_RECOVERY_HOLD_MARGIN=$(HOLD_BREAKDOWN_HOLD_MARGIN) DONT_USE_CELLS='$(TOP_DONT_USE)')
	$(call hold_breakdown_leakage,$(HOLD_BREAKDOWN_FINAL_NETLIST),$(HOLD_BREAKDOWN_OUT)/leakage.tsv)
	$(if $(HOLD_BREAKDOWN_COMPARE_NETLIST),$(call hold_breakdown_leakage,$(HOLD_BREAKDOWN_COMPARE_NETLIST),\
	    $(HOLD_BREAKDOWN_OUT)/leakage_compare.tsv))
	python3 scripts/hold_breakdown.py report --buffers $(HOLD_BREAKDOWN_OUT)/buffers.tsv \
	    $(foreach stage,$(HOLD_BREAKDOWN_STAGES),--stage $(stage) '$(HOLD_BREAKDOWN_$(stage)_LABEL)' \
	    $(HOLD_BREAKDOWN_OUT)/timing_$(stage).tsv) --final $(HOLD_BREAKDOWN_OUT)/timing_final.tsv \
	    --latency $(HOLD_BREAKDOWN_VIEWS)/mxe_tile_latency.txt --vt $(HOLD_BREAKDOWN_OUT)/vt.tsv \
	    --leakage $(HOLD_BREAKDOWN_OUT)/leakage.tsv \
	    $(if $(HOLD_BREAKDOWN_COMPARE_NETLIST),--compare-leakage $(HOLD_BREAKDOWN_OUT)/leakage_compare.tsv \
	    --compare-label '$(HOLD_BREAKDOWN_COMPARE_LABEL)') --report $(HOLD_BREAKDOWN_OUT)/hold_breakdown.rpt
	$(hold_breakdown_picture)

hold-breakdown-image:
	$(hold_breakdown_endpoints)
	$(hold_breakdown_picture)

# The breakdown on bad inputs, which must fail: a netlist without hold
# buffers, a final layout without its SPEF, and timing of the final layout
# with no endpoint in it
.PHONY: check-hold-breakdown-bad-inputs
check-hold-breakdown-bad-inputs: THREADS = 2
check-hold-breakdown-bad-inputs:
	$(call expect_failure,hold_breakdown_buffers,python3 scripts/hold_breakdown.py endpoints \
	    --netlist tests/cases/hold_breakdown/no_hold_buffers.v --out $(CHECK_BAD)/hold_breakdown,no cell named hold)
	$(call expect_failure,hold_breakdown_spef,(HOLD_DB=$(abspath $(HOLD_BREAKDOWN_FINAL_DB)) \
	    HOLD_SDC="$(abspath $(HOLD_BREAKDOWN_SDC))" HOLD_PARASITICS=spef HOLD_SPEF=$(abspath $(CHECK_BAD))/missing.spef \
	    HOLD_ENDPOINTS=$(abspath tests/cases/hold_breakdown/endpoints.txt) HOLD_VIEWS=$(abspath $(HOLD_BREAKDOWN_VIEWS)) \
	    HOLD_OUT=$(abspath $(CHECK_BAD))/hold_breakdown_timing.tsv \
	    $(call run_layout_script,scripts/hold_breakdown_timing.tcl,$(CHECK_BAD)/hold_breakdown_timing.log)),no file .*spef)
	$(call expect_failure,hold_breakdown_section,python3 scripts/hold_breakdown.py report \
	    --buffers tests/cases/hold_breakdown/buffers.tsv \
	    --stage tree 'after the tree' tests/cases/hold_breakdown/timing_tree.tsv \
	    --final tests/cases/hold_breakdown/timing_final.tsv --latency tests/cases/hold_breakdown/latency.txt \
	    --vt tests/cases/hold_breakdown/vt.tsv --leakage tests/cases/hold_breakdown/leakage.tsv \
	    --report $(CHECK_BAD)/hold_breakdown.rpt,times no endpoint)

# Hold margin: the fall of hold slack at FF on the endpoints that the routed
# repair padded, from its own view to the flow's final extraction and to
# sign-off's (read from sign-off's timing table). Scan enables, the flops'
# SE pins and the tiles' scan_en pins, are held at 0 in sign-off's functional
# mode, so they are left out there.
HOLD_MARGIN_REPORTS := $(TOP_LAYOUT)/reports/asap7/beaulor_mxe/base
HOLD_MARGIN_SIGNOFF ?= $(BUILD)/signoff/beaulor_mxe/timing/func/FF/sta.tsv

.PHONY: hold-margin check-hold-margin-bad-inputs
hold-margin:
	@mkdir -p $(HOLD_BREAKDOWN_OUT)
	python3 scripts/hold_margin.py --before $(HOLD_MARGIN_REPORTS)/hold_routed_before_repair.txt \
	    --after $(HOLD_MARGIN_REPORTS)/hold_routed_after_repair.txt --extracted $(HOLD_MARGIN_REPORTS)/hold_final.txt \
	    --margin $(HOLD_BREAKDOWN_HOLD_MARGIN) --report $(HOLD_BREAKDOWN_OUT)/hold_margin_flow.txt
	@test -s $(HOLD_MARGIN_SIGNOFF) || { echo "FAIL hold_margin: no sign-off timing table $(HOLD_MARGIN_SIGNOFF)"; exit 1; }
	awk -F'\t' '$$1 == "slack" && $$2 == "min" && $$3 == "hold" { print $$6, $$5 * 1000 }' $(HOLD_MARGIN_SIGNOFF) \
	    > $(HOLD_BREAKDOWN_OUT)/hold_signoff_ff.txt
	python3 scripts/hold_margin.py --before $(HOLD_MARGIN_REPORTS)/hold_routed_before_repair.txt \
	    --after $(HOLD_MARGIN_REPORTS)/hold_routed_after_repair.txt --extracted $(HOLD_BREAKDOWN_OUT)/hold_signoff_ff.txt \
	    --margin $(HOLD_BREAKDOWN_HOLD_MARGIN) --untimed '/(SE|scan_en)$$' --report $(HOLD_BREAKDOWN_OUT)/hold_margin_signoff.txt

# The margin report on bad inputs: an unparsed line, and a padded endpoint
# that the extracted record lacks
check-hold-margin-bad-inputs:
	$(call expect_failure,hold_margin_unparsed,python3 scripts/hold_margin.py --before tests/cases/hold_margin/before.txt \
	    --after tests/cases/hold_margin/after.txt --extracted tests/cases/hold_margin/unparsed.txt --margin 11 \
	    --report $(CHECK_BAD)/hold_margin_unparsed.txt,unparsed line)
	$(call expect_failure,hold_margin_missing,python3 scripts/hold_margin.py --before tests/cases/hold_margin/before.txt \
	    --after tests/cases/hold_margin/after.txt --extracted tests/cases/hold_margin/missing.txt --margin 11 \
	    --report $(CHECK_BAD)/hold_margin_missing.txt,have no later slack)
	python3 scripts/hold_margin.py --before tests/cases/hold_margin/before.txt --after tests/cases/hold_margin/after.txt \
	    --extracted tests/cases/hold_margin/after.txt --margin 11 --report $(CHECK_BAD)/hold_margin_good.txt
