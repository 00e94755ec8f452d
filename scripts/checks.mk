# Project checks

include tools/sim.mk

CHECKS := $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
CHECK_TILE_BUILD := $(BUILD)/mxe_tile
CHECK_TOP_BUILD := $(BUILD)/beaulor_mxe
CHECK_TILE_RESULTS := $(CHECK_TILE_BUILD)/layout/results/asap7/mxe_tile/base
CHECK_TOP_RESULTS := $(CHECK_TOP_BUILD)/layout/results/asap7/beaulor_mxe/base

# Kit and tile views
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_CELL_LEFS := $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_TILE_VIEWS ?= $(CHECK_TILE_BUILD)/views
CHECK_TOP_LEFS = $(CHECK_CELL_LEFS) $(CHECK_TILE_VIEWS)/mxe_tile.lef
CHECK_TILE_SS_LIB = $(CHECK_TILE_VIEWS)/mxe_tile_SS.lib

# Layouts checked, the placed ones until final ones exist
CHECK_TILE_DEF ?= $(CHECK_TILE_BUILD)/placed.def
CHECK_TOP_DEF ?= $(CHECK_TOP_BUILD)/placed.def
CHECK_TILE_TREE_DEF ?= $(CHECK_TILE_RESULTS)/6_final.def
CHECK_TILE_TREE_SPEF ?= $(CHECK_TILE_RESULTS)/6_final.spef
CHECK_TOP_TREE_DEF ?= $(CHECKS)/beaulor_mxe/4_cts.def
CHECK_TOP_TREE_SPEF ?=
CHECK_TILE_CHAINS ?= $(sort $(wildcard $(CHECK_TILE_BUILD)/scan/chain*.txt))
CHECK_TOP_SCAN_DIR ?= $(CHECK_TOP_BUILD)/scan
CHECK_TOP_CHAINS ?= $(sort $(wildcard $(CHECK_TOP_SCAN_DIR)/chain*.txt))
CHECK_TILE_SPEF ?=
CHECK_TOP_SPEF ?=

CHECK_TILE_SDC := constraints/mxe_tile_func.sdc constraints/mxe_tile.sdc
CHECK_TOP_SDC_func := constraints/beaulor_mxe_func.sdc constraints/beaulor_mxe.sdc
CHECK_TOP_SDC_shift := constraints/beaulor_mxe_shift.sdc constraints/beaulor_mxe.sdc
CHECK_OPENROAD := timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 2 -exit

.PHONY: check-all
check-all: check-vt-mix check-spare-power check-cell-total check-clock-tree check-scan-shift check-reset check-flow check-flat-timing

# Netlists written from the layouts, named after their DEF
CHECK_TILE_NETLIST := $(CHECKS)/mxe_tile/$(notdir $(CHECK_TILE_DEF:.def=.v))
CHECK_TOP_NETLIST := $(CHECKS)/beaulor_mxe/$(notdir $(CHECK_TOP_DEF:.def=.v))
CHECK_TOP_OWN_NETLIST ?= $(CHECK_TOP_NETLIST)

$(CHECK_TILE_NETLIST): $(CHECK_TILE_DEF) scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_LEFS="$(CHECK_CELL_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	    $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -n 20 $(@:.v=.log); exit 1; }

$(CHECK_TOP_NETLIST): $(CHECK_TOP_DEF) scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_LEFS="$(CHECK_TOP_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	    $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -n 20 $(@:.v=.log); exit 1; }

# The top's database after its tree is in the router's own format, so the
# router writes its DEF.
$(CHECKS)/beaulor_mxe/4_cts.def: THREADS = 2
$(CHECKS)/beaulor_mxe/4_cts.def: $(CHECK_TOP_RESULTS)/4_cts.odb scripts/write_def.tcl
	@mkdir -p $(dir $@)
	DB=$< DEF=$@ $(call run_layout_script,scripts/write_def.tcl,$(@:.def=_def.log))

$(CHECKS)/models/cells.f: scripts/cell_models.py
	python3 scripts/cell_models.py --out $(dir $@)

