# Spare cell checks

SPARE_PATCH ?= eco/patch_1_2.tcl
SPARE_FIT_RADIUS ?= 30

# The 1.4 change fitted again on the top's spares, at the points where its
# connections lay on its base, the routed 1.3 top
SPARE_ECO_PATCH ?= eco/patch_1_4.tcl
SPARE_ECO_POINTS ?= tests/cases/spare_cells/patch_1_4_points.txt

# Read the keep-out and the rows' halo round each tile from the top's own
# files. Including them instead would export the floorplan's variables to
# every recipe of the flow.
SPARE_TOP_KEEPOUT := $(or $(TOP_KEEPOUT),$(shell sed -n 's/^export TOP_KEEPOUT *= *//p' flow/beaulor_mxe/plan.mk))
SPARE_TOP_HALO := $(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' flow/beaulor_mxe/config.mk)

.PHONY: check-spare-cells check-spare-cells-case check-spare-cells-bad-inputs
# Spare cells that flow/spare_cells.tcl places: 20 groups of 14 in the
# tile, and 42 groups of 14 and 12 channel groups of 13 at the top
SPARE_TILE_CELLS := 280
SPARE_TOP_CELLS := 744

# The reach limits judge the spares as placed, so the top's is taken on the
# base layout, and again on the complete groups that the 1.4 change leaves
# when it is fitted there. The 1.2 patch's fit is reported. Where a metal-only
# change has been made, the spares that it used and the reach of the complete
# groups left on the patched layout are reported too.
CHECK_TOP_BASE_DEF ?= $(CHECK_TOP_DEF)

check-spare-cells:
	python3 scripts/spare_cells.py --level mxe_tile --def $(CHECK_TILE_DEF) --lef $(CHECK_CELL_LEFS) \
	    --max-reach 20 --expect-cells $(SPARE_TILE_CELLS) --report $(CHECKS)/mxe_tile/spare_cells.txt
	python3 scripts/spare_cells.py --level beaulor_mxe --def $(CHECK_TOP_BASE_DEF) --lef $(CHECK_TOP_LEFS) \
	    --max-reach 30 --expect-cells $(SPARE_TOP_CELLS) --keepout $(SPARE_TOP_KEEPOUT) --halo $(SPARE_TOP_HALO) \
	    --eco-patch $(SPARE_ECO_PATCH) --eco-points $(SPARE_ECO_POINTS) \
	    --patch $(SPARE_PATCH) --fit-radius $(SPARE_FIT_RADIUS) --fit-report-only \
	    --report $(CHECKS)/beaulor_mxe/spare_cells_base.txt
ifneq ($(abspath $(CHECK_TOP_DEF)),$(abspath $(CHECK_TOP_BASE_DEF)))
	python3 scripts/spare_cells.py --level beaulor_mxe --def $(CHECK_TOP_DEF) --lef $(CHECK_TOP_LEFS) \
	    --expect-cells $(SPARE_TOP_CELLS) --keepout $(SPARE_TOP_KEEPOUT) --halo $(SPARE_TOP_HALO) \
	    --report $(CHECKS)/beaulor_mxe/spare_cells.txt
else
	@echo "spare_cells: the top's layout is its base, so no patched layout is reported"
endif

# Points of the 1.4 patch on its base, from that base's routed netlist and
# DEF (SPARE_ECO_BASE holds 6_final.v and 6_final.def)
SPARE_ECO_BASE ?=

.PHONY: spare-eco-points
spare-eco-points:
	@test -n "$(SPARE_ECO_BASE)" || { echo "spare_cells: name the patch's base results with SPARE_ECO_BASE"; exit 1; }
	python3 eco/map_spares.py points --layout $(SPARE_ECO_BASE)/6_final.v --def $(SPARE_ECO_BASE)/6_final.def \
	    --lef $(CHECK_TOP_LEFS) --lib-dir $(ASAP7_LIB_DIR) --patch $(SPARE_ECO_PATCH) --points $(SPARE_ECO_POINTS)

# Small level with four spare groups, its patches and its faults
SPARE_CASE := $(CHECKS)/spare_cells_case
SPARE_CASE_RUN = python3 scripts/spare_cells.py --lef $(SPARE_CASE)/cells.lef --max-reach 20 \
    --keepout 85 45 100 60 --halo 1.08 --fit-radius 20

$(SPARE_CASE)/spare_case.def: tests/cases/spare_cells/make_case.py
	python3 $< --out $(SPARE_CASE)

check-spare-cells-case: $(SPARE_CASE)/spare_case.def
	$(SPARE_CASE_RUN) --level case --def $< --patch $(SPARE_CASE)/patch.tcl \
	    --eco-patch $(SPARE_CASE)/eco_patch.tcl --eco-points $(SPARE_CASE)/eco_points.txt \
	    --report $(SPARE_CASE)/spare_cells.txt

# Layouts built before the spare cells, such as release 1.2's, can be given
# here; each must fail.
SPARE_FREE_TILE_DEF ?=
SPARE_FREE_TOP_DEF ?=

check-spare-cells-bad-inputs: $(SPARE_CASE)/spare_case.def
	$(call expect_failure,spare_cells_free,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/spare_free.def,\
	    no spare cells)
	$(call expect_failure,spare_cells_reach,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/far_register.def,\
	    u_far.lonely.* above 20 um)
	$(call expect_failure,spare_cells_kind,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/missing_nor.def,\
	    incomplete group spare_g03 at [0-9.]+ um lacks nor)
	$(call expect_failure,spare_cells_keepout,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/spare_case.def \
	    --keepout 9 9 13 11,spare_g00_[a-z0-9]+ lies in the keep-out)
	$(call expect_failure,spare_cells_halo,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/block_halo.def,\
	    in the block u_block with its 1.08 um halo)
	$(call expect_failure,spare_cells_fit,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/spare_case.def \
	    --patch $(SPARE_CASE)/misfit_patch.tcl,fit: eco_cell_8 finds no spare within 20 um)
	$(call expect_failure,spare_cells_register,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/spare_case.def \
	    --patch $(SPARE_CASE)/unknown_register_patch.tcl,patch register u_regs.missing.* is not in the DEF)
	$(call expect_failure,spare_cells_count,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/spare_case.def \
	    --expect-cells 999,the flow placed 999)
	$(call expect_failure,spare_cells_fit_reach,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/spare_case.def \
	    --eco-patch $(SPARE_CASE)/eco_flop_patch.tcl --eco-points $(SPARE_CASE)/eco_flop_points.txt,\
	    reach after the fit: u_regs.data.2.* is [0-9.]+ um from the nearest complete group .* above 20 um)
	$(call expect_failure,spare_cells_fit_points,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/spare_case.def \
	    --eco-patch $(SPARE_CASE)/eco_patch.tcl --eco-points $(SPARE_CASE)/eco_flop_points.txt,\
	    holds the points of another patch)
	sed 's/( spare_g00_nand2 A ) //' $(SPARE_CASE)/spare_case.def > $(SPARE_CASE)/floating_input.def
	$(call expect_failure,spare_cells_floating,$(SPARE_CASE_RUN) --level bad --def $(SPARE_CASE)/floating_input.def,\
	    spare inputs are on no net, spare_g00_nand2/A first)
	$(if $(SPARE_FREE_TILE_DEF),$(call expect_failure,spare_cells_free_tile,python3 scripts/spare_cells.py \
	    --level bad --def $(SPARE_FREE_TILE_DEF) --lef $(CHECK_CELL_LEFS) --max-reach 20,no spare cells))
	$(if $(SPARE_FREE_TOP_DEF),$(call expect_failure,spare_cells_free_top,python3 scripts/spare_cells.py \
	    --level bad --def $(SPARE_FREE_TOP_DEF) --lef $(CHECK_TOP_LEFS) --max-reach 30 \
	    --patch $(SPARE_PATCH) --fit-radius $(SPARE_FIT_RADIUS),no spare cells))
