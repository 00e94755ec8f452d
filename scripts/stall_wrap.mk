# STALL_WRAP testbench

STALL_WRAP_OUT ?= $(CHECKS)/stall_wrap
STALL_WRAP_ROOT ?= .
STALL_WRAP_NETLIST ?= $(TOP_NETLIST)
STALL_WRAP_TILE ?= $(TILE_NETLIST)
# The register of FLAGS bit 4, where the netlist does not name it (a spare flop
# in a patched layout)
STALL_WRAP_FLAG_CELL ?=

STALL_WRAP_RTL = $(abspath $(addprefix $(STALL_WRAP_ROOT)/,$(CHECK_RTL)))
STALL_WRAP_BENCH = $(abspath $(STALL_WRAP_ROOT)/tb/stall_wrap_tb.sv)

.PHONY: check-stall-wrap check-stall-wrap-rtl check-stall-wrap-netlist check-stall-wrap-bad
check-stall-wrap: check-stall-wrap-rtl check-stall-wrap-netlist

check-stall-wrap-rtl:
	@mkdir -p $(STALL_WRAP_OUT)/rtl
	printf '%s\n' "-v $(CHECK_GATE_MODEL)" $(STALL_WRAP_RTL) $(STALL_WRAP_BENCH) > $(STALL_WRAP_OUT)/rtl/files.f
	$(call run_simulation,$(STALL_WRAP_OUT)/rtl,$(STALL_WRAP_OUT)/rtl/files.f,stall_wrap_tb,stall_wrap)

# The top's netlist with the tile's netlist, or its RTL, in every tile
check-stall-wrap-netlist: $(STALL_WRAP_NETLIST) $(STALL_WRAP_TILE) $(CHECKS)/models/cells.f
	@mkdir -p $(STALL_WRAP_OUT)/netlist
	python3 scripts/stall_wrap_cells.py --netlist $(STALL_WRAP_NETLIST) --out $(STALL_WRAP_OUT)/netlist/stall_wrap_cells.svh \
	    $(if $(STALL_WRAP_FLAG_CELL),--flag-cell $(STALL_WRAP_FLAG_CELL))
	printf '%s\n' "-f $(abspath $(CHECKS)/models/cells.f)" "+incdir+$(abspath $(STALL_WRAP_OUT)/netlist)" \
	    "+define+STALL_WRAP_NETLIST" $(abspath $(STALL_WRAP_ROOT)/rtl/mxe_pkg.sv $(STALL_WRAP_NETLIST) $(STALL_WRAP_TILE)) \
	    $(STALL_WRAP_BENCH) > $(STALL_WRAP_OUT)/netlist/files.f
	$(call run_simulation,$(STALL_WRAP_OUT)/netlist,$(STALL_WRAP_OUT)/netlist/files.f,stall_wrap_tb,stall_wrap)

# Tie the data input of FLAGS bit 4 low, so that the flag never sets
# $(1) netlist read, $(2) netlist written
define tie_wrap_flag
	awk '/u_core_regs\.flags\[4\]\$$/ { inside = 1 } inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1\047b0)") } \
	    inside && /;/ { inside = 0 } { print }' $(1) > $(2)
	@! cmp -s $(1) $(2) || { echo "stall_wrap: no data input of FLAGS bit 4 in $(1)"; exit 1; }
endef

# A netlist whose FLAGS bit 4 never sets must fail.
check-stall-wrap-bad: $(STALL_WRAP_NETLIST) $(STALL_WRAP_TILE) $(CHECKS)/models/cells.f
	@mkdir -p $(CHECK_BAD)/stall_wrap
	$(call tie_wrap_flag,$(STALL_WRAP_NETLIST),$(CHECK_BAD)/stall_wrap/flag_tied.v)
	$(call expect_failure,stall_wrap_flag_tied,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    check-stall-wrap-netlist STALL_WRAP_NETLIST=$(CHECK_BAD)/stall_wrap/flag_tied.v STALL_WRAP_OUT=$(CHECK_BAD)/stall_wrap,STALL_WRAP followed 0 of)