# Vt mix and leakage at TT, spare cells included in the mix and also counted apart
.PHONY: check-vt-mix
check-vt-mix: $(CHECK_TILE_NETLIST) $(CHECK_TOP_OWN_NETLIST)
	python3 scripts/vt_mix.py --netlist $< --top mxe_tile --level tile --leakage \
	    --report $(CHECKS)/mxe_tile/vt_mix.txt --timeout $(CHECK_TIMEOUT)
	python3 scripts/vt_mix.py --netlist $(CHECK_TOP_OWN_NETLIST) --top beaulor_mxe --level top --block mxe_tile \
	    --leakage --report $(CHECKS)/beaulor_mxe/vt_mix.txt --timeout $(CHECK_TIMEOUT)

# Estimated power of the spare cells at TT
# The timer's default activity is used, with every clock toggling each
# cycle, so the figures are an estimate and not the sign-off power run.
.PHONY: check-spare-power
check-spare-power: $(CHECK_TILE_NETLIST) $(CHECK_TOP_OWN_NETLIST)
	python3 scripts/spare_power.py --netlist $< --top mxe_tile --level tile --sdc $(CHECK_TILE_SDC) \
	    --report $(CHECKS)/mxe_tile/spare_power.txt --timeout $(CHECK_TIMEOUT)
	python3 scripts/spare_power.py --netlist $(CHECK_TOP_OWN_NETLIST) --top beaulor_mxe --level top --block mxe_tile \
	    --sdc $(CHECK_TOP_SDC_func) --report $(CHECKS)/beaulor_mxe/spare_power.txt --timeout $(CHECK_TIMEOUT)

# Placed cell total and utilization, spare cells counted apart
.PHONY: check-cell-total
check-cell-total:
	python3 scripts/cell_total.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) --lef $(CHECK_TOP_LEFS) \
	    --report $(CHECKS)/cell_total.txt

# Hold buffers of the routed top, grouped by path, against the target of
# release 1.5
TOP_HOLD_BUFFERS_MAX := 2746

.PHONY: check-hold-buffers
check-hold-buffers: $(CHECK_TOP_OWN_NETLIST)
	@mkdir -p $(CHECKS)/beaulor_mxe
	python3 scripts/hold_buffers.py --netlist $(CHECK_TOP_OWN_NETLIST) --lef $(CHECK_TILE_VIEWS)/mxe_tile.lef \
	    --max $(TOP_HOLD_BUFFERS_MAX) > $(CHECKS)/beaulor_mxe/hold_buffers.txt 2>&1; status=$$?; \
	    head -n 12 $(CHECKS)/beaulor_mxe/hold_buffers.txt; grep -E "^(figure|PASS|FAIL)" $(CHECKS)/beaulor_mxe/hold_buffers.txt; \
	    exit $$status

# The count judged on a netlist with more hold buffers than allowed
.PHONY: check-hold-buffers-bad
check-hold-buffers-bad:
	$(call expect_failure,hold_buffers_over,python3 scripts/hold_buffers.py \
	    --netlist tests/cases/hold_buffers/two_hold_buffers.v --max 1,FAIL hold_buffers)

# Clock skew and insertion delay, once each level has its tree
.PHONY: check-clock-tree check-clock-tree-tile check-clock-tree-top
check-clock-tree: check-clock-tree-tile check-clock-tree-top

check-clock-tree-tile:
	python3 scripts/clock_tree.py --level tile --def $(CHECK_TILE_TREE_DEF) --spef $(CHECK_TILE_TREE_SPEF) \
	    --lef $(CHECK_CELL_LEFS) --sdc $(CHECK_TILE_SDC) --log $(CHECKS)/mxe_tile/clock_tree.log \
	    --timeout $(CHECK_TIMEOUT)

check-clock-tree-top: $(CHECK_TOP_TREE_DEF)
	python3 scripts/clock_tree.py --level top --def $(CHECK_TOP_TREE_DEF) $(if $(CHECK_TOP_TREE_SPEF),--spef $(CHECK_TOP_TREE_SPEF)) \
	    --lef $(CHECK_TOP_LEFS) --block-lib $(CHECK_TILE_SS_LIB) --clocks clk hclk --sdc $(CHECK_TOP_SDC_func) \
	    --log $(CHECKS)/beaulor_mxe/clock_tree.log --timeout $(CHECK_TIMEOUT)

