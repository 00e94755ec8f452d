# Final stage on the extracted top

# Trim the strip's clock balance, then read the constraints again, so that
# port budgets count from the trimmed tree as at sign-off
source [file join [file dirname [info script]] clock_trim.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Record slack for the margins
source [file join [file dirname [info script]] hold_record.tcl]
write_slacks $::env(REPORTS_DIR)/hold_extracted.txt slack_min
write_slacks $::env(REPORTS_DIR)/setup_extracted.txt slack_max
hold_misses_by_group final $::env(VT_RECOVERY_HOLD_MARGIN)
