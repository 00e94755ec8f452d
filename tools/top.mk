# Top-level hooks of the layout tool

# Scripts that hold the tool's own commands: the floorplan stage sources
# the first, the repair after global route the second
TOP_LAYOUT_TOOL_SCRIPT := tools/top_layout.tcl
TOP_ROUTE_TOOL_SCRIPT := tools/top_route.tcl
TOP_LAYOUT_TOOL_VARS := TOP_LAYOUT_TOOL_SCRIPT=$(abspath $(TOP_LAYOUT_TOOL_SCRIPT)) \
    TOP_ROUTE_TOOL_SCRIPT=$(abspath $(TOP_ROUTE_TOOL_SCRIPT))