# Scan shift through every chain
.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-top
check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile: $(CHECK_TILE_NETLIST) $(CHECKS)/models/cells.f
	python3 scripts/scan_shift/scan_chains.py --netlist $< --top mxe_tile \
	    --chains $(or $(CHECK_TILE_CHAINS),$(CHECK_TILE_BUILD)/scan/chain0.txt) \
	    --harness $(CHECKS)/scan_tile/scan_harness.sv
	printf '%s\n' "-f $(abspath $(CHECKS)/models/cells.f)" $(abspath $< $(CHECKS)/scan_tile/scan_harness.sv) \
	    $(abspath scripts/scan_shift/scan_shift_tb.sv) > $(CHECKS)/scan_tile/files.f
	$(call run_simulation,$(CHECKS)/scan_tile,$(CHECKS)/scan_tile/files.f,scan_shift_tb,scan_shift)

# The top's chains pass through the tiles' scan ports, so the tile netlist
# is read with the top's.
check-scan-shift-top: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECKS)/models/cells.f
	python3 scripts/scan_shift/scan_chains.py --netlist $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
	    --top beaulor_mxe --block mxe_tile $(if $(CHECK_TOP_CHAINS),--chains $(CHECK_TOP_CHAINS)) \
	    --harness $(CHECKS)/scan_top/scan_harness.sv
	printf '%s\n' "-f $(abspath $(CHECKS)/models/cells.f)" \
	    $(abspath $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECKS)/scan_top/scan_harness.sv) \
	    $(abspath scripts/scan_shift/scan_shift_tb.sv) > $(CHECKS)/scan_top/files.f
	$(call run_simulation,$(CHECKS)/scan_top,$(CHECKS)/scan_top/files.f,scan_shift_tb,scan_shift)

# Four-state reset of the whole design
.PHONY: check-reset check-reset-rtl check-reset-netlist
check-reset: check-reset-rtl check-reset-netlist

CHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CHECK_GATE_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

check-reset-rtl:
	@mkdir -p $(CHECKS)/reset_rtl
	printf '%s\n' "-v $(CHECK_GATE_MODEL)" $(abspath $(CHECK_RTL) scripts/reset_sim/reset_x_tb.sv) \
	    > $(CHECKS)/reset_rtl/files.f
	$(call run_simulation,$(CHECKS)/reset_rtl,$(CHECKS)/reset_rtl/files.f,reset_x_tb,reset_x)

# The netlists are those of the layouts, the tile's in every tile.
check-reset-netlist: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECKS)/models/cells.f
	@mkdir -p $(CHECKS)/reset_netlist
	printf '%s\n' "-f $(abspath $(CHECKS)/models/cells.f)" $(abspath $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
	    scripts/reset_sim/reset_x_tb.sv) > $(CHECKS)/reset_netlist/files.f
	$(call run_simulation,$(CHECKS)/reset_netlist,$(CHECKS)/reset_netlist/files.f,reset_x_tb,reset_x)

# Constraints, macros and supplies of the placed designs
.PHONY: check-flow check-flow-tile check-flow-top
check-flow: check-flow-tile check-flow-top

check-flow-tile:
	python3 scripts/flow_check.py --level tile --def $(CHECK_TILE_DEF) --lef $(CHECK_CELL_LEFS) --sdc $(CHECK_TILE_SDC) \
	    --log $(CHECKS)/mxe_tile/flow_check.log --timeout $(CHECK_TIMEOUT)

check-flow-top:
	python3 scripts/flow_check.py --level top --def $(CHECK_TOP_DEF) --lef $(CHECK_TOP_LEFS) \
	    --block-lib $(CHECK_TILE_SS_LIB) --sdc $(CHECK_TOP_SDC_func) --log $(CHECKS)/beaulor_mxe/flow_check.log \
	    --timeout $(CHECK_TIMEOUT)

# Flat timing of the tiles and the top, setup at SS and hold at FF
# Parasitics are read when both SPEF files are given. Clocks are propagated
# once the netlists hold their trees (CHECK_FLAT_PROPAGATED = 1).
CHECK_FLAT_PROPAGATED ?= 0
CHECK_FLAT_EXTRA_SDC ?=
CHECK_FLAT_RUNS := func_SS func_FF shift_SS shift_FF

