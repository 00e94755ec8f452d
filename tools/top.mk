# Top-level hooks of the layout tool

# Scripts that hold the tool's own commands: the floorplan stage sources
# the first, the repair after global route the second
TOP_LAYOUT_TOOL_SCRIPT := tools/top_layout.tcl
TOP_ROUTE_TOOL_SCRIPT := tools/top_route.tcl
TOP_ROUTED_REPAIR_SCRIPT := tools/top_routed_repair.tcl
# Repair pads no endpoint that already meets the hold margin. By default it
# keeps slack in hand there too, which took 4,900 of the 7,592 hold buffers
# after global route, all after the last endpoint had met the margin.
TOP_REPAIR_TIMING_OPTIONS := -hold_missed_only
# Setup repair before routing also pads hold, on the clock estimate of the
# placement or the global routes. Hold is repaired on the routed layout
# alone, so these repairs may add no hold buffer.
TOP_SETUP_REPAIR_OPTIONS := -max_buffer_percent 0
TOP_LAYOUT_TOOL_VARS := TOP_LAYOUT_TOOL_SCRIPT=$(abspath $(TOP_LAYOUT_TOOL_SCRIPT)) \
    TOP_ROUTE_TOOL_SCRIPT=$(abspath $(TOP_ROUTE_TOOL_SCRIPT)) TOP_REPAIR_TIMING_OPTIONS='$(TOP_REPAIR_TIMING_OPTIONS)' \
    TOP_ROUTED_REPAIR_SCRIPT=$(abspath $(TOP_ROUTED_REPAIR_SCRIPT)) TOP_SETUP_REPAIR_OPTIONS='$(TOP_SETUP_REPAIR_OPTIONS)'
