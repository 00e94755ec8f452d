# Review cases of the top's hold repair and clock trim

# Checks that make signoff adds
SIGNOFF_REVIEW_CHECKS := check-hold-cases check-hold-cases-bad-inputs

# Routed top to read, by default the current build's
HOLD_CASES_RESULTS ?= $(TOP_RESULTS)
HOLD_CASES_NETLIST ?= $(HOLD_CASES_RESULTS)/6_final.v

# Sign-off's own extraction of that layout, one SPEF a corner. The 1.5
# layout's 6_final.spef came from the router's extraction, with which the
# session read FF hold 7.7 ps above sign-off at the worst endpoint.
HOLD_CASES_SIGNOFF ?= $(SIGNOFF_OUT)/beaulor_mxe
HOLD_CASES_SPEF_FF ?= $(HOLD_CASES_SIGNOFF)/parasitics/FF.spef
HOLD_CASES_SPEF_SS ?= $(HOLD_CASES_SIGNOFF)/parasitics/SS.spef
HOLD_CASES_VIEWS ?= $(TOP_VIEWS)
HOLD_CASES_SDC ?= constraints/beaulor_mxe_func.sdc constraints/beaulor_mxe.sdc
HOLD_CASES_OUT ?= $(BUILD)/checks/beaulor_mxe/hold_cases
HOLD_CASES_TIMEOUT ?= 900

# Vt recovery's hold margin, which the trim's floors and the Vt case use
HOLD_CASES_HOLD_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN = \([0-9.]*\)$$/\1/p' flow/beaulor_mxe/config.mk)

# The three cases share one session of the timer, because reading the top
# takes about a minute. Each makes its fault on the layout as read, passes
# only when the check that guards it fails, and is undone before the next.
HOLD_CASES := hold_buffers_removed hold_buffers_slvt trim_without_guard

# $(1) cases, $(2) further variables
hold_cases_command = HOLD_CASES="$(1)" HOLD_CASES_NETLIST=$(abspath $(HOLD_CASES_NETLIST)) \
    HOLD_CASES_SPEF_FF=$(abspath $(HOLD_CASES_SPEF_FF)) HOLD_CASES_SPEF_SS=$(abspath $(HOLD_CASES_SPEF_SS)) \
    HOLD_CASES_VIEWS=$(abspath $(HOLD_CASES_VIEWS)) \
    HOLD_CASES_SDC="$(abspath $(HOLD_CASES_SDC))" VT_RECOVERY_HOLD_MARGIN=$(HOLD_CASES_HOLD_MARGIN) $(2) \
    timeout $(HOLD_CASES_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/hold_cases.tcl

.PHONY: check-hold-cases check-hold-cases-bad-inputs
check-hold-cases:
	@mkdir -p $(HOLD_CASES_OUT)
	@test -n "$(HOLD_CASES_HOLD_MARGIN)" || { echo "FAIL hold_cases: no HOLD_SLACK_MARGIN in flow/beaulor_mxe/config.mk"; exit 1; }
	$(call hold_cases_command,$(HOLD_CASES)) > $(HOLD_CASES_OUT)/hold_cases.log 2>&1; status=$$?; \
	    grep -E "^(hold_cases|figure|PASS|FAIL)" $(HOLD_CASES_OUT)/hold_cases.log; \
	    for case in $(HOLD_CASES); do grep -q "^PASS $$case: the check failed" $(HOLD_CASES_OUT)/hold_cases.log \
	        || { echo "FAIL hold_cases: $$case not caught, exit $$status"; exit 1; }; done; \
	    if [ $$status -ne 0 ]; then echo "FAIL hold_cases: exit $$status"; exit 1; fi
	@echo "PASS hold_cases: every case caught"

# The cases on bad inputs, which must fail: a missing SPEF, a SPEF older
# than the netlist, and a hold floor so low that no swap of hold buffers
# can break it
check-hold-cases-bad-inputs:
	$(call expect_failure,hold_cases_missing,$(call hold_cases_command,$(HOLD_CASES),\
	    HOLD_CASES_SPEF_FF=$(abspath $(CHECK_BAD))/missing.spef),FAIL trim_without_guard: not run.* no file .*missing\.spef)
	@mkdir -p $(CHECK_BAD)
	cp tests/cases/hold_cases/early.spef $(CHECK_BAD)/early.spef
	touch -d 2000-01-01 $(CHECK_BAD)/early.spef
	$(call expect_failure,hold_cases_early,$(call hold_cases_command,$(HOLD_CASES),\
	    HOLD_CASES_SPEF_SS=$(abspath $(CHECK_BAD))/early.spef),FAIL hold_buffers_removed: not run.* early\.spef is older than)
	$(call expect_failure,hold_cases_floor,$(call hold_cases_command,hold_buffers_slvt,\
	    VT_RECOVERY_HOLD_MARGIN=-100),FAIL hold_buffers_slvt: the check passed)
