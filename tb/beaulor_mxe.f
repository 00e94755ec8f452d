rtl/mxe_pkg.sv
rtl/beaulor_mxe.sv
rtl/mxe_accumulator.sv
rtl/mxe_accumulator_row.sv
rtl/mxe_addend.sv
rtl/mxe_ahb_regs.sv
rtl/mxe_booth_encoder.sv
rtl/mxe_booth_multiplier.sv
rtl/mxe_carry_save_adder.sv
rtl/mxe_clock_gate.sv
rtl/mxe_command_queue.sv
rtl/mxe_core_regs.sv
rtl/mxe_issue.sv
rtl/mxe_reset_sync.sv
rtl/mxe_stage_row.sv
rtl/mxe_store_merge.sv
rtl/mxe_store_collect.sv
rtl/mxe_sync.sv
rtl/mxe_tile.sv
