# Hold repair on the routed top

# Extract the routed design
set flow_dir [file dirname [info script]]
source [file join $flow_dir layer_rc.tcl]
source [file join $flow_dir .. extraction.tcl]
set routed_spef [file join $::env(OBJECTS_DIR) 5_2_route_repair.spef]
extract_routed $routed_spef

# Trim the strip's clock balance on the extracted wires, then read the
# constraints again, so that port budgets count from the trimmed tree
source [file join $flow_dir clock_trim.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Record hold slack before the repair, and the misses by group
source [file join $flow_dir hold_record.tcl]
write_slacks $::env(REPORTS_DIR)/hold_routed_before_repair.txt slack_min
hold_misses_by_group repair_routed $::env(TOP_HOLD_MARGIN)

# Repair hold, and setup where the new cells cost it, on extracted wires.
# The library's delay cells (HB*), which the platform bars, serve hold here.
set_dont_use $::env(TOP_ROUTED_DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
source $::env(TOP_ROUTE_TOOL_SCRIPT)
source $::env(TOP_ROUTED_REPAIR_SCRIPT)

# Extract the repaired design again, and record hold slack after the repair
extract_routed $routed_spef
write_slacks $::env(REPORTS_DIR)/hold_routed_after_repair.txt slack_min
hold_misses_by_group repaired $::env(TOP_HOLD_MARGIN)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
file delete $routed_spef
