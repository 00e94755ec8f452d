# Beaulor-MXE build

include tools/tools.mk

THREADS ?= 8
BUILD := build
TILE_BUILD := $(BUILD)/mxe_tile
STAMPS := $(TILE_BUILD)/stamps

.PHONY: help
help:
	@echo "Targets:"
	@echo "  tile-synth            synthesize mxe_tile ($(TILE_BUILD)/synth)"
	@echo "  tile-plan             size the tile from its synthesized area (writes flow/mxe_tile/plan.mk and ir_feed_points.toml)"
	@echo "  tile-floorplan        floorplan, taps, grid and scan flops of mxe_tile"
	@echo "  tile-place            place mxe_tile, stitch its scan chains, write $(TILE_BUILD)/placed.def"
	@echo "  tile-cts              clock tree of mxe_tile, with setup and hold repaired at both corners"
	@echo "  tile-grt              global route of mxe_tile"
	@echo "  tile-route            detailed route and filler cells of mxe_tile"
	@echo "  tile-final            final database, DEF and GDS of mxe_tile"
	@echo "  tile-views            abstract LEF and Liberty at SS, TT and FF of the routed tile ($(TILE_BUILD)/views)"
	@echo "  tile-image            layout picture of the routed tile (doc/images/mxe_tile.png)"
	@echo "  tile-check-floorplan  hold the placed tile to its floorplan and scan targets"
	@echo "  tile-equivalence      prove the synthesized tile equal to its RTL"
	@echo "  tile-early            early sign-off of the placed tile"
	@echo "  clean-tile            remove $(TILE_BUILD)"
	@echo "  top-synth             synthesize the top from the current RTL ($(BUILD)/beaulor_mxe/synth)"
	@echo "  top-views             take the routed tile's views for the top"
	@echo "  top-floorplan         floorplan, pins, keep-out, tiles, strip, grid and scan flops of the top"
	@echo "  top-place             place the top, stitch its scan chains, write $(BUILD)/beaulor_mxe/placed.def"
	@echo "  top-cts               clock trees of the top"
	@echo "  top-grt               global route of the top"
	@echo "  top-route             detailed route and filler cells of the top"
	@echo "  top-final             final database, DEF and GDS of the top, with the tile merged in"
	@echo "  top-image             layout and clock pictures of the routed top (doc/images)"
	@echo "  top-check-floorplan   hold the placed top to its floorplan and scan targets"
	@echo "  top-early             early sign-off of the placed top"
	@echo "  eco-synth             synthesize the current RTL, or ECO_RTL, for a change ($(BUILD)/beaulor_mxe/eco/synth)"
	@echo "  eco-patch             show that the RTL is the routed top's, or map the change onto its spares and compare with ECO_PATCH"
	@echo "  eco                   make the change of ECO_PATCH, with its exceptions ECO_SDC, in metal on the routed top"
	@echo "  eco-timing            timing of the paths that the change made (also eco-route-diff, eco-image)"
	@echo "  check-spare-cells     reach of the spare cells at both levels, and the fit of the 1.4 patch at the top"
	@echo "  check-stall-wrap      STALL_WRAP testbench on the RTL and on a netlist of the top (STALL_WRAP_NETLIST)"
	@echo "  check-read-hold       read data held through a core reset during a register read, on the RTL"
	@echo "  check-hold-buffers    hold buffers of the routed top, grouped by path"
	@echo "  spare-netlists        synthesized netlists with the layout's spare cells, which sign-off compares"
	@echo "  spare-images          pictures of both levels with the spare cells marked"
	@echo "  flag-mutants          mutants of the FLAGS and ID logic of releases 1.2 and 1.4 ($(BUILD)/flag_mutants)"
	@echo "  signoff               every level from RTL to GDS, signed off, with the project's own checks"
	@echo "  ci                    the continuous integration run"

