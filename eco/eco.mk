# Metal-only change on the routed top
#
# The base is release 1.3: the top is synthesized from the 1.3 text of the
# files that the change touched (eco/base) and built by the usual flow. The
# change is then mapped onto the base's spare cells and routed in metal.

include tools/eco.mk

ECO_BUILD := $(TOP_BUILD)/eco
ECO_STAMPS := $(ECO_BUILD)/stamps

# Synthesize the changed RTL
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/beaulor_mxe.v

$(ECO_STAMPS)/synth: FORCE
	$(call update_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LEAK_PRICE) mxe_tile)

$(ECO_NETLIST): export SYNTH_BLACKBOXES = mxe_tile
$(ECO_NETLIST): THREADS = $(TOP_THREADS)
$(ECO_NETLIST): $(ECO_STAMPS)/synth
	$(call run_synthesis,beaulor_mxe,$(ECO_SYNTH),$(TOP_RTL),$(TOP_SDC))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# Cones of the change, cut where the base layout already has the signal
ECO_BASE_LAYOUT_NETLIST := $(TOP_RESULTS)/6_final.v
ECO_BASE_LAYOUT_DEF := $(TOP_RESULTS)/6_final.def
ECO_RESIDUAL := $(ECO_BUILD)/residual.v
ECO_RECORD := $(ECO_BUILD)/record.json
ECO_DONT_USE := $(ECO_BUILD)/dont_use.txt
ECO_MAPPED := $(ECO_BUILD)/mapped.v
ECO_MAP_SCRIPTS := eco/map_spares.py eco/derive_patch.py scripts/netlist.py scripts/layout.py

ECO_CANDIDATES := $(ECO_BUILD)/candidates.txt
ECO_TAP_SLACK := $(ECO_BUILD)/tap_slack.txt

# List the nets that could serve as taps, then time the base at their
# drivers, so that each tap is the candidate with the most setup slack
$(ECO_CANDIDATES): $(ECO_NETLIST) $(TOP_NETLIST) $(TOP_RESULTS)/6_final.gds $(ECO_MAP_SCRIPTS)
	@mkdir -p $(ECO_BUILD)/first
	python3 eco/map_spares.py residual --base $(TOP_NETLIST) --new $(ECO_NETLIST) --layout $(ECO_BASE_LAYOUT_NETLIST) \
	    --lib-dir $(ASAP7_LIB_DIR) --residual $(ECO_BUILD)/first/residual.v --dont-use $(ECO_BUILD)/first/dont_use.txt \
	    --record $(ECO_BUILD)/first/record.json --candidates $@

$(ECO_TAP_SLACK): $(ECO_CANDIDATES) eco/tap_slack.tcl
	TAP_NETLIST=$(abspath $(ECO_BASE_LAYOUT_NETLIST)) TAP_SPEF=$(abspath $(TOP_RESULTS)/6_final.spef) \
	    TOP_VIEWS=$(abspath $(TOP_VIEWS)) TAP_SDC="$(abspath constraints/beaulor_mxe_func.sdc $(TOP_SDC))" \
	    TAP_CANDIDATES=$(abspath $<) TAP_SLACK=$(abspath $@) \
	    timeout 900 sta -no_init -no_splash -threads 1 -exit eco/tap_slack.tcl > $(ECO_BUILD)/tap_slack.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/tap_slack.log; exit 1; }
	@grep -E "^(tap_slack|FAIL)" $(ECO_BUILD)/tap_slack.log
	@! grep -q "^FAIL" $(ECO_BUILD)/tap_slack.log

$(ECO_RESIDUAL): $(ECO_TAP_SLACK)
	python3 eco/map_spares.py residual --base $(TOP_NETLIST) --new $(ECO_NETLIST) --layout $(ECO_BASE_LAYOUT_NETLIST) \
	    --lib-dir $(ASAP7_LIB_DIR) --residual $@ --dont-use $(ECO_DONT_USE) --record $(ECO_RECORD) --tap-slack $<

# Map it onto the spare kinds
$(ECO_MAPPED): $(ECO_RESIDUAL)
	$(call run_spare_mapping,$(ECO_RESIDUAL),$(ECO_DONT_USE),$@)