CHECK_FLAT_TARGETS := $(addprefix check-flat-timing-,$(CHECK_FLAT_RUNS))

.PHONY: check-flat-timing $(CHECK_FLAT_TARGETS)
check-flat-timing: $(CHECK_FLAT_TARGETS)

$(CHECK_FLAT_TARGETS): check-flat-timing-%: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(CHECKS)/flat
	FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_MODE=$(firstword $(subst _, ,$*)) \
	    FLAT_NETLISTS="$^" FLAT_SDC="$(CHECK_TOP_SDC_$(firstword $(subst _, ,$*))) $(CHECK_FLAT_EXTRA_SDC)" \
	    FLAT_TILE_SPEF="$(CHECK_TILE_SPEF)" FLAT_TOP_SPEF="$(CHECK_TOP_SPEF)" FLAT_PROPAGATED=$(CHECK_FLAT_PROPAGATED) \
	    timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
	    > $(CHECKS)/flat/$*.log 2>&1; status=$$?; grep -E "^(flat_timing|figure|PASS|FAIL)" $(CHECKS)/flat/$*.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS flat_timing" $(CHECKS)/flat/$*.log; then \
	        echo "FAIL flat_timing $*: exit $$status"; exit 1; fi

# Each check on a bad input, which must fail
# A target passes only when the check under it reports FAIL.
CHECK_BAD := $(CHECKS)/bad

# $(1) name, $(2) command, $(3) pattern that the failing log must hold
define expect_failure
	@mkdir -p $(CHECK_BAD)
	@echo "bad input: $(1)"
	@if $(2) > $(CHECK_BAD)/$(1).log 2>&1; then tail -n 5 $(CHECK_BAD)/$(1).log; echo "FAIL $(1): the check passed"; exit 1; fi
	@grep -E "$(3)" $(CHECK_BAD)/$(1).log | head -n 3
	@if grep -qE "$(3)" $(CHECK_BAD)/$(1).log; then echo "PASS $(1): the check failed"; \
	    else tail -n 5 $(CHECK_BAD)/$(1).log; echo "FAIL $(1): the check failed for another reason"; exit 1; fi
endef

# The checks of the tile, the top and the flat timing, each on its own
# inputs, so that each group can run once its level is placed
.PHONY: check-bad-inputs check-bad-inputs-tile check-bad-inputs-top check-bad-inputs-flat
check-bad-inputs: check-bad-inputs-tile check-bad-inputs-top check-bad-inputs-flat