# Content stamps
# A stamp holds a hash of its inputs and is rewritten only when that hash
# changes, so a stage is redone on new content, never on a new date alone.
# A stage removes only its own results: make caches the folder's listing, so
# later results removed in a recipe would still count as present.
# $(1) files, $(2) settings
define update_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.$$PPID
	@if cmp -s $@.$$PPID $@; then rm $@.$$PPID; else mv $@.$$PPID $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Tile synthesis
TILE_RTL ?= rtl/mxe_pkg.sv rtl/mxe_clock_gate.sv rtl/mxe_carry_save_adder.sv rtl/mxe_booth_encoder.sv \
    rtl/mxe_booth_multiplier.sv rtl/mxe_addend.sv rtl/mxe_accumulator.sv rtl/mxe_accumulator_row.sv rtl/mxe_tile.sv
TILE_SDC := constraints/mxe_tile.sdc
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/mxe_tile.v

$(STAMPS)/synth: FORCE
	$(call update_stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LEAK_PRICE))

$(TILE_NETLIST): $(STAMPS)/synth
	$(call run_synthesis,mxe_tile,$(TILE_SYNTH),$(TILE_RTL),$(TILE_SDC))

.PHONY: tile-synth
tile-synth: $(TILE_NETLIST)

# Tile outline
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TILE_LEFS := $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: tile-plan
tile-plan: $(TILE_NETLIST)
	python3 flow/mxe_tile/plan.py --netlist $(TILE_NETLIST) --lef $(TILE_LEFS) \
	    --plan flow/mxe_tile/plan.mk --feeds flow/mxe_tile/ir_feed_points.toml

# Tile layout
TILE_LAYOUT := $(TILE_BUILD)/layout
TILE_RESULTS := $(TILE_LAYOUT)/results/asap7/mxe_tile/base
TILE_CONFIG := flow/mxe_tile/config.mk
TILE_FLOORPLAN_INPUTS := $(TILE_CONFIG) $(addprefix flow/mxe_tile/,plan.mk pins.tcl tapcell.tcl pdn.tcl scan_swap.tcl)
TILE_PLACE_INPUTS := $(TILE_CONFIG) flow/mxe_tile/post_global_place.tcl flow/spare_cells.tcl flow/mxe_tile/scan_stitch.tcl
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
TILE_FLOW_VARS := TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_BUILD=$(abspath $(TILE_BUILD)) \
    DONT_USE_CELLS='$(TILE_DONT_USE)'

$(STAMPS)/floorplan: $(TILE_NETLIST) FORCE
	$(call update_stamp,$(TILE_NETLIST) $(TILE_SDC) $(TILE_FLOORPLAN_INPUTS),$(TILE_DONT_USE))

$(TILE_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	rm -f $(TILE_RESULTS)/2_*
	$(call run_layout,$(TILE_CONFIG),$(TILE_LAYOUT),do-yosys do-1_synth do-floorplan,$(TILE_FLOW_VARS))

.PHONY: tile-floorplan
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

$(STAMPS)/place: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/2_floorplan.odb $(TILE_PLACE_INPUTS),$(TILE_DONT_USE))

$(TILE_RESULTS)/3_place.odb: $(STAMPS)/place
	rm -f $(TILE_RESULTS)/3_*
	$(call run_layout,$(TILE_CONFIG),$(TILE_LAYOUT),do-place,$(TILE_FLOW_VARS))

$(TILE_BUILD)/placed.def: $(TILE_RESULTS)/3_place.odb flow/mxe_tile/report_place.tcl
	DB=$(abspath $<) DEF=$(abspath $@) SDC=$(abspath $(TILE_RESULTS)/3_place.sdc) \
	    REPORT=$(abspath $(TILE_BUILD)/place_timing.rpt) TILE_LAYOUT=$(abspath $(TILE_LAYOUT)) \
	    $(call run_layout_script,flow/mxe_tile/report_place.tcl,$(TILE_BUILD)/report_place.log)
	@grep -E "^(wns|tns|scan_en)" $(TILE_BUILD)/place_timing.rpt

.PHONY: tile-place
tile-place: $(TILE_BUILD)/placed.def

