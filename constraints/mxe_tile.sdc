# Tile constraints

# Units are ps and fF. A mode file sets tile_mode and its case analysis
# before this file. Without it the flow times the functional clock with
# scan_en left free, so that shift paths also get hold repair.
if {![info exists tile_mode]} {
    set tile_mode flow
}

# Core clock
if {$tile_mode eq "shift"} {
    set clock_period 10000
} else {
    set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads, clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# Every input comes from the staging register of the top (edge 1) and is
# captured by the input register of the tile (edge 2). Every output leaves
# the store register of the tile (edge 5) and is captured by the collection
# register of the top (edge 6). Each is a one-cycle path of 1000 ps. The top
# needs 600 ps of it for its register, the wire across the array and the OR
# tree of the store return, so 600 ps stands outside the tile on each side
# and the tile keeps 1000 - 600 - 30 (uncertainty) = 370 ps. In shift mode
# the scan ports get 2000 ps of the 10000 ps cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$tile_mode eq "shift"} {
    set port_budget 2000
} else {
    set port_budget 600
}
set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
