# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis
# $(1) top, $(2) output folder, $(3) sources, $(4) constraints
define run_synthesis
	@mkdir -p $(2)
	@echo "synthesis: $(1) into $(2)"
	cd $(2) && SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_RTL="$(abspath $(3))" SYNTH_SDC=$(abspath $(4)) \
	    SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) \
	    timeout $(SYNTH_TIMEOUT) $(GATESYN) $(abspath tools/synth.tcl) > $(abspath $(2))/synth.log 2>&1 \
	    || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(2)/synth.log
endef

SYNTH_LEAK_PRICE ?= 0.04
SYNTH_TIMEOUT ?= 1800

# Place and route: the stock flow on laypnr
# $(1) configuration, $(2) work folder, $(3) flow targets, $(4) further variables
define run_layout
	@mkdir -p $(2)
	timeout $(LAYOUT_TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) LAYOUT_CTS_OPTIONS='$(LAYOUT_CTS_OPTIONS)' $(4) $(3)
endef

LAYOUT_TIMEOUT ?= 7200

# Options of laypnr's own tree builder, which OpenROAD's lacks: a bound on
# skew, without which it spends skew on data paths, and the slew aimed at
# register clock pins at the slow corner, in ps
LAYOUT_CTS_OPTIONS ?= -max_skew 25 -max_slew 60

# laypnr session on a saved database
# $(1) script, $(2) log
define run_layout_script
	timeout $(LAYOUT_TIMEOUT) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	    || { tail -20 $(2); exit 1; }
endef

# Equivalence of a netlist with the RTL
# $(1) top, $(2) work folder, $(3) sources, $(4) netlist, $(5) stages folder, $(6) ports to leave out
define run_equivalence
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equivalence: $(4) against the RTL of $(1)"
	cd $(2) && $(GATESYN) ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach port,$(6),--remove-port $(port)) \
	    --findings in/ref.findings -o in/ref.v $(abspath $(3)) > ref.log 2>&1 || { cat ref.log; exit 1; }
	cp $(4) $(2)/in/net.v
	cp -r $(5) $(2)/in/stages
	python3 flow/strip_ports.py $(2)/in/net.v $(6)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: $(EQ_BUDGET)" > $(2)/job.yaml
	cd "$$(realpath $(2))" && timeout $$(( $(EQ_BUDGET) + 300 )) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; echo "equivalence: exit $$status"; exit $$status
endef

EQ_BUDGET ?= 1200
space := $(empty) $(empty)
comma := ,
