# Mapping of a change's residual logic onto the spare kinds

# Liberty of the combinational spare kinds, at the slow corner
SPARE_MAP_LIBS := $(addprefix $(ASAP7_LIB_DIR)/,asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz)

# $(1) residual Verilog, $(2) cells the mapping may not use, $(3) mapped netlist
# gatesyn maps for area where no path is timed; every cell that is no spare
# kind is barred.
define run_spare_mapping
	@echo "mapping: $(1) onto the spare kinds"
	timeout 600 $(GATESYN) --top eco_residual $(foreach lib,$(SPARE_MAP_LIBS),--lib $(lib)) \
	    $$(sed 's/^/--dont-use /' $(2)) -o $(3) $(1) > $(3:.v=.log) 2>&1 || { tail -20 $(3:.v=.log); exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(3:.v=.log)
endef