# Tile clock tree
TILE_CTS_INPUTS := $(addprefix flow/mxe_tile/,clock.mk pre_cts.tcl post_cts.tcl)

$(STAMPS)/cts: $(TILE_RESULTS)/3_place.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(TILE_CTS_INPUTS),$(TILE_DONT_USE) $(LAYOUT_CTS_OPTIONS))

$(TILE_RESULTS)/4_cts.odb: $(STAMPS)/cts
	rm -f $(TILE_RESULTS)/4_*
	$(call run_layout,$(TILE_CONFIG),$(TILE_LAYOUT),do-cts,$(TILE_FLOW_VARS))

.PHONY: tile-cts
tile-cts: $(TILE_RESULTS)/4_cts.odb

# Tile routing
$(STAMPS)/grt: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/4_cts.odb,$(TILE_DONT_USE))

$(TILE_RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	rm -f $(TILE_RESULTS)/5_1_*
	$(call run_layout,$(TILE_CONFIG),$(TILE_LAYOUT),do-grt,$(TILE_FLOW_VARS))

.PHONY: tile-grt
tile-grt: $(TILE_RESULTS)/5_1_grt.odb

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	rm -f $(TILE_RESULTS)/5_[23]_* $(TILE_RESULTS)/5_route.*
	$(call run_layout,$(TILE_CONFIG),$(TILE_LAYOUT),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TILE_FLOW_VARS))

.PHONY: tile-route
tile-route: $(TILE_RESULTS)/5_route.odb

# Tile database, DEF and GDS
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	rm -f $(TILE_RESULTS)/6_*
	$(call run_layout,$(TILE_CONFIG),$(TILE_LAYOUT),do-finish do-gds,$(TILE_FLOW_VARS))

.PHONY: tile-final
tile-final: $(TILE_RESULTS)/6_final.gds

# Tile views for the top
# Each corner is written in a session of its own, because with several
# corners loaded every model takes the slow corner's clock-to-output.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNERS := SS TT FF

$(TILE_VIEWS)/mxe_tile.lef: $(TILE_RESULTS)/6_final.gds flow/mxe_tile/views.tcl $(TILE_SDC)
	@rm -rf $(TILE_VIEWS) && mkdir -p $(TILE_VIEWS)
	$(foreach corner,$(TILE_VIEW_CORNERS),VIEW_CORNER=$(corner) TILE_DB=$(abspath $(TILE_RESULTS)/6_final.odb) \
	    TILE_SPEF=$(abspath $(TILE_RESULTS)/6_final.spef) TILE_SDC=$(abspath $(TILE_SDC)) VIEW_DIR=$(abspath $(TILE_VIEWS)) \
	    $(call run_layout_script,flow/mxe_tile/views.tcl,$(TILE_VIEWS)/views_$(corner).log) &&) true
	@cat $(TILE_VIEWS)/mxe_tile_latency.txt

.PHONY: tile-views
tile-views: $(TILE_VIEWS)/mxe_tile.lef

# Tile picture
doc/images/mxe_tile.png: $(TILE_RESULTS)/6_final.gds flow/mxe_tile/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(TILE_RESULTS)/6_final.def) IMAGE=$(abspath $@) \
	    timeout 600 openroad -no_init -no_splash -exit flow/mxe_tile/image.tcl > $(TILE_BUILD)/image.log 2>&1 \
	    || { tail -20 $(TILE_BUILD)/image.log; exit 1; }

.PHONY: tile-image
tile-image: doc/images/mxe_tile.png

# Tile checks
$(TILE_BUILD)/floorplan.def: $(TILE_RESULTS)/2_floorplan.odb scripts/write_def.tcl
	DB=$(abspath $<) DEF=$(abspath $@) $(call run_layout_script,scripts/write_def.tcl,$(TILE_BUILD)/floorplan_def.log)

