# Timing after the clock tree

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold misses before repair, by the instance group of the endpoint and by
# the pin (D or SI), and the worst path
set misses {}
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $::env(HOLD_SLACK_MARGIN)} {
        set name [get_full_name $pin]
        regsub {\[.*$|\$.*$} [file rootname [string map {/ .} $name]] {} prefix
        set key "[join [lrange [split $prefix .] 0 end-1] .].*/[lindex [split $name /] end]"
        dict incr misses $key
    }
}
puts "post_cts: endpoints under the hold margin before repair, by group"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $misses] {
    puts [format "post_cts: %6d %s" $count $key]
}
report_checks -path_delay min -format full_clock_expanded -digits 1

# Repair setup and hold at both corners, then legalize with the strip group
repair_timing_helper {*}$::env(TOP_REPAIR_TIMING_OPTIONS)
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
