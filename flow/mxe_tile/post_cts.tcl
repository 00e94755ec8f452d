# Timing after the clock tree

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree and the repaired timing
estimate_parasitics -placement
foreach scene {slow fast} {
    puts "post_cts: $scene corner"
    report_clock_skew -scenes $scene -digits 1
    report_clock_latency -scenes $scene -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
