# Timing repair after global route

# Apply the layout tool's own settings for the repair on routes
source $::env(TOP_ROUTE_TOOL_SCRIPT)

# Repair setup and limits with global route parasitics, legalize with the
# strip group, and route the changed nets again. Hold is repaired on the
# routed, extracted layout (repair_routed.tcl), because the global routes
# read the tiles' clock trunk some 50 ps slower than extraction does.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup {*}$::env(TOP_SETUP_REPAIR_OPTIONS)
source [file join [file dirname [info script]] strip_join.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Report timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
