# Tile functional mode

set tile_mode func

# Hold the scan enable low, which also keeps every clock gate on its
# functional enable.
set_case_analysis 0 [get_ports scan_en]