.PHONY: tile-check-floorplan
tile-check-floorplan: $(TILE_BUILD)/placed.def $(TILE_BUILD)/floorplan.def
	python3 scripts/check_floorplan.py --def $(TILE_BUILD)/placed.def --floorplan-def $(TILE_BUILD)/floorplan.def \
	    --config $(TILE_CONFIG) \
	    --lef $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(TILE_LEFS) --level tile --chains $(TILE_BUILD)/scan \
	    --feeds flow/mxe_tile/ir_feed_points.toml

EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

.PHONY: tile-equivalence
tile-equivalence: $(TILE_NETLIST)
	$(call run_equivalence,mxe_tile,$(TILE_BUILD)/equivalence,$(TILE_RTL),$(abspath $(TILE_NETLIST)),$(abspath $(TILE_SYNTH)/stages),scan_out)

.PHONY: tile-early
tile-early: $(TILE_BUILD)/placed.def
	signoff run signoff/mxe_tile.toml --early $(TILE_BUILD)/placed.def --out $(BUILD)/signoff-early/mxe_tile

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_BUILD)

# Top level and project checks
include flow/beaulor_mxe/top.mk
include scripts/checks.mk
include flow/vt_recovery.mk
include eco/eco.mk
include scripts/spare_cells.mk
include scripts/flag_mutants.mk
include scripts/stall_wrap.mk
include scripts/read_hold.mk
include scripts/hold_breakdown.mk
include scripts/review_cases.mk
include scripts/bench.mk
include scripts/correlation.mk

# Equivalence of the placed, scan-stitched tile with the RTL
.PHONY: tile-equivalence-placed
# The spare cells are taken out first: the RTL has no partner for a spare
# flop, and the proof found no relation between the registers with them in.
# Sign-off's equiv and rtl checks compare the spares on the final layout.
CHECK_TILE_FUNCTION_NETLIST := $(CHECK_TILE_NETLIST:.v=_function.v)

$(CHECK_TILE_FUNCTION_NETLIST): $(CHECK_TILE_NETLIST) scripts/strip_spares.py
	python3 scripts/strip_spares.py --netlist $< --top mxe_tile --out $@

tile-equivalence-placed: $(CHECK_TILE_FUNCTION_NETLIST)
	$(call run_equivalence,mxe_tile,$(TILE_BUILD)/equivalence_placed,$(TILE_RTL),$(abspath $(CHECK_TILE_FUNCTION_NETLIST)),$(abspath $(TILE_SYNTH)/stages),scan_out)

# Continuous integration
CI_OUT := $(BUILD)/ci

# Each step that needs no result of another runs beside it: the testbench,
# coverage and mutants of each level from the start, the placed tile's
# checks during the tile's route and the top's placement, and the top's
# early sign-off, flat timing and netlist checks during its floorplan
# checks. A step run beside writes its own log, shown when it has ended.
# $(1) log name, $(2) targets
ci_beside = $(MAKE) --no-print-directory $(2) > $(CI_OUT)/$(1).log 2>&1 &
# $(1) log name, $(2) shell variable that holds its process
ci_join = wait $$$(2) || failed="$$failed $(1)"; echo "ci: log of $(1)"; cat $(CI_OUT)/$(1).log;

.PHONY: ci ci-model ci-function ci-function-top ci-function-tile ci-layout ci-tile ci-top ci-flag-mutants
ci: ci-model
	@mkdir -p $(CI_OUT)
	@failed=""; $(call ci_beside,function_top,ci-function-top) top=$$!; \
	    $(call ci_beside,function_tile,ci-function-tile) tile=$$!; \
	    $(MAKE) --no-print-directory ci-layout || failed="layout"; \
	    $(call ci_join,function_top,top) $(call ci_join,function_tile,tile) \
	    if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi
	@echo "ci: passed"

ci-model:
	@echo "ci: model self-test"
	python3 -m model.selftest

ci-function: ci-function-top ci-function-tile

ci-function-top:
	@echo "ci: testbench, coverage and mutants of the top"
	signoff run signoff/beaulor_mxe.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/beaulor_mxe

ci-function-tile:
	@echo "ci: testbench, coverage and mutants of the tile"
	signoff run signoff/mxe_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mxe_tile

