# Timing after the clock tree

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold misses before repair, by the instance group of the endpoint and by
# the pin (D or SI), and the worst path
source [file join [file dirname [info script]] hold_record.tcl]
hold_misses_by_group post_cts $::env(HOLD_SLACK_MARGIN)
report_checks -path_delay min -format full_clock_expanded -digits 1

# Repair setup at both corners, then legalize with the strip group
# Hold waits for global route, where the clock balance is trimmed first, so
# that hold repair sees the arrivals that the routed layout will have.
repair_timing_helper -setup {*}$::env(TOP_SETUP_REPAIR_OPTIONS)
source [file join [file dirname [info script]] strip_join.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees at both corners
foreach scene {slow fast} {
    puts "post_cts: $scene corner"
    report_clock_skew -scenes $scene -digits 1
    report_clock_latency -scenes $scene -digits 1
}
source [file join [file dirname [info script]] tile_clock.tcl]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
