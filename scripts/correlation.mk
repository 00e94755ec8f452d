# Flow timing against sign-off's

# Flow records of the final stage and sign-off's folders, by level
CORRELATION_LEVELS ?= beaulor_mxe mxe_tile
CORRELATION_REPORTS_beaulor_mxe ?= $(BUILD)/beaulor_mxe/layout/reports/asap7/beaulor_mxe/base
CORRELATION_REPORTS_mxe_tile ?= $(BUILD)/mxe_tile/layout/reports/asap7/mxe_tile/base
CORRELATION_SIGNOFF_beaulor_mxe ?= $(BUILD)/signoff/beaulor_mxe
CORRELATION_SIGNOFF_mxe_tile ?= $(BUILD)/signoff/mxe_tile
CORRELATION_SETUP_RECORD ?= endpoints_setup_SS.txt
CORRELATION_HOLD_RECORD ?= endpoints_hold_FF.txt

# Limits and causes
CORRELATION_LIMIT_PS ?= 10
CORRELATION_WORST ?= 1000
CORRELATION_FOUND_PERCENT ?= 99
CORRELATION_CAUSES ?= signoff/correlation_causes.txt
CORRELATION_OUT ?= $(BUILD)/checks/correlation

# Setup at SS and hold at FF in the functional mode, on the worst endpoints
# of each level by sign-off's slack
.PHONY: check-correlation
check-correlation:
	@mkdir -p $(CORRELATION_OUT)
	python3 scripts/correlation.py $(foreach level,$(CORRELATION_LEVELS),\
	    --level $(level) $(CORRELATION_SIGNOFF_$(level)) $(CORRELATION_REPORTS_$(level))) \
	    --setup-record $(CORRELATION_SETUP_RECORD) --hold-record $(CORRELATION_HOLD_RECORD) \
	    --causes $(CORRELATION_CAUSES) --limit $(CORRELATION_LIMIT_PS) --worst $(CORRELATION_WORST) \
	    --found-percent $(CORRELATION_FOUND_PERCENT) --report $(CORRELATION_OUT)/correlation.rpt

# Checks that CI and make signoff add
CI_CORRELATION_CHECKS :=
SIGNOFF_CORRELATION_CHECKS := check-correlation