ci-layout:
	@mkdir -p $(CI_OUT)
	@echo "ci: the tile through placement"
	$(MAKE) --no-print-directory tile-place $(CHECK_TILE_NETLIST) $(CHECKS)/models/cells.f
	@failed=""; $(call ci_beside,tile,ci-tile) tile=$$!; \
	    $(MAKE) --no-print-directory ci-top || failed="top"; \
	    $(call ci_join,tile,tile) \
	    if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

ci-tile:
	@echo "ci: the placed tile's checks, the RTL simulations, and the checks on bad inputs and small cases"
	$(MAKE) --no-print-directory check-flow-tile tile-check-floorplan tile-equivalence-placed tile-early
	$(MAKE) --no-print-directory check-scan-shift-tile check-reset-rtl check-stall-wrap-rtl check-read-hold \
	    check-read-hold-bad check-bad-inputs-tile \
	    check-views-bad check-abstract-bad-inputs check-hold-margin-bad-inputs check-hold-buffers-bad ci-flag-mutants \
	    check-spare-cells-case check-spare-cells-bad-inputs $(CI_BENCH_CHECKS) $(CI_CORRELATION_CHECKS)

ci-top:
	@echo "ci: the top through placement, with the routed tile's views"
	$(MAKE) --no-print-directory tile-views top-views top-place
	@failed=""; $(call ci_beside,top_early,top-early) early=$$!; \
	    $(call ci_beside,flat_timing,check-bad-inputs-flat) flat=$$!; \
	    $(call ci_beside,netlists,eco-patch check-eco-bad-inputs check-stall-wrap-netlist check-stall-wrap-bad) netlists=$$!; \
	    $(MAKE) --no-print-directory top-check-floorplan check-flow-top check-bad-inputs-top || failed="top_checks"; \
	    $(call ci_join,top_early,early) $(call ci_join,flat_timing,flat) $(call ci_join,netlists,netlists) \
	    if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

# The mutants of the FLAGS and ID logic that the wrap testbench catches,
# each against that testbench alone; make signoff runs all 29 against both
# testbenches.
CI_FLAG_MUTANTS := sat_acc0_cleared_by_bit3 sat_acc1_cleared_by_bit2 sat_acc0_clear_ungated sat_acc1_clear_ungated \
    sat_acc_kept_by_reset rdata_sat_acc_swapped wdata_high_bits_from_low id_revision_01 stall_wrap_on_top_bit \
    stall_wrap_on_rise stall_wrap_at_last_count stall_wrap_counter_3 stall_wrap_clear_ungated stall_wrap_clear_wins \
    stall_wrap_cleared_by_bit3 stall_wrap_kept_by_reset rdata_stall_wrap_from_bit3 wdata_bit4_from_bit3 \
    wdata_bit4_dropped id_revision_02 wdata_all_ones_in_fabric_reset

ci-flag-mutants:
	python3 scripts/flag_mutants.py --out $(CI_OUT)/flag_mutants --runs stall_wrap \
	    --only $(subst $(space),$(comma),$(strip $(CI_FLAG_MUTANTS))) --parallel 4

include scripts/handoff.mk
include scripts/abstract.mk

# Whole sign-off of every level, from a clean checkout
# The tile is signed off first, because the top's level check reads its run.
# The project's own checks all run even where one fails, and make signoff
# then fails.
SIGNOFF_OUT := $(BUILD)/signoff
CHECK_FINAL := CHECK_TILE_DEF=$(TILE_RESULTS)/6_final.def CHECK_TOP_DEF=$(TOP_FINAL)/6_final.def \
    CHECK_TILE_SPEF=$(TILE_RESULTS)/6_final.spef CHECK_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
    CHECK_TOP_TREE_DEF=$(TOP_FINAL)/6_final.def CHECK_TOP_TREE_SPEF=$(TOP_FINAL)/6_final.spef \
    CHECK_TOP_BASE_DEF=$(TOP_FINAL)/6_final.def CHECK_FLAT_PROPAGATED=1 \
    STALL_WRAP_NETLIST=$(TOP_FINAL)/6_final.v STALL_WRAP_TILE=$(TILE_RESULTS)/6_final.v

