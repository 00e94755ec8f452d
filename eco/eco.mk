# Metal-only change on the routed top
#
# The base is the current release: the top's synthesized netlist and its
# routed layout. ECO_PATCH names the committed patch of a change and ECO_SDC
# its own exceptions. With no change named, the RTL must be the base's.

include tools/eco.mk

ECO_BUILD := $(TOP_BUILD)/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCH ?=
ECO_SDC ?=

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
ECO_DERIVED := $(ECO_BUILD)/patch.tcl

$(ECO_DERIVED): $(ECO_MAPPED)
	python3 eco/map_spares.py assign --layout $(ECO_BASE_LAYOUT_NETLIST) --def $(ECO_BASE_LAYOUT_DEF) \
	    --lef $(CHECK_TOP_LEFS) --lib-dir $(ASAP7_LIB_DIR) --record $(ECO_RECORD) --mapped $(ECO_MAPPED) --patch $@

# The committed patch must be the one that the current RTL gives
# With no patch named, the derived patch against the base netlist must be
# empty. A next state that changes with no new gate leaves the patch's
# header at 0 gates and 0 registers, so the changed registers are counted.
ECO_NEW_NETLIST ?= $(ECO_NETLIST)
ECO_EMPTY_PATCH ?= $(ECO_BUILD)/empty_patch.tcl

.PHONY: eco-patch eco-patch-update
ifeq ($(ECO_PATCH),)
eco-patch: $(ECO_NEW_NETLIST) $(TOP_NETLIST) eco/derive_patch.py scripts/netlist.py
	@mkdir -p $(dir $(ECO_EMPTY_PATCH))
	python3 eco/derive_patch.py --base $(TOP_NETLIST) --new $(ECO_NEW_NETLIST) --patch $(ECO_EMPTY_PATCH) \
	    > $(ECO_EMPTY_PATCH:.tcl=.log) 2>&1; status=$$?; cat $(ECO_EMPTY_PATCH:.tcl=.log); \
	    if [ $$status -ne 0 ]; then echo "eco: no patch derived against the base netlist"; exit 1; fi
	@grep -q "^derive_patch: 0 gates, 0 new registers, 0 changed registers" $(ECO_EMPTY_PATCH:.tcl=.log) || { \
	    echo "eco: the RTL differs from the base layout's, and no ECO_PATCH is named"; exit 1; }
	@echo "eco: the RTL equals the base layout's, so the patch is empty"
else
eco-patch: $(ECO_DERIVED)
	@cmp -s $(ECO_DERIVED) $(ECO_PATCH) || { diff $(ECO_PATCH) $(ECO_DERIVED) | head -20; \
	    echo "eco: $(ECO_PATCH) is not the patch of the current RTL; make eco-patch-update writes it"; exit 1; }
	python3 eco/map_spares.py check --layout $(ECO_BASE_LAYOUT_NETLIST) --lib-dir $(ASAP7_LIB_DIR) --patch $(ECO_PATCH)
	@echo "eco: $(ECO_PATCH) matches the patch derived from the current RTL"
endif

eco-patch-update: $(ECO_DERIVED)
	@test -n "$(ECO_PATCH)" || { echo "eco: name the patch to write with ECO_PATCH"; exit 1; }
	cp $(ECO_DERIVED) $(ECO_PATCH)

# Apply the patch to the routed base, in metal
ECO_VARIANT := eco
ECO_RESULTS := $(TOP_LAYOUT)/results/asap7/beaulor_mxe/$(ECO_VARIANT)
ECO_LOGS := $(TOP_LAYOUT)/logs/asap7/beaulor_mxe/$(ECO_VARIANT)
ECO_INPUTS := $(ECO_PATCH) $(ECO_SDC) eco/apply_spares.tcl $(TOP_FLOW)/layer_rc.tcl $(TOP_CONFIG)
ECO_VARS := $(TOP_FLOW_VARS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(abspath eco/apply_spares.tcl) \
    RUN_LOG_NAME_STEM=eco_apply ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_LAYER_RC=$(abspath $(TOP_FLOW)/layer_rc.tcl) \
    ECO_REPORT=$(abspath $(ECO_BUILD)/eco.rpt) ECO_REPORT_DIR=$(abspath $(ECO_BUILD)) \
    ECO_SDC=$(abspath $(ECO_SDC))

$(ECO_STAMPS)/apply: $(TOP_RESULTS)/6_final.gds FORCE
	$(call update_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO_INPUTS),$(TOP_STAGE_SETTINGS))

$(ECO_RESULTS)/6_1_fill.odb: THREADS = $(TOP_THREADS)
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/apply
	@test -n "$(ECO_PATCH)" && test -n "$(ECO_SDC)" || { \
	    echo "eco: name the change's patch with ECO_PATCH and its exceptions with ECO_SDC"; exit 1; }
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

