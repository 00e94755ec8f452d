# Top-level scan shift mode

set top_mode shift

# Hold the scan enable and scan mode high, so every register shifts, every
# clock gate is open and the tester drives the core reset directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
