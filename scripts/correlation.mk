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

# The check on small made-up cases, each of which must fail but the one with
# its cause listed. The cases are built around a 10 ps limit, so they set it
# whatever the check's own limit is.
CORRELATION_CASES := tests/cases/correlation

# $(1) top's record, $(2) tile's record, $(3) report name, $(4) further options
correlation_case = python3 scripts/correlation.py \
    --level beaulor_mxe $(CORRELATION_CASES)/signoff/beaulor_mxe $(CORRELATION_CASES)/flow/$(1)/beaulor_mxe \
    --level mxe_tile $(CORRELATION_CASES)/signoff/mxe_tile $(CORRELATION_CASES)/flow/$(2)/mxe_tile \
    --limit 10 --report $(CHECK_BAD)/correlation_$(3).rpt $(4)

.PHONY: check-correlation-bad-inputs
check-correlation-bad-inputs:
	$(call expect_failure,correlation_optimistic,$(call correlation_case,optimistic,good,optimistic),1 of .* no cause listed)
	$(call expect_failure,correlation_missing,$(call correlation_case,missing,good,missing),cannot read .*_setup_SS.txt)
	$(call expect_failure,correlation_unparsed,$(call correlation_case,unparsed,good,unparsed),_FF.txt:[0-9]+: unparsed line)
	$(call expect_failure,correlation_unmatched,$(call correlation_case,good,unmatched,unmatched),15 of the worst 17 .* found)
	$(call expect_failure,correlation_causes_unreadable,$(call correlation_case,optimistic,good,causes_unreadable,--causes \
	    $(CORRELATION_CASES)/causes_unreadable.txt),causes_unreadable.txt:[0-9]+: unreadable line)
	@echo "good input: correlation_causes"
	@$(call correlation_case,optimistic,good,causes,--causes $(CORRELATION_CASES)/causes.txt) \
	    > $(CHECK_BAD)/correlation_causes.log 2>&1 \
	    || { tail -n 5 $(CHECK_BAD)/correlation_causes.log; echo "FAIL correlation_causes: the check failed"; exit 1; }
	@grep -E "^ +\+15.0 .* The flow times|^PASS correlation" $(CHECK_BAD)/correlation_causes.log
	@echo "PASS correlation_causes: the check passed"

# Checks that CI and make signoff add
CI_CORRELATION_CHECKS := check-correlation-bad-inputs
SIGNOFF_CORRELATION_CHECKS := check-correlation
