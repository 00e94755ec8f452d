# Simulator commands

SIMULATOR ?= poppy
SIM_TIMEOUT ?= 1800
SIM_THREADS ?= 2

# Four-state simulation of a testbench that ends with a PASS or FAIL line
# Netlists run with the cell models' specify blocks off, from X.
# $(1) work folder, $(2) file list, $(3) testbench top, $(4) name on the PASS line
define run_simulation
	@mkdir -p $(1)
	@echo "simulation: $(3) from $(2), log $(1)/sim.log"
	cd $(1) && timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(abspath $(2)) --top $(3) --seed 1 -nospecify \
	    --threads $(SIM_THREADS) > sim.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|ERROR)|$(4):" sim.log | tail -n 12; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS $(4)" sim.log; then \
	        echo "FAIL $(4): simulation exit $$status"; exit 1; fi
endef