# Picture of the patched region, the used spares marked
.PHONY: eco-image
eco-image: $(ECO_RESULTS)/6_final.gds eco/eco_image.tcl
	sed -n 's/^    {\(spare_g[0-9]*_[a-z0-9]*\) \([a-z0-9]*\) .*/\1 \2/p' $(ECO_PATCH) > $(ECO_BUILD)/eco_cells.txt
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(ECO_RESULTS)/6_final.def) TILE_LEF=$(abspath $(TOP_VIEWS)/mxe_tile.lef) \
	    ECO_CELLS=$(abspath $(ECO_BUILD)/eco_cells.txt) ECO_NETS=$(abspath $(ECO_BUILD)/eco_nets.txt) \
	    IMAGE=$(abspath $(ECO_BUILD)/eco.png) timeout 600 openroad -gui -no_init -no_splash -exit eco/eco_image.tcl \
	    > $(ECO_BUILD)/image.log 2>&1 || { tail -20 $(ECO_BUILD)/image.log; exit 1; }

# The empty-patch check on bad inputs: a new netlist in which FLAGS bit 4
# is tied low, a changed next state with no new gate, and one that has lost
# the register of FLAGS bit 3
.PHONY: check-eco-bad-inputs
check-eco-bad-inputs: $(ECO_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(CHECK_BAD)/eco
	$(call tie_wrap_flag,$(ECO_NETLIST),$(CHECK_BAD)/eco/flag_tied.v)
	$(call expect_failure,eco_patch_changed,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-patch \
	    ECO_NEW_NETLIST=$(CHECK_BAD)/eco/flag_tied.v ECO_EMPTY_PATCH=$(CHECK_BAD)/eco/flag_tied.tcl,RTL differs from the base)
	awk '/^ *DFFHQNx1_ASAP7_75t_R .*u_core_regs\.flags\[3\]/ { skip = 1 } skip && /;/ { skip = 0; next } !skip' \
	    $(ECO_NETLIST) > $(CHECK_BAD)/eco/lost_register.v
	$(call expect_failure,eco_patch_lost_register,python3 eco/derive_patch.py --base $(TOP_NETLIST) \
	    --new $(CHECK_BAD)/eco/lost_register.v --patch $(CHECK_BAD)/eco/lost_register.tcl,registers removed)

# The mapping's checks on bad inputs, once a change is named: a patch that
# is not the current RTL's, a mapping that needs a kind the spares near it
# lack, and a patch that names a cell that is no spare
.PHONY: check-eco-map-bad-inputs
check-eco-map-bad-inputs: $(ECO_MAPPED)
	@mkdir -p $(CHECK_BAD)/eco
	sed '0,/^    {spare_g/s/^    {spare_g[0-9]*_\([a-z]*\)/    {spare_g53_\1/' $(ECO_PATCH) > $(CHECK_BAD)/eco/stale_patch.tcl
	$(call expect_failure,eco_patch_stale,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-patch \
	    ECO_PATCH=$(CHECK_BAD)/eco/stale_patch.tcl,is not the patch of the current RTL)
	$(call expect_failure,eco_patch_far_kind,python3 eco/map_spares.py assign --layout $(ECO_BASE_LAYOUT_NETLIST) \
	    --def $(ECO_BASE_LAYOUT_DEF) --lef $(CHECK_TOP_LEFS) --lib-dir $(ASAP7_LIB_DIR) --record $(ECO_RECORD) \
	    --mapped $(ECO_MAPPED) --reach 4 --patch $(CHECK_BAD)/eco/far_kind.tcl,past 4.0 um)
	awk '{ print } !done && /\);[ \t]*$$/ { print "  XOR2xp5_ASAP7_75t_R eco_bad_xor (.A(in_0), .B(in_1), .Y());"; done = 1 }' \
	    $(ECO_MAPPED) > $(CHECK_BAD)/eco/xor_mapped.v
	$(call expect_failure,eco_patch_missing_kind,python3 eco/map_spares.py assign --layout $(ECO_BASE_LAYOUT_NETLIST) \
	    --def $(ECO_BASE_LAYOUT_DEF) --lef $(CHECK_TOP_LEFS) --lib-dir $(ASAP7_LIB_DIR) --record $(ECO_RECORD) \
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
	    ECO_SDC="$(abspath constraints/beaulor_mxe_func.sdc constraints/beaulor_mxe.sdc $(ECO_SDC))" \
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

# The wrap testbench on the patched layout's netlist, naming the spare flop
# that holds FLAGS bit 4 where the patch puts it on one
ECO_FLAG_CELL = $(if $(ECO_PATCH),$(shell sed -n 's/^    {\(spare_g[0-9]*_sdfh\) sdfh {u_core_regs\.flags\[4\]}.*/\1/p' $(ECO_PATCH)))

.PHONY: check-stall-wrap-patched
check-stall-wrap-patched: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-stall-wrap-netlist STALL_WRAP_NETLIST=$(ECO_RESULTS)/6_final.v \
	    STALL_WRAP_TILE=$(TILE_RESULTS)/6_final.v STALL_WRAP_FLAG_CELL=$(ECO_FLAG_CELL) STALL_WRAP_OUT=$(CHECKS)/stall_wrap_patched