check-bad-inputs-tile: $(CHECKS)/models/cells.f $(TILE_BUILD)/floorplan.def $(TILE_BUILD)/placed.def $(CHECK_TILE_NETLIST)
	python3 tests/cases/floorplan/widen_rows.py --def $(TILE_BUILD)/floorplan.def --out $(CHECK_BAD)/floorplan/wide_rows.def
	$(call expect_failure,start_utilization,python3 scripts/check_floorplan.py --def $(TILE_BUILD)/placed.def \
	    --floorplan-def $(CHECK_BAD)/floorplan/wide_rows.def --config $(TILE_CONFIG) --lef $(CHECK_CELL_LEFS) \
	    --level tile --chains $(TILE_BUILD)/scan,FAIL: start utilization)
	$(call expect_failure,vt_mix,python3 scripts/vt_mix.py --netlist tests/cases/vt_mix/slvt_heavy.v --top vt_case --level bad,SLVT 75.0% above)
	$(call expect_failure,clock_tree,python3 scripts/clock_tree.py --level bad --def $(CHECK_TILE_DEF) \
	    --lef $(CHECK_CELL_LEFS) --sdc $(CHECK_TILE_SDC) --log $(CHECK_BAD)/clock_tree_run.log,has no clock tree)
	$(call expect_failure,scan_chains,python3 scripts/scan_shift/scan_chains.py --netlist tests/cases/scan/broken_enable.v \
	    --top scan_case --chains tests/cases/scan/chain0_short.txt --harness $(CHECK_BAD)/scan/unused.sv,differs from the netlist)
	python3 scripts/scan_shift/scan_chains.py --netlist tests/cases/scan/broken_enable.v --top scan_case \
	    --harness $(CHECK_BAD)/scan/scan_harness.sv > $(CHECK_BAD)/scan_trace.log
	printf '%s\n' "-f $(abspath $(CHECKS)/models/cells.f)" $(abspath tests/cases/scan/broken_enable.v \
	    $(CHECK_BAD)/scan/scan_harness.sv scripts/scan_shift/scan_shift_tb.sv) > $(CHECK_BAD)/scan/files.f
	$(call expect_failure,scan_shift,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-simulation-bad-scan,chain 1 cycle)
	printf '%s\n' $(abspath tests/cases/reset_x/unreset_top.sv scripts/reset_sim/reset_x_tb.sv) \
	    > $(CHECK_BAD)/reset_files.f
	$(call expect_failure,reset_x,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-simulation-bad-reset,cmd_ready is)
	$(call expect_failure,flow_check,python3 scripts/flow_check.py --level bad --def $(CHECK_TILE_DEF) \
	    --lef $(CHECK_CELL_LEFS) --sdc tests/cases/flow_check/unmatched_tile.sdc --log $(CHECK_BAD)/flow_check_run.log,not found)
	sed '/ spare_g00_sdfh /,/;/ s/\.CLK([^)]*)/.CLK()/' $(CHECK_TILE_NETLIST) > $(CHECK_BAD)/spare_unclocked.v
	$(call expect_failure,spare_power,python3 scripts/spare_power.py --netlist $(CHECK_BAD)/spare_unclocked.v \
	    --top mxe_tile --level bad --sdc $(CHECK_TILE_SDC) --report $(CHECK_BAD)/spare_power.txt \
	    --timeout $(CHECK_TIMEOUT),spare flops have no clock at their clock pin)
	$(call expect_failure,hold_buffers,python3 scripts/hold_buffers.py --netlist $(CHECK_TILE_NETLIST) \
	    --top mxe_tile,no hold buffer found)

# These read the placed top and the routed tile's views.
check-bad-inputs-top: $(CHECK_TILE_DEF) $(CHECK_TOP_DEF)
	$(call expect_failure,cell_total,python3 scripts/cell_total.py --tile-def $(CHECK_TILE_DEF) \
	    --top-def $(CHECK_TILE_DEF) --lef $(CHECK_TOP_LEFS),places 0 mxe_tile)
	python3 tests/cases/flow_check/make_faults.py --tile-def $(CHECK_TILE_DEF) --top-def $(CHECK_TOP_DEF) \
	    --out $(CHECK_BAD)/faults
	$(call expect_failure,flow_check_supply,python3 scripts/flow_check.py --level bad \
	    --def $(CHECK_BAD)/faults/tile_open_supply.def --lef $(CHECK_CELL_LEFS) --sdc $(CHECK_TILE_SDC) \
	    --log $(CHECK_BAD)/flow_check_supply_run.log,is on no POWER net)
	$(call expect_failure,flow_check_macros,python3 scripts/flow_check.py --level bad \
	    --def $(CHECK_BAD)/faults/top_macros.def --lef $(CHECK_TOP_LEFS) --block-lib $(CHECK_TILE_SS_LIB) \
	    --sdc $(CHECK_TOP_SDC_func) --log $(CHECK_BAD)/flow_check_macros_run.log,overlap)

check-bad-inputs-flat: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call expect_failure,flat_timing,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing-func_SS \
	    CHECK_TILE_SPEF=$(CHECK_BAD)/missing.spef CHECK_TOP_SPEF=$(CHECK_BAD)/missing.spef,no file)
	$(call expect_failure,flat_timing_groups,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    check-flat-timing-func_SS CHECK_FLAT_EXTRA_SDC=tests/cases/flat_timing/tight_hclk_group.sdc,setup slack between registers below zero)

.PHONY: check-simulation-bad-scan check-simulation-bad-reset
check-simulation-bad-scan:
	$(call run_simulation,$(CHECK_BAD)/scan,$(CHECK_BAD)/scan/files.f,scan_shift_tb,scan_shift)

check-simulation-bad-reset:
	$(call run_simulation,$(CHECK_BAD)/reset,$(CHECK_BAD)/reset_files.f,reset_x_tb,reset_x)