.PHONY: signoff signoff-tile signoff-top signoff-checks
signoff: signoff-tile signoff-top signoff-checks
	@echo "signoff: every level and every check passed"

signoff-tile:
	$(MAKE) --no-print-directory tile-final tile-vt-recovery tile-check-floorplan tile-views tile-image \
	    doc/images/mxe_tile_spares.png $(TILE_SPARE_NETLIST)
	signoff run signoff/mxe_tile.toml --out $(SIGNOFF_OUT)/mxe_tile

signoff-top: signoff-tile
	$(MAKE) --no-print-directory top-final top-vt-recovery top-check-floorplan top-image doc/images/beaulor_mxe_spares.png \
	    $(TOP_SPARE_NETLIST) handoff check-views check-abstract
	signoff run signoff/beaulor_mxe.toml --out $(SIGNOFF_OUT)/beaulor_mxe

signoff-checks: signoff-top
	$(MAKE) --no-print-directory --keep-going $(CHECK_FINAL) check-all check-spare-cells check-hold-buffers check-stall-wrap check-read-hold flag-mutants \
	    hold-breakdown hold-margin check-hold-breakdown-bad-inputs $(SIGNOFF_BENCH_CHECKS) $(SIGNOFF_CORRELATION_CHECKS) \
	    $(SIGNOFF_REVIEW_CHECKS)

# Pictures of the spare cells at each level
# $(1) DEF, $(2) picture, $(3) pixels across, $(4) log, $(5) further variables
define spare_image
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(1)) IMAGE=$(abspath $(2)) IMAGE_PIXELS=$(3) $(5) \
	    timeout 600 openroad -gui -no_init -no_splash -exit flow/spare_image.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	@tail -n 1 $(4)
endef

doc/images/mxe_tile_spares.png: $(TILE_RESULTS)/6_final.gds flow/spare_image.tcl
	$(call spare_image,$(TILE_RESULTS)/6_final.def,$@,700,$(TILE_BUILD)/spare_image.log,)

doc/images/beaulor_mxe_spares.png: $(TOP_FINAL)/6_final.gds flow/spare_image.tcl
	$(call spare_image,$(TOP_FINAL)/6_final.def,$@,1000,$(TOP_BUILD)/spare_image.log,TILE_LEF=$(abspath $(TOP_VIEWS)/mxe_tile.lef))

.PHONY: spare-images
spare-images: doc/images/mxe_tile_spares.png doc/images/beaulor_mxe_spares.png

# Synthesized netlists with the layout's spare cells
# Sign-off's equivalence check compares the final netlist with these: a
# spare flop is matched by name, and its clock by the gate or port that the
# layout's tree hangs it on.
SPARE_CELL_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(TILE_LEFS)
TILE_SPARE_NETLIST := $(TILE_SYNTH)/mxe_tile_spares.v
TOP_SPARE_NETLIST := $(TOP_SYNTH)/beaulor_mxe_spares.v

$(TILE_SPARE_NETLIST): $(TILE_NETLIST) $(TILE_RESULTS)/6_final.gds scripts/spare_netlist.py
	python3 scripts/spare_netlist.py --netlist $(TILE_NETLIST) --top mxe_tile --def $(TILE_RESULTS)/6_final.def \
	    --lef $(SPARE_CELL_LEFS) --out $@

$(TOP_SPARE_NETLIST): $(TOP_NETLIST) $(TOP_FINAL)/6_final.gds scripts/spare_netlist.py
	python3 scripts/spare_netlist.py --netlist $(TOP_NETLIST) --top beaulor_mxe --def $(TOP_FINAL)/6_final.def \
	    --lef $(SPARE_CELL_LEFS) $(TOP_VIEWS)/mxe_tile.lef --out $@

.PHONY: spare-netlists
spare-netlists: $(TILE_SPARE_NETLIST) $(TOP_SPARE_NETLIST)
