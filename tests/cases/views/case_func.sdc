# Views case functional mode

set clk_period 1000
set_case_analysis 0 [get_ports scan_en]