# Assign each mapped cell to a spare near its connections
ECO_PATCH := eco/patch_1_4.tcl
ECO_DERIVED := $(ECO_BUILD)/patch_1_4.tcl

$(ECO_DERIVED): $(ECO_MAPPED)
	python3 eco/map_spares.py assign --layout $(ECO_BASE_LAYOUT_NETLIST) --def $(ECO_BASE_LAYOUT_DEF) \
	    --lib-dir $(ASAP7_LIB_DIR) --record $(ECO_RECORD) --mapped $(ECO_MAPPED) --patch $@

# The committed patch must be the one that the current RTL gives
.PHONY: eco-patch eco-patch-update
eco-patch: $(ECO_DERIVED)
	@cmp -s $(ECO_DERIVED) $(ECO_PATCH) || { diff $(ECO_PATCH) $(ECO_DERIVED) | head -20; \
	    echo "eco: $(ECO_PATCH) is not the patch of the current RTL; make eco-patch-update writes it"; exit 1; }
	python3 eco/map_spares.py check --layout $(ECO_BASE_LAYOUT_NETLIST) --lib-dir $(ASAP7_LIB_DIR) --patch $(ECO_PATCH)
	@echo "eco: $(ECO_PATCH) matches the patch derived from the current RTL"

eco-patch-update: $(ECO_DERIVED)
	cp $(ECO_DERIVED) $(ECO_PATCH)

# Apply the patch to the routed base, in metal
ECO_VARIANT := eco
ECO_RESULTS := $(TOP_LAYOUT)/results/asap7/beaulor_mxe/$(ECO_VARIANT)
ECO_LOGS := $(TOP_LAYOUT)/logs/asap7/beaulor_mxe/$(ECO_VARIANT)
ECO_INPUTS := $(ECO_PATCH) eco/apply_spares.tcl constraints/beaulor_mxe_eco.sdc $(TOP_FLOW)/layer_rc.tcl $(TOP_CONFIG)
ECO_VARS := $(TOP_FLOW_VARS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(abspath eco/apply_spares.tcl) \
    RUN_LOG_NAME_STEM=eco_apply ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_LAYER_RC=$(abspath $(TOP_FLOW)/layer_rc.tcl) \
    ECO_REPORT=$(abspath $(ECO_BUILD)/eco.rpt) ECO_REPORT_DIR=$(abspath $(ECO_BUILD)) \
    ECO_SDC=$(abspath constraints/beaulor_mxe_eco.sdc)

$(ECO_STAMPS)/apply: $(TOP_RESULTS)/6_final.gds FORCE
	$(call update_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO_INPUTS),$(TOP_STAGE_SETTINGS))

$(ECO_RESULTS)/6_1_fill.odb: THREADS = $(TOP_THREADS)
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/apply
	rm -rf $(ECO_RESULTS) $(ECO_BUILD)/eco.rpt
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_base.sdc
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

.PHONY: eco eco-apply
eco-apply: $(ECO_RESULTS)/6_1_fill.odb
eco: eco-patch $(ECO_RESULTS)/6_final.gds

# The rebuilt base against the 1.3 release
.PHONY: check-eco-base
check-eco-base: $(TOP_RESULTS)/6_final.gds scripts/layout_digest.py
	python3 scripts/layout_digest.py --compare eco/base_1_3.sha256 --netlist $(TOP_NETLIST) \
	    --layout-netlist $(TOP_RESULTS)/6_final.v --odb $(TOP_RESULTS)/6_final.odb --gds $(TOP_RESULTS)/6_final.gds \
	    --tile-gds $(TILE_RESULTS)/6_final.gds

