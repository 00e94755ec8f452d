# Views case constraints

create_clock -name clk -period $clk_period [get_ports clk]
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
