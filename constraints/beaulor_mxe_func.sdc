# Top-level functional mode

set top_mode func

# Hold the scan enable and scan mode low, so every clock gate takes its
# functional enable and the core reset goes through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
