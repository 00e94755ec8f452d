# Top-level functional mode

set top_mode func

# Hold the scan enable low, so every clock gate takes its functional enable
set_case_analysis 0 [get_ports scan_en]
