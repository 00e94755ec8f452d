# Testbench runs outside sign-off's own

BENCH_OUT ?= $(BUILD)/bench
BENCH_JOBS ?= 4
BENCH_TIMEOUT ?= 900
BENCH_CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES := tb/beaulor_mxe_tb.sv tb/beaulor_mxe_tests.svh tb/beaulor_mxe.f $(shell cat tb/beaulor_mxe.f)

# Build the testbench with Verilator, as sign-off does
# $(1) folder, $(2) further options
define bench_build
	@mkdir -p $(1)
	@echo "bench: building $(1)/Vtb $(2)"
	verilator --binary --timing -Wno-fatal -Itb --top-module beaulor_mxe_tb -f tb/beaulor_mxe.f -v $(BENCH_CELL_MODEL) \
	    tb/beaulor_mxe_tb.sv --Mdir $(abspath $(1)) --build-jobs $(BENCH_JOBS) -o Vtb $(2) > $(1)/build.log 2>&1 \
	    || { tail -n 20 $(1)/build.log; exit 1; }
endef

# One run from the repository root, which passes only when it exits with 0 and
# its last BENCH line is BENCH PASS
# $(1) binary, $(2) plusargs, $(3) log
bench_run = ( timeout $(BENCH_TIMEOUT) $(1) $(2) > $(3) 2>&1; status=$$?; \
    grep -E '^(ERROR|clocks:)' $(3) | head -n 4; \
    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(3) | tail -n 1); \
    [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qx 'BENCH FAIL' $(3) )

$(BENCH_OUT)/rtl/Vtb: $(BENCH_SOURCES)
	$(call bench_build,$(BENCH_OUT)/rtl,)

# Every run of sign-off's bench with clk at a 1.2 GHz grade's period and hclk
# at its own 2.5 ns. BENCH_FAST_RUNS, one run a word, takes a subset.
BENCH_FAST_PERIOD ?= 0.833
BENCH_FAST_RUNS ?=
BENCH_FAST_OUT := $(BENCH_OUT)/fast_clock

.PHONY: bench-fast-clock bench-fast-clock-short
bench-fast-clock: $(BENCH_OUT)/rtl/Vtb
	@mkdir -p $(BENCH_FAST_OUT)
	@$(if $(strip $(BENCH_FAST_RUNS)),printf '%s\n' $(BENCH_FAST_RUNS), \
	    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
	    > $(BENCH_FAST_OUT)/runs.txt
	@passed=0; failed=0; while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	    echo "bench: $$plusargs +period_ns=$(BENCH_FAST_PERIOD)"; start=$$(date +%s); \
	    if $(call bench_run,$(BENCH_OUT)/rtl/Vtb,$$plusargs +period_ns=$(BENCH_FAST_PERIOD),$(BENCH_FAST_OUT)/$$name.log); \
	    then passed=$$((passed + 1)); echo "PASS $$name in $$(( $$(date +%s) - start )) s"; \
	    else failed=$$((failed + 1)); echo "FAIL $$name, see $(BENCH_FAST_OUT)/$$name.log"; fi; \
	    done < $(BENCH_FAST_OUT)/runs.txt; \
	    echo "bench-fast-clock: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The runs that cross the clocks most, for CI
bench-fast-clock-short:
	$(MAKE) --no-print-directory bench-fast-clock BENCH_FAST_RUNS="+test=drops +test=ahb +test=reset_fabric +test=reset_both"

# The bench built with release 1.5's hclk, 2.5 clk periods, must fail its own
# clock check at a clk of 0.833 ns, where that hclk is 2.09 ns.
$(BENCH_OUT)/hclk_from_clk/Vtb: $(BENCH_SOURCES)
	$(call bench_build,$(BENCH_OUT)/hclk_from_clk,-DBENCH_HCLK_FROM_CLK)

.PHONY: check-bench-clock-bad
check-bench-clock-bad: $(BENCH_OUT)/hclk_from_clk/Vtb
	$(call expect_failure,bench_hclk_from_clk,$(call bench_run,$<,+test=ahb +period_ns=$(BENCH_FAST_PERIOD),\
	    $(CHECK_BAD)/bench_hclk_from_clk_run.log),clock check: hclk period 2\.0[0-9]+ ns measured)

# Checks that CI and make signoff add
CI_BENCH_CHECKS := bench-fast-clock-short check-bench-clock-bad
SIGNOFF_BENCH_CHECKS := bench-fast-clock
