# Read data hold testbench

READ_HOLD_OUT ?= $(CHECKS)/read_hold
READ_HOLD_CORE ?= rtl/mxe_core_regs.sv

READ_HOLD_RTL = $(abspath $(patsubst rtl/mxe_core_regs.sv,$(READ_HOLD_CORE),$(CHECK_RTL)))

.PHONY: check-read-hold check-read-hold-bad
check-read-hold:
	@mkdir -p $(READ_HOLD_OUT)
	printf '%s\n' "-v $(CHECK_GATE_MODEL)" $(READ_HOLD_RTL) $(abspath tb/read_hold_tb.sv) > $(READ_HOLD_OUT)/files.f
	$(call run_simulation,$(READ_HOLD_OUT),$(READ_HOLD_OUT)/files.f,read_hold_tb,read_hold)

# Give the acknowledge its core reset back, so that a core reset reopens the
# read snapshot under a request that the hclk side is still answering.
check-read-hold-bad:
	@mkdir -p $(CHECK_BAD)/read_hold
	sed 's/^\( *ack <= req_seen\);/\1 \& core_rst_n;/' rtl/mxe_core_regs.sv > $(CHECK_BAD)/read_hold/mxe_core_regs.sv
	@! cmp -s rtl/mxe_core_regs.sv $(CHECK_BAD)/read_hold/mxe_core_regs.sv || { echo "read_hold: no acknowledge register in rtl/mxe_core_regs.sv"; exit 1; }
	$(call expect_failure,read_hold_ack_reset,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	    check-read-hold READ_HOLD_CORE=$(CHECK_BAD)/read_hold/mxe_core_regs.sv READ_HOLD_OUT=$(CHECK_BAD)/read_hold/run,read data changed from)
