# Top clock plan: settings that the clock tree stage and the final trim share
#
# Registers that capture the operand, load and command inputs sit behind the
# queue's skid and head clock gates. The port budgets' minimum input delay
# of 0 counts from the mean clock arrival with no reconvergence credit, so at
# SS the 5% derates alone put a capture register of the mean about 60 ps
# after the launch. These groups are balanced this many ps ahead of the
# tiles' registers. The port skew limit of 50 ps from the mean, at every
# corner, bounds it: these groups hold a third of the registers, so 50 ps
# ahead of the target is about 34 ps ahead of the mean.
set ::clock_balance_early {u_queue.u_skid_* 50 u_queue.u_head_* 50}

# Delay cell of the balance chains, the sizes that the balance may give it,
# and the flavours that the trim may swap it and the trunk's cells to,
# fastest last. SLVT is left out for its leakage.
set ::clock_delay_cell BUFx2_ASAP7_75t_R
set ::clock_delay_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R}
set ::clock_trim_flavours {R L}
