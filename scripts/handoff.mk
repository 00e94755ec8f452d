# Hand-off views of the macro

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)-work
TOP_FINAL ?= $(BUILD)/beaulor_mxe/layout/results/asap7/beaulor_mxe/base
HANDOFF_TILE ?= $(TILE_RESULTS)
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_MANIFEST := $(HANDOFF)/beaulor_mxe_views.txt

# One layout session on the final top
# $(1) corner, $(2) mode, $(3) views written (lib, lef, sdc), $(4) log name
define handoff_session
	VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_WRITE="$(3)" \
	    VIEW_SDC="$(abspath constraints/beaulor_mxe_$(2).sdc constraints/beaulor_mxe.sdc)" \
	    TOP_DB=$(abspath $(TOP_FINAL)/6_final.odb) TOP_SPEF=$(abspath $(TOP_FINAL)/6_final.spef) \
	    TILE_VIEWS=$(abspath $(HANDOFF_TILE_VIEWS)) VIEW_DIR=$(abspath $(HANDOFF)) VIEW_WORK=$(abspath $(HANDOFF_WORK)) \
	    $(call run_layout_script,flow/beaulor_mxe/handoff.tcl,$(HANDOFF_WORK)/$(4).log)
endef

# The Liberty of each corner is written in a session of its own, because
# with several corners loaded every arc takes the slow corner's delays. The
# SDC of each mode is written from a session at the slow corner.
$(HANDOFF_MANIFEST): THREADS = $(HANDOFF_THREADS)
$(HANDOFF_MANIFEST): $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef \
    $(HANDOFF_TILE)/6_final.v $(HANDOFF_TILE)/6_final.spef $(HANDOFF_TILE_VIEWS)/mxe_tile.lef \
    flow/beaulor_mxe/handoff.tcl scripts/handoff.mk constraints/beaulor_mxe.sdc \
    constraints/beaulor_mxe_func.sdc constraints/beaulor_mxe_shift.sdc
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff: timing models, abstract and constraints from $(TOP_FINAL)"
	$(call handoff_session,SS,func,lib lef,lib_SS)
	$(call handoff_session,TT,func,lib,lib_TT)
	$(call handoff_session,FF,func,lib,lib_FF)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,SS,$(mode),sdc,sdc_$(mode)) &&) true
	cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/latency_$(corner).txt) > $(HANDOFF)/beaulor_mxe_latency.txt

	@echo "handoff: layout, netlists and parasitics"
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/beaulor_mxe.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/beaulor_mxe.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/beaulor_mxe.spef
	cp $(HANDOFF_TILE)/6_final.v $(HANDOFF)/mxe_tile.v
	cp $(HANDOFF_TILE)/6_final.spef $(HANDOFF)/mxe_tile.spef

	@echo "handoff: Vt mix and leakage of the final netlists"
	$(MAKE) --no-print-directory CHECK_TILE_DEF=$(HANDOFF_TILE)/6_final.def CHECK_TOP_OWN_NETLIST=$(TOP_FINAL)/6_final.v \
	    check-vt-mix
	{ echo "Vt mix and leakage at TT, from make check-vt-mix on the final layouts"; \
	  echo "tile: $(abspath $(CHECKS)/mxe_tile/vt_mix.txt)"; \
	  echo "top: $(abspath $(CHECKS)/beaulor_mxe/vt_mix.txt)"; echo; \
	  cat $(CHECKS)/mxe_tile/vt_mix.txt; echo; cat $(CHECKS)/beaulor_mxe/vt_mix.txt; } > $(HANDOFF)/beaulor_mxe_vt_mix.txt

	@echo "handoff: manifest"
	printf '%s\n' \
	    "Beaulor-MXE hand-off views" \
	    "" \
	    "layout     beaulor_mxe.gds, with the layout of mxe_tile merged in" \
	    "abstract   beaulor_mxe.lef" \
	    "netlist    beaulor_mxe.v and mxe_tile.v, read together: the top instantiates mxe_tile 16 times" \
	    "parasitics beaulor_mxe.spef and mxe_tile.spef, one per level for SS, TT and FF," \
	    "           because the ASAP7 platform has one set of extraction rules" \
	    "timing     beaulor_mxe_SS.lib, beaulor_mxe_TT.lib, beaulor_mxe_FF.lib, functional mode" \
	    "latency    beaulor_mxe_latency.txt, mean clock insertion delay in ps at each corner" \
	    "modes      beaulor_mxe_func.sdc, beaulor_mxe_shift.sdc" \
	    "vt mix     beaulor_mxe_vt_mix.txt" \
	    "" \
	    "top layout  $(abspath $(TOP_FINAL))" \
	    "tile layout $(abspath $(HANDOFF_TILE))" \
	    "commit      $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" > $@.part
	mv $@.part $@
	@ls -l $(HANDOFF)

.PHONY: handoff
handoff: $(HANDOFF_MANIFEST)

# View check
# The budgets' driving cell, BUFx4_ASAP7_75t_R, is taken from each corner's
# RVT buffer library.
HANDOFF_PLAN ?= flow/beaulor_mxe/plan.mk
HANDOFF_DRIVER_LIBS = $(foreach corner,$(HANDOFF_CORNERS),\
    $(corner)=$(firstword $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(corner)_nldm_2*.lib*)))
CHECK_VIEWS_RUN = python3 scripts/check_views.py --driver-lib $(HANDOFF_DRIVER_LIBS)

.PHONY: check-views
check-views:
	$(CHECK_VIEWS_RUN) --views $(HANDOFF) --plan $(HANDOFF_PLAN) \
	    --limits signoff/beaulor_mxe.limits.toml --config signoff/beaulor_mxe.toml

# View check on the faulty views of a small block, which must fail
CHECK_VIEWS_CASE = $(CHECK_VIEWS_RUN) --top views_case --block views_cell --plan tests/cases/views/plan.mk \
    --limits tests/cases/views/case.limits.toml --config tests/cases/views/case.toml

.PHONY: check-views-bad
check-bad-inputs: check-views-bad
check-views-bad:
	python3 tests/cases/views/make_case.py --out $(CHECK_BAD)/views_port --fault missing-port
	$(call expect_failure,views_port,$(CHECK_VIEWS_CASE) --views $(CHECK_BAD)/views_port,lacks 1 ports of views_case.v: dout)
	python3 tests/cases/views/make_case.py --out $(CHECK_BAD)/views_file --fault missing-file
	$(call expect_failure,views_file,$(CHECK_VIEWS_CASE) --views $(CHECK_BAD)/views_file,view views_case.gds is missing)
	python3 tests/cases/views/make_case.py --out $(CHECK_BAD)/views_line --fault unparsed-line
	$(call expect_failure,views_line,$(CHECK_VIEWS_CASE) --views $(CHECK_BAD)/views_line,unparsed macro statement GRID)