# Picture of the patched region, the used spares marked
doc/images/beaulor_mxe_eco_1_4.png: $(ECO_RESULTS)/6_final.gds eco/eco_image.tcl
	@mkdir -p doc/images
	sed -n 's/^    {\(spare_g[0-9]*_[a-z0-9]*\) \([a-z0-9]*\) .*/\1 \2/p' $(ECO_PATCH) > $(ECO_BUILD)/eco_cells.txt
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(ECO_RESULTS)/6_final.def) TILE_LEF=$(abspath $(TOP_VIEWS)/mxe_tile.lef) \
	    ECO_CELLS=$(abspath $(ECO_BUILD)/eco_cells.txt) ECO_NETS=$(abspath $(ECO_BUILD)/eco_nets.txt) IMAGE=$(abspath $@) \
	    timeout 600 openroad -gui -no_init -no_splash -exit eco/eco_image.tcl \
	    > $(ECO_BUILD)/image.log 2>&1 || { tail -20 $(ECO_BUILD)/image.log; exit 1; }

.PHONY: eco-image
eco-image: doc/images/beaulor_mxe_eco_1_4.png

# The patch checks on bad inputs: a patch that is not the current RTL's, a
# mapping that needs a kind the spares near it lack, and a patch that names
# a cell that is no spare
.PHONY: check-eco-bad-inputs
check-eco-bad-inputs: $(ECO_MAPPED)
	@mkdir -p $(CHECK_BAD)/eco
	sed '0,/^    {spare_g/s/^    {spare_g[0-9]*_\([a-z]*\)/    {spare_g53_\1/' $(ECO_PATCH) > $(CHECK_BAD)/eco/stale_patch.tcl
	$(call expect_failure,eco_patch_stale,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-patch \
	    ECO_PATCH=$(CHECK_BAD)/eco/stale_patch.tcl,is not the patch of the current RTL)
	$(call expect_failure,eco_patch_far_kind,python3 eco/map_spares.py assign --layout $(ECO_BASE_LAYOUT_NETLIST) \
	    --def $(ECO_BASE_LAYOUT_DEF) --lib-dir $(ASAP7_LIB_DIR) --record $(ECO_RECORD) --mapped $(ECO_MAPPED) \
	    --reach 4 --patch $(CHECK_BAD)/eco/far_kind.tcl,past 4.0 um)
	awk '{ print } !done && /\);[ \t]*$$/ { print "  XOR2xp5_ASAP7_75t_R eco_bad_xor (.A(in_0), .B(in_1), .Y());"; done = 1 }' \
	    $(ECO_MAPPED) > $(CHECK_BAD)/eco/xor_mapped.v
	$(call expect_failure,eco_patch_missing_kind,python3 eco/map_spares.py assign --layout $(ECO_BASE_LAYOUT_NETLIST) \
	    --def $(ECO_BASE_LAYOUT_DEF) --lib-dir $(ASAP7_LIB_DIR) --record $(ECO_RECORD) \
	    --mapped $(CHECK_BAD)/eco/xor_mapped.v --patch $(CHECK_BAD)/eco/xor.tcl,which is no spare kind)
	sed '0,/^    {spare_g[0-9]*_[a-z0-9]* /s/^    {spare_g[0-9]*_[a-z0-9]* /    {input48 /' $(ECO_PATCH) \
	    > $(CHECK_BAD)/eco/not_spare.tcl
	$(call expect_failure,eco_patch_not_spare,python3 eco/map_spares.py check --layout $(ECO_BASE_LAYOUT_NETLIST) \
	    --lib-dir $(ASAP7_LIB_DIR) --patch $(CHECK_BAD)/eco/not_spare.tcl,is not a spare cell)
	sed '0,/^    {spare_g[0-9]*_nand2 nand2 .* {A [^ ]* B/s/{A [^ ]* B/{B/' $(ECO_PATCH) > $(CHECK_BAD)/eco/tied_input.tcl
	$(call expect_failure,eco_patch_tied_input,python3 eco/map_spares.py check --layout $(ECO_BASE_LAYOUT_NETLIST) \
	    --lib-dir $(ASAP7_LIB_DIR) --patch $(CHECK_BAD)/eco/tied_input.tcl,connects .* not )

# Timing of the new paths at the slow and fast corners, on the flow's parasitics
ECO_TIMING_CORNERS := SS FF

