# Top-level constraints

# Units are ps and fF. A mode file sets top_mode and its case analysis
# before this file. Without it the flow times the functional clocks with
# scan_en left free, so that shift paths also get hold repair.
if {![info exists top_mode]} {
    set top_mode flow
}

# Core clock
if {$top_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
if {$top_mode eq "shift"} {
    set hclk_period 10000
} else {
    set hclk_period 2500
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port groups
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set command_outputs [get_ports cmd_ready]
set operand_inputs [get_ports {op_row[*] op_col[*] ld_data[*]}]
set store_outputs [get_ports {st_valid st_addr[*] st_data[*]}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]

# The last chain holds the hclk registers, the others the clk registers
set hclk_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_inputs {scan_en scan_mode}
set clk_scan_outputs {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set scan_inputs [get_ports $clk_scan_inputs]
set scan_outputs [get_ports $clk_scan_outputs]
set hclk_scan_input [get_ports "scan_in\[$hclk_chain\]"]
set hclk_scan_output [get_ports "scan_out\[$hclk_chain\]"]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# Input hold margin of the flow
# Each budget counts from the register nearest the mean clock arrival, which
# every timing session picks for itself. Registers that lie that near the
# mean at one corner differ by up to 10 ps at FF, so a session with other
# parasitics or corners can pick one that moves every input hold path by as
# much. The flow therefore times input hold 10 ps tighter than sign-off.
if {$top_mode eq "flow"} {
    set input_hold_delay -10
} else {
    set input_hold_delay 0
}

# Core clock ports
# In shift mode every port gets 2000 ps of the tester's cycle.
if {$top_mode eq "shift"} {
    set command_budget 2000
    set operand_budget 2000
    set store_budget 2000
} else {
    set command_budget 500
    set operand_budget 380
    set store_budget 380
}
set_input_delay {*}$at_clk -max $command_budget $command_inputs
set_input_delay {*}$at_clk -min $input_hold_delay $command_inputs
set_output_delay {*}$at_clk -max $command_budget $command_outputs
set_output_delay {*}$at_clk -min 0 $command_outputs
set_input_delay {*}$at_clk -max $operand_budget $operand_inputs
set_input_delay {*}$at_clk -min $input_hold_delay $operand_inputs
set_output_delay {*}$at_clk -max $store_budget $store_outputs
set_output_delay {*}$at_clk -min 0 $store_outputs

# Scan ports
if {$top_mode eq "shift"} {
    set_input_delay {*}$at_clk -max 2000 $scan_inputs
    set_input_delay {*}$at_clk -min 0 $scan_inputs
    set_output_delay {*}$at_clk -max 2000 $scan_outputs
    set_output_delay {*}$at_clk -min 0 $scan_outputs
    set_input_delay {*}$at_hclk -max 2000 $hclk_scan_input
    set_input_delay {*}$at_hclk -min 0 $hclk_scan_input
    set_output_delay {*}$at_hclk -max 2000 $hclk_scan_output
    set_output_delay {*}$at_hclk -min 0 $hclk_scan_output
} else {
    # scan_in and scan_out carry nothing outside shift mode and have no
    # budget there, so their paths are bounded instead. 700 ps lets a wire
    # from the south edge to the farthest tile fit in the cycle, and the
    # zero input delay and the minimum keep their hold checks. The input
    # delay already counts from the mean clock arrival. The output bound is
    # one period from the register's clock pin, because a bound takes no
    # latency at the port and a tile's scan_out leaves 490 ps after its
    # clock pin at SS. scan_en is constant in both sign-off modes.
    set_input_delay {*}$at_clk 0 $scan_inputs
    set_input_delay {*}$at_hclk 0 $hclk_scan_input
    set_input_delay {*}$at_clk -min $input_hold_delay $scan_inputs
    set_input_delay {*}$at_hclk -min $input_hold_delay $hclk_scan_input
    set_max_delay 700 -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency $clk_period -to [get_ports scan_out*]
    set_min_delay 0 -to [get_ports scan_out*]
}

# Flow mode
# The flow leaves scan_en free for hold repair of the shift paths, but times
# it against clk only, so its paths into hclk registers are cut here. Shift
# mode times them with both clocks at 10 ns.
if {$top_mode eq "flow"} {
    set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
}

# Fabric clock ports
# hresetn is released on an hclk edge, so it is timed like the other
# AHB-Lite inputs.
if {$top_mode eq "shift"} {
    set ahb_budget 2000
} else {
    set ahb_budget 1100
}
set_input_delay {*}$at_hclk -max $ahb_budget $ahb_inputs
set_input_delay {*}$at_hclk -min $input_hold_delay $ahb_inputs
set_output_delay {*}$at_hclk -max $ahb_budget $ahb_outputs
set_output_delay {*}$at_hclk -min 0 $ahb_outputs

# Core reset
# rst_n is asynchronous to both clocks and enters through two-register
# synchronizers. It takes the core clock only so that its paths are
# checked. The bound of one core clock period of the mode replaces the
# cycle, and the hold check is cut because a synchronizer resolves a change
# in any cycle. Its input delay is not placed at the mean clock arrival,
# because the bound ignores clock latency and would otherwise lose the
# whole insertion delay of the tree.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# clk and hclk are asynchronous, so each crossing is bounded instead of
# timed as a synchronous path, and its hold check is cut. A first stage of
# a synchronizer gets one period of its own clock (1000 ps for clk and
# 2500 ps for hclk in functional mode), so its resolution time is never
# less than a period minus this wire.
set clk_sync_stages [get_pins {u_enable_sync.first_stage*/D u_core_regs.u_req_sync.first_stage*/D}]
set hclk_sync_stages [get_pins {u_ahb_regs.u_ack_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to $clk_sync_stages
set_false_path -hold -from [get_clocks hclk] -to $clk_sync_stages
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk] -to $hclk_sync_stages
set_false_path -hold -from [get_clocks clk] -to $hclk_sync_stages

# The handshake's address, write flag and write data are held in hclk
# registers from before the request rises until after the acknowledge is
# seen, and the read data in a clk register from before the acknowledge
# rises until the request falls. Either is read at least two cycles of the
# reading clock after its last change, so a bound of one period of the
# faster clock (1000 ps) keeps every bit settled with a cycle to spare.
set held_request [get_cells {u_ahb_regs.req_index* u_ahb_regs.req_write* u_ahb_regs.req_wdata*}]
set held_read [get_cells {u_core_regs.rdata*}]
set_max_delay -ignore_clock_latency $clk_period -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from $held_read -to [get_clocks hclk]
set_false_path -hold -from $held_read -to [get_clocks hclk]
