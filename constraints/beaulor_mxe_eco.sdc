# Top-level exceptions of the 1.4 change

# FLAGS bit 4's write data is held on hclk by the spare flop that the change
# took for it (req_wdata[4], see eco/patch_1_4.tcl), with the rest of the
# handshake's held request, so its crossing into clk takes the same bound
# of one clk period and no hold check.
set held_request_bit4 [get_cells spare_g34_sdfh]
set held_request_bound [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency $held_request_bound -from $held_request_bit4 -to [get_clocks clk]
set_false_path -hold -from $held_request_bit4 -to [get_clocks clk]
