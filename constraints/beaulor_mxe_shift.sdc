# Top-level scan shift mode

set top_mode shift

# Hold the scan enable high, so every register shifts and every clock gate
# is open
set_case_analysis 1 [get_ports scan_en]
