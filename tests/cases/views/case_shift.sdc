# Views case scan shift mode

set clk_period 10000
set_case_analysis 1 [get_ports scan_en]
