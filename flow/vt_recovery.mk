# Vt recovery in the final stage

FINAL_EXTRACTION_INPUTS := flow/extraction.tcl flow/rc_extract.tcl flow/final_records.tcl

# The recovery runs in each level's final report hook, so the final stage
# is redone when its script or the level's settings change.
$(STAMPS)/final: $(TILE_RESULTS)/5_route.odb FORCE
	$(call update_stamp,$(TILE_RESULTS)/5_route.odb flow/vt_recovery.tcl $(TILE_CONFIG) $(FINAL_EXTRACTION_INPUTS) \
	    flow/mxe_tile/final_report.tcl,)

$(TOP_STAMPS)/final: $(TOP_RESULTS)/5_route.odb FORCE
	$(call update_stamp,$(TOP_RESULTS)/5_route.odb flow/vt_recovery.tcl $(TOP_CONFIG) $(FINAL_EXTRACTION_INPUTS) $(TOP_FLOW)/layer_rc.tcl \
	    $(TOP_FLOW)/clock_trim.tcl $(TOP_FLOW)/clock_plan.tcl \
	    $(TOP_FLOW)/final_extracted.tcl $(TOP_FLOW)/final_recovered.tcl $(TOP_FLOW)/hold_record.tcl,)

$(TILE_RESULTS)/6_final.gds: $(STAMPS)/final
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final

# Vt mix and leakage at TT before and after recovery
# The hook writes the netlist before recovery beside the final one. The
# timer reads both at TT, as the Vt mix check does.
# $(1) level, $(2) top module, $(3) results folder, $(4) reports folder of
# the layout, $(5) report folder, $(6) further options of the Vt mix script
define vt_recovery_report
	@mkdir -p $(5)
	python3 scripts/vt_mix.py --netlist $(3)/6_vt_recovery_before.v --top $(2) --level $(1)_before $(6) \
	    --leakage --report $(5)/before.txt --timeout $(CHECK_TIMEOUT) \
	    || echo "vt_recovery: the netlist before recovery misses the Vt mix"
	python3 scripts/vt_mix.py --netlist $(3)/6_final.v --top $(2) --level $(1)_after $(6) \
	    --leakage --report $(5)/after.txt --timeout $(CHECK_TIMEOUT)
	{ cat $(4)/vt_recovery.rpt; grep -h "^figure:" $(5)/before.txt $(5)/after.txt; } > $(5)/vt_recovery.rpt
	@cat $(5)/vt_recovery.rpt
endef

.PHONY: tile-vt-recovery
tile-vt-recovery: $(TILE_RESULTS)/6_final.gds
	$(call vt_recovery_report,tile,mxe_tile,$(TILE_RESULTS),$(TILE_LAYOUT)/reports/asap7/mxe_tile/base,$(TILE_BUILD)/vt_recovery,)

.PHONY: top-vt-recovery
top-vt-recovery: $(TOP_RESULTS)/6_final.gds
	$(call vt_recovery_report,top,beaulor_mxe,$(TOP_RESULTS),$(TOP_LAYOUT)/reports/asap7/beaulor_mxe/base,$(TOP_BUILD)/vt_recovery,--block mxe_tile)
