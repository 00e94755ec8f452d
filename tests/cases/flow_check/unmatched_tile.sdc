# Tile constraints with faults for the flow check

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Inputs only: every output and the scan inputs stay unconstrained
set_input_delay -clock clk 600 [get_ports {in_* rst_n}]

# A port and a pin that the tile does not have
set_input_delay -clock clk 600 [get_ports in_missing]
set_false_path -to [get_pins u_missing/D]