.PHONY: eco-timing
eco-timing: $(ECO_RESULTS)/6_final.gds eco/eco_timing.tcl
	@mkdir -p $(ECO_BUILD)/timing
	$(foreach corner,$(ECO_TIMING_CORNERS),ECO_CORNER=$(corner) ECO_NETLIST=$(abspath $(ECO_RESULTS)/6_final.v) \
	    ECO_SPEF=$(abspath $(ECO_RESULTS)/6_final.spef) ECO_PATCH=$(abspath $(ECO_PATCH)) TOP_VIEWS=$(abspath $(TOP_VIEWS)) \
	    ECO_SDC="$(abspath constraints/beaulor_mxe_func.sdc constraints/beaulor_mxe.sdc constraints/beaulor_mxe_eco.sdc)" \
	    timeout 900 sta -no_init -no_splash -threads 1 -exit eco/eco_timing.tcl > $(ECO_BUILD)/timing/$(corner).log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/timing/$(corner).log; exit 1; }; grep -E "^(figure|FAIL|eco_timing)" $(ECO_BUILD)/timing/$(corner).log;)
	@! grep -q "^FAIL" $(ECO_BUILD)/timing/*.log

# Wiring that the change altered, and no new wire in the keep-out
.PHONY: eco-route-diff check-eco-route-bad-input
eco-route-diff: $(ECO_RESULTS)/6_final.gds eco/route_diff.py
	python3 eco/route_diff.py --base $(TOP_RESULTS)/6_final.def --patched $(ECO_RESULTS)/6_final.def \
	    --touched $(ECO_BUILD)/eco_nets.txt --keepout $(SPARE_TOP_KEEPOUT) --report $(ECO_BUILD)/route_diff.txt

# A wire added to a patch net inside the keep-out must fail
check-eco-route-bad-input: $(ECO_RESULTS)/6_final.gds eco/route_diff.py
	@mkdir -p $(CHECK_BAD)/eco
	awk '/^ *- eco_net_0 / { found = 1 } found && /\+ ROUTED / { sub(/\+ ROUTED /, "+ ROUTED M4 ( 380000 280000 ) ( 390000 280000 ) NEW "); found = 0 } { print }' \
	    $(ECO_RESULTS)/6_final.def > $(CHECK_BAD)/eco/keepout_wire.def
	$(call expect_failure,eco_route_keepout,python3 eco/route_diff.py --base $(TOP_RESULTS)/6_final.def \
	    --patched $(CHECK_BAD)/eco/keepout_wire.def --keepout $(SPARE_TOP_KEEPOUT),new wire in the keep-out)

# The wrap testbench on the patched layout's netlist, where a spare flop
# holds FLAGS bit 4
ECO_FLAG_CELL = $(shell sed -n 's/^    {\(spare_g[0-9]*_sdfh\) sdfh {u_core_regs\.flags\[4\]}.*/\1/p' $(ECO_PATCH))

.PHONY: check-stall-wrap-patched
check-stall-wrap-patched: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-stall-wrap-netlist STALL_WRAP_NETLIST=$(ECO_RESULTS)/6_final.v \
	    STALL_WRAP_TILE=$(TILE_RESULTS)/6_final.v STALL_WRAP_FLAG_CELL=$(ECO_FLAG_CELL) STALL_WRAP_OUT=$(CHECKS)/stall_wrap_patched

# A used spare with an input left on its tie, and a base that is not the release's
.PHONY: check-eco-base-bad-input
check-eco-base-bad-input: $(TOP_RESULTS)/6_final.gds scripts/layout_digest.py
	@mkdir -p $(CHECK_BAD)/eco
	sed '0,/^[0-9a-f]/s/^\([0-9a-f]\)/0/;0,/^0[0-9a-f]/s/^0\([0-9a-f]\)/f\1/' eco/base_1_3.sha256 > $(CHECK_BAD)/eco/other_base.sha256
	$(call expect_failure,eco_base_other,python3 scripts/layout_digest.py --compare $(CHECK_BAD)/eco/other_base.sha256 \
	    --netlist $(TOP_NETLIST) --layout-netlist $(TOP_RESULTS)/6_final.v --odb $(TOP_RESULTS)/6_final.odb \
	    --gds $(TOP_RESULTS)/6_final.gds --tile-gds $(TILE_RESULTS)/6_final.gds,differs from the release)
