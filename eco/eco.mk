# Functional ECO on the routed top
#
# The base is the current release: the top's synthesized netlist and its
# routed layout. A later change synthesizes the new RTL, derives the patch
# against the base netlist, and applies it to the routed base. Release 1.3
# has no change, so the derived patch is empty.

ECO_BUILD := $(TOP_BUILD)/eco
ECO_STAMPS := $(ECO_BUILD)/stamps

# Synthesize the changed RTL
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/beaulor_mxe.v
ECO_RTL ?= $(TOP_RTL)

$(ECO_STAMPS)/synth: FORCE
	$(call update_stamp,$(ECO_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LEAK_PRICE) mxe_tile)

$(ECO_NETLIST): export SYNTH_BLACKBOXES = mxe_tile
$(ECO_NETLIST): THREADS = $(TOP_THREADS)
$(ECO_NETLIST): $(ECO_STAMPS)/synth
	$(call run_synthesis,beaulor_mxe,$(ECO_SYNTH),$(ECO_RTL),$(TOP_SDC))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# Derive the patch against the base netlist
# ECO_PATCH names the committed patch of a change. Without one, the RTL
# must equal the base's, and the derived patch must be empty.
ECO_PATCH ?=
ECO_DERIVED := $(ECO_BUILD)/patch.tcl

$(ECO_DERIVED): $(ECO_NETLIST) $(TOP_NETLIST) eco/derive_patch.py scripts/netlist.py
	python3 eco/derive_patch.py --base $(TOP_NETLIST) --new $(ECO_NETLIST) --patch $@

.PHONY: eco-patch
eco-patch: $(ECO_DERIVED)
ifeq ($(ECO_PATCH),)
	@grep -q "^# 0 gates and 0 registers" $(ECO_DERIVED) || { grep "^# [0-9]* gates" $(ECO_DERIVED); \
	    echo "eco: the RTL differs from the base layout's, and no ECO_PATCH is named"; exit 1; }
	@echo "eco: the RTL equals the base layout's, so the patch is empty"
else
	@cmp -s $(ECO_DERIVED) $(ECO_PATCH) || { diff $(ECO_PATCH) $(ECO_DERIVED) | head -20; \
	    echo "eco: $(ECO_PATCH) is not the patch of the current RTL"; exit 1; }
	@echo "eco: $(ECO_PATCH) matches the patch derived from the current RTL"
endif

# Apply the patch to the routed base
ECO_VARIANT := eco
ECO_RESULTS := $(TOP_LAYOUT)/results/asap7/beaulor_mxe/$(ECO_VARIANT)
ECO_LOGS := $(TOP_LAYOUT)/logs/asap7/beaulor_mxe/$(ECO_VARIANT)
ECO_INPUTS := $(ECO_PATCH) eco/apply_patch.tcl $(TOP_FLOW)/strip_join.tcl $(TOP_FLOW)/layer_rc.tcl $(TOP_CONFIG)
ECO_VARS := $(TOP_FLOW_VARS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(abspath eco/apply_patch.tcl) RUN_LOG_NAME_STEM=eco_apply \
    ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_LAYER_RC=$(abspath $(TOP_FLOW)/layer_rc.tcl) \
    ECO_STRIP_JOIN=$(abspath $(TOP_FLOW)/strip_join.tcl) ECO_SCAN_BASE=$(abspath $(TOP_BUILD)/scan) \
    ECO_SCAN_DIR=$(abspath $(ECO_BUILD)/scan) ECO_REPORT=$(abspath $(ECO_BUILD)/eco.rpt) ECO_REPORT_DIR=$(abspath $(ECO_BUILD)) \
    ECO_TAP_BUF_CELL=BUFx2_ASAP7_75t_R

$(ECO_STAMPS)/apply: $(TOP_RESULTS)/6_final.gds FORCE
	$(call update_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(wildcard $(TOP_BUILD)/scan/chain*.txt) $(ECO_INPUTS),$(TOP_STAGE_SETTINGS))

$(ECO_RESULTS)/6_1_fill.odb: THREADS = $(TOP_THREADS)
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/apply
	@test -n "$(ECO_PATCH)" || { echo "eco: name the patch to apply with ECO_PATCH"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/scan $(ECO_BUILD)/eco.rpt
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_base.sdc
	cp $(TOP_RESULTS)/6_final.spef $(ECO_RESULTS)/eco_base.spef
	@date +%s > $(ECO_BUILD)/start_time
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),run,$(ECO_VARS))
	@grep -q "^eco: done" $(ECO_LOGS)/eco_apply.log || { tail -20 $(ECO_LOGS)/eco_apply.log; echo "eco: the patch did not apply"; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Final reports, database, DEF and GDS of the patched top
# The final stage runs without Vt recovery and clock trim, which would
# change cells of the base.
$(ECO_RESULTS)/6_final.gds: THREADS = $(TOP_THREADS)
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $@
	$(call run_layout,$(TOP_CONFIG),$(TOP_LAYOUT),do-6_report do-gds,$(TOP_FLOW_VARS) FLOW_VARIANT=$(ECO_VARIANT) \
	    PRE_FINAL_REPORT_TCL=$(abspath $(TOP_FLOW)/layer_rc.tcl))
	@echo "eco: run time $$(( $$(date +%s) - $$(cat $(ECO_BUILD)/start_time) )) s from the base layout to the patched GDS" \
	    | tee $(ECO_BUILD)/run_time.txt

.PHONY: eco
eco: eco-patch $(ECO_RESULTS)/6_final.gds

# Picture of the patched region, the added cells highlighted
.PHONY: eco-image
eco-image: $(ECO_RESULTS)/6_final.gds eco/eco_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(ECO_RESULTS)/6_final.def) TILE_LEF=$(abspath $(TOP_VIEWS)/mxe_tile.lef) \
	    ECO_CELLS=$(abspath $(ECO_BUILD)/eco_cells.txt) IMAGE=$(abspath $(ECO_BUILD)/eco.png) \
	    timeout 600 openroad -gui -no_init -no_splash -exit eco/eco_image.tcl \
	    > $(ECO_BUILD)/image.log 2>&1 || { tail -20 $(ECO_BUILD)/image.log; exit 1; }

# The patch checks on bad inputs: a patch that is not the current RTL's,
# and a new netlist that has lost a register
.PHONY: check-eco-bad-inputs
check-eco-bad-inputs: $(ECO_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(CHECK_BAD)/eco
	$(call expect_failure,eco_patch_stale,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-patch \
	    ECO_PATCH=eco/patch_1_2.tcl,is not the patch of the current RTL)
	awk '/^ *DFFHQNx1_ASAP7_75t_R .*u_core_regs\.flags\[3\]/ { skip = 1 } skip && /;/ { skip = 0; next } !skip' \
	    $(ECO_NETLIST) > $(CHECK_BAD)/eco/lost_register.v
	$(call expect_failure,eco_patch_lost_register,python3 eco/derive_patch.py --base $(TOP_NETLIST) \
	    --new $(CHECK_BAD)/eco/lost_register.v --patch $(CHECK_BAD)/eco/lost_register.tcl,registers removed)
