# Timing repair after legalization

# Repair the paths that legalization lengthened, mostly buffers moved off
# the tiles into the channels, then legalize the new cells again
estimate_parasitics -placement
repair_timing_helper -setup
source [file join [file dirname [info script]] strip_join.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
